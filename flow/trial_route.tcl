source [file join [file dirname [info script]] load.tcl]
read_stage 6_detail_place
read_timing

# TRIAL GLOBAL ROUTE
# A trial on the placed design, ahead of the clock tree: congestion is judged with the same layer
# adjustment as the routed flow uses, and overflow is accepted so that the report shows where it lies.
set_global_routing_layer_adjustment $settings(signal_layers) $settings(layer_adjustment)
stage_hook trial_route
global_route -allow_congestion -verbose \
    -congestion_report_file $build/reports/congestion.rpt \
    -guide_file $build/trial_route.guide

# The router writes no report where nothing is congested; an empty one then says so.
if {![file exists $build/reports/congestion.rpt]} { close [open $build/reports/congestion.rpt w] }

write_db $build/trial_route.odb
report_stage trial_route global_routing
