source [file join [file dirname [info script]] load.tcl]
read_stage 5_scan_stitch

# CHAINS AS STITCHED
# Each chain from its scan input through SI and QN, flop by flop, as one list a line: the chain's
# index, then its flops in shift order.
set block [ord::get_db_block]
set limit [llength [$block getInsts]]
set order [open $::env(SCAN_ORDER) w]
dict for {root chains} $settings(scan_chains) {
    foreach index $chains {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set names {}
        while {[llength $names] <= $limit} {
            set next ""
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
            }
            if {$next eq ""} break
            lappend names [$next getName]
            set net [[$next findITerm QN] getNet]
        }
        if {![llength $names] || [llength $names] > $limit} { error "chain $index cannot be traced from scan_in\[$index\]" }
        puts $order [concat [list $index] $names]
        puts "BASE REVISION: chain $index, [llength $names] flops"
    }
}
close $order
