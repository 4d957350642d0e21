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

estimate_parasitics -global_routing
write_db $build/7_global_route.odb
report_stage 7_global_route
