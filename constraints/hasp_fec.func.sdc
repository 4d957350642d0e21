source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name link_clk -period 1356 [get_ports link_clk]
set_clock_uncertainty -setup 27 [get_clocks {clk link_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk link_clk}]

# CLOCK CROSSINGS
# The clocks are asynchronous. The only crossings are the FIFO's Gray pointers and the reset
# handshake, each into a two-flop synchronizer. The bound of one core period keeps the bits of a
# pointer within one cycle of each other at the synchronizer; a hold check has no meaning there.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks link_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks link_clk]
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks clk]

# TEST CONTROLS
# The scan enable and test mode are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] environment.sdc]

# RESETS
# Both resets are asynchronous pins, each taken into a reset synchronizer of its own domain, and
# release is synchronous inside, so the pins have no hold check. link_rst_n has one link period.
# rst_n enters on the south edge and reaches the input FIFO's synchronizer at the north-west
# corner, about 950 um away, so it has two core periods, which the minimum reset length counts.
set_max_delay 1818 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1356 -ignore_clock_latency -from [get_ports link_rst_n]
set_false_path -hold -from [get_ports link_rst_n]

set core [at_mean_arrival clk]
set link [at_mean_arrival link_clk]

# LLR STREAM
# The specification's 680 ps before the pin leaves 649 ps inside. The ready goes back to the
# demapper, which is as far away as the data source, so it gets the same 680 ps outside.
set_input_delay  {*}$link -max 680 [get_ports {s_llr_tdata* s_llr_tvalid s_llr_tlast}]
set_input_delay  {*}$link -min 0   [get_ports {s_llr_tdata* s_llr_tvalid s_llr_tlast}]
set_output_delay {*}$link -max 680 [get_ports s_llr_tready]
set_output_delay {*}$link -min 0   [get_ports s_llr_tready]

# DECODED BITS
# The HARQ buffer is adjacent: 320 ps outside for the data. Its ready comes from its own
# register over a wire of the same length, so it gets the same 320 ps. At 582 ps the window
# between setup and hold at the slice's registers closed: the top's clock reaches them through
# about 950 ps of tree with 5% OCV on each side, and the reference register's and the slice's
# early and late arrivals differ by 251 ps at SS (run r90f).
set_output_delay {*}$core -max 320 [get_ports {m_bits_tdata* m_bits_tvalid m_bits_tlast}]
set_output_delay {*}$core -min 0   [get_ports {m_bits_tdata* m_bits_tvalid m_bits_tlast}]
set_input_delay  {*}$core -max 320 [get_ports m_bits_tready]
set_input_delay  {*}$core -min 0   [get_ports m_bits_tready]

# SCAN PORTS
# Chain 31 runs in the link domain, every other chain in the core domain.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 582 [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_input_delay  {*}$core -min 0   [concat $core_scan_in [get_ports {scan_en test_mode}]]
set_output_delay {*}$core -max 582 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out
set_input_delay  {*}$link -max 582 [get_ports {scan_in[31]}]
set_input_delay  {*}$link -min 0   [get_ports {scan_in[31]}]
# A scan input reaches only SI pins, in the top's own chains and in the partitions (the stitch
# connects nothing else, and the project's scan check traces it), and every SDFH takes D while
# scan_en is low, which functional mode holds. No functional path starts at a scan input; shift
# mode times these paths.
set_false_path -from [get_ports {scan_in[*]}]
set_output_delay {*}$link -max 582 [get_ports {scan_out[31]}]
set_output_delay {*}$link -min 0   [get_ports {scan_out[31]}]
# Every chain leaves its level through an AND with scan_en, so the partitions' scan outputs are
# as constant here as the top's own. Their timing views carry the shift arcs and can't show the
# gate. The scan shift bench checks every scan output low while scan_en is low.
# The layout flow's wire estimates leave constant nets out, and these run 300 to 500 um to the
# south pins, so repair would never buffer them. The flow takes them as false paths instead.
set partition_scan_out [get_pins {u_bank/scan_out[*] u_cluster_*/scan_out[*]}]
if {[info exists ::env(LEVEL_DIR)]} {
    # Layout flow: the gated scan outputs, false in functional mode
    set_false_path -through $partition_scan_out

    # PARTITION CLOCK PINS BEFORE THE TREE
    # The tree will feed each partition's clock pin ahead of the top's registers by the partition's
    # insertion delay, which its view step wrote beside the slow view. Under ideal clocks the timer
    # takes the pin early by the view's clock tree path arcs instead, the longest for a launch and the
    # shortest for a capture (426.2 and 344.0 ps at a cluster's pin), which favours both sides of a
    # path. Each pin gets the latency that brings it to minus the insertion delay, early and late.
    # Only the stages ahead of the clock tree time this way, at the slow corner alone; the clock tree
    # stage, which brings in the fast corner, sets the pins by the tree's own arrival.
    if {![info exists ::clock_tree_built] && ![info exists ::env(HOLD_LIB_FILES)] && [info exists ::env(BLOCK_LEFS)]
            && [llength [info commands report_arrival]]} {
        foreach lef $::env(BLOCK_LEFS) {
            set master [file rootname [file tail $lef]]
            set channel [open [file join [file dirname $lef] ${master}_slow.insertion]]
            set insertion [string trim [read $channel]]
            close $channel
            foreach instance [get_cells -quiet -filter "ref_name == $master" *] {
                set pin [get_pins [get_full_name $instance]/clk]
                unset_clock_latency $pin
                with_output_to_variable arrival [list report_arrival -digits 3 [get_full_name $pin]]
                if {![regexp {\(clk \^\) r (\S+):(\S+)} $arrival -> early late]} {
                    error "no ideal clock arrival at [get_full_name $pin]"
                }
                set_clock_latency -min [expr {-$insertion - $early}] $pin
                set_clock_latency -max [expr {-$insertion - $late}] $pin
            }
        }
    }
} else {
    # Sign-off: the gated scan outputs, constant in functional mode
    set_case_analysis 0 $partition_scan_out
}
