source [file join [file dirname [info script]] load.tcl]
set stage 6_detail_place
if {[info exists ::env(ABSTRACT_STAGE)]} { set stage $::env(ABSTRACT_STAGE) }
read_stage $stage

# VIEWS FOR THE TOP
# The LEF blocks every layer that the partition uses over its whole area, with its pins and supply
# pins cut out. Each corner's timing view comes from a session of its own. A routed partition is
# timed on extracted wires through its built clock tree. A placed one is timed on estimated wires
# under ideal clocks, so the top's figures that rest on it are estimates until it is routed.
set routed [expr {$stage in {9_detail_route 10_final}}]
if {$routed} { set ::clock_tree_built 1 }
set ::env(TIMING_VIEW) 1
read_timing
if {$routed} {
    extract_parasitics -for_timing
} else {
    estimate_parasitics -placement
}

set corner slow
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
}
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
