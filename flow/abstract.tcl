source [file join [file dirname [info script]] load.tcl]
read_stage 6_detail_place
set ::env(TIMING_VIEW) 1
read_timing
estimate_parasitics -placement

# VIEWS FOR THE TOP
# The LEF blocks every layer that the partition uses over its whole area, with its pins and
# supply pins cut out. Each corner's timing view comes from a session of its own, from placed wires and ideal
# clocks, so the top's figures that rest on them are estimates until the partition is routed.
set corner slow
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
}
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
