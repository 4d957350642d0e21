read_db $::env(NETLIST_DB)
set block [ord::get_db_block]
set chain $::env(FAULT_CHAIN)
set position $::env(FAULT_POSITION)

proc scan_load {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    error "net [$net getName] feeds no scan input"
}

# BROKEN CHAIN
# The flop at the given position is left out of the chain: the next flop's scan input takes the
# net before it, so the chain is one flop shorter than the stitch report says.
set before [[$block findBTerm "scan_in\[$chain\]"] getNet]
for {set k 1} {$k < $position} {incr k} {
    set before [[[scan_load $before] findITerm QN] getNet]
}
set skipped [scan_load $before]
set next [scan_load [[$skipped findITerm QN] getNet]]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $before
puts "chain $chain: [$skipped getName] left out, [$next getName] now shifts from [$before getName]"

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
