source [file join [file dirname [info script]] load.tcl]
read_stage 6_detail_place
read_timing

# TRIAL GLOBAL ROUTE
# A trial on the placed design: congestion is judged with the same layer adjustment as the
# router will use, and overflow is accepted so that the report shows where it lies.
set_global_routing_layer_adjustment $settings(signal_layers) $settings(layer_adjustment)
stage_hook global_route
global_route -allow_congestion -verbose \
    -congestion_report_file $build/reports/congestion.rpt \
    -guide_file $build/7_global_route.guide

# The router writes no report where nothing is congested; an empty one then says so.
if {![file exists $build/reports/congestion.rpt]} { close [open $build/reports/congestion.rpt w] }

estimate_parasitics -global_routing
write_db $build/7_global_route.odb
report_stage 7_global_route
