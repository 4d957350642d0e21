source [file join [file dirname [info script]] load.tcl]
read_stage 7_clock_tree
set ::clock_tree_built 1
read_timing
read_shift_mode

# GLOBAL ROUTE
# Unlike the trial route, this one must end without overflow.
set_global_routing_layer_adjustment $settings(signal_layers) $settings(layer_adjustment)
# A level can set single layers apart, after the common share.
if {[info exists settings(layer_adjustments)]} {
    foreach {layer adjustment} $settings(layer_adjustments) { set_global_routing_layer_adjustment $layer $adjustment }
}
stage_hook global_route
# A level may leave the last overflow to detailed routing.
set congestion [expr {[info exists settings(allow_congestion)] && $settings(allow_congestion) ? "-allow_congestion" : ""}]
global_route -verbose {*}$congestion -congestion_report_file $build/reports/8_congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
# Each repair moves and adds cells, whose nets are routed again at the end of its session.
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental

# Hold is left as the clock tree stage repaired it: estimates from global routes put the clock
# 40 to 80 ps later than extraction from the detailed routes does, with the macros' feeds the
# furthest off, so hold repaired here pads paths that meet hold once routed.
global_route -start_incremental
repair_timing -setup -setup_margin $settings(setup_margin)
detailed_placement
global_route -end_incremental

# ANTENNAS
# The kit's technology LEF states no antenna rules, so the check finds nothing to repair today; it
# stays for a LEF that has them.
set antennas [check_antennas -report_file $build/reports/8_antennas.rpt]
if {$antennas > 0} {
    global_route -start_incremental
    repair_antennas -jumper_only
    global_route -end_incremental
}
puts "GLOBAL ROUTE: $antennas antenna violations before repair, [check_antennas] after"

check_placement -verbose
write_guides $build/8_global_route.guide
write_db $build/8_global_route.odb
report_stage 8_global_route global_routing
