# TREE OF FAST BUFFERS
# Port budgets count from the registers' mean late arrival, while setup takes the port register's
# early arrival and hold its late one, with no common path to credit. Derates alone thus cost each
# port path about a tenth of the tree's latency in both directions. The bank's tree of R buffers
# reached 465 to 487 ps (run r50g) and missed setup and hold on ports by up to 28 ps, so it is built
# again from SLVT buffers, which took a draw of the same floorplan to 293 to 315 ps (run r50b).
clock_tree_synthesis -max_skew $settings(max_skew) -buf_list $settings(clock_buffers) -root_buf $settings(clock_root_buffer)

# The tree is kept from later repairs. Left free, setup and hold repair resized and moved its cells
# until the branch to the port bands at the far edges arrived up to 69 ps after the registers'
# mean, against 45 ps allowed at port registers (run r90a).
set tree_cells [get_cells clkbuf_*]
set_dont_touch $tree_cells
puts "CLOCK TREE: [llength $tree_cells] tree cells kept from repair"

# READY INPUT
# m_bits_tready has 642 ps outside the bank, 60 ps more than any other input, and reaches every data
# register of the output packer. Hold repair on the routes padded its buffer tree at the root, which
# delayed all of them at once, and they missed setup by up to 34.6 ps in the flow (run r93h). The
# tree's nets are kept from later repairs, so that padding goes behind the packer's gates, only
# where a register needs it, while its cells can still be sized.
set ready_nets {}
set nets [list [[[ord::get_db_block] findBTerm m_bits_tready] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend ready_nets [$net getName]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
set_dont_touch [get_nets $ready_nets]
puts "CLOCK TREE: [llength $ready_nets] nets of m_bits_tready's buffer tree kept from repair"
