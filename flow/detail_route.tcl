source [file join [file dirname [info script]] load.tcl]
read_stage 8_global_route
set ::clock_tree_built 1
read_timing
read_shift_mode

# DETAILED ROUTE
lassign [split $settings(signal_layers) -] bottom top
stage_hook detail_route
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1 \
    -output_drc $build/reports/9_route_drc.rpt
stage_hook routed_timing

# The database is written before extraction, which drops the router's patches.
write_stage 9_detail_route
extract_parasitics -for_timing
report_stage 9_detail_route extracted
