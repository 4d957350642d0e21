source [file join [file dirname [info script]] load.tcl]
read_stage 3_scan_swap
read_timing

# GLOBAL PLACEMENT
stage_hook global_place
global_placement -timing_driven -routability_driven -density $settings(place_density)

write_stage 4_global_place
report_stage 4_global_place
