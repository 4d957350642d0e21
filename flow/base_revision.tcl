source [file join [file dirname [info script]] load.tcl]
read_stage 5_scan_stitch

# CHAINS AS STITCHED
# Each chain from its scan input through SI and QN, flop by flop, as one list a line: the chain's
# index, then its flops in shift order.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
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

# PLACEMENT
# The die's and every macro's lower and upper edge, and every placed cell's lower left corner, in microns, as
# global placement left them.
set places [open $::env(BASE_PLACE) w]
set die [$block getDieArea]
puts $places [list die {} [expr {double([$die yMin]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set count 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        puts $places [list macro [$inst getName] [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        puts $places [list cell [$inst getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        incr count
    }
}
close $places
puts "BASE REVISION: $count placed cells"
