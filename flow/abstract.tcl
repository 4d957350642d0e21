source [file join [file dirname [info script]] load.tcl]
read_stage 6_detail_place
set ::env(TIMING_VIEW) 1
read_timing
estimate_parasitics -placement

# VIEWS FOR THE TOP
# The LEF blocks every layer that the partition uses over its whole area, with its pins and
# supply pins cut out. The timing view is the slow corner's, from placed wires and ideal clocks,
# so the top's figures that rest on it are estimates until the partition is routed.
write_abstract_lef -bloat_occupied_layers $build/$level.lef
write_timing_model -library_name ${level}_slow $build/${level}_slow.lib
