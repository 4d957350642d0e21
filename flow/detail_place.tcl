source [file join [file dirname [info script]] load.tcl]
read_stage 5_scan_stitch
read_timing

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
stage_hook detail_place
repair_timing -setup -setup_margin $settings(setup_margin)
detailed_placement
optimize_mirroring
check_placement -verbose

write_stage 6_detail_place
report_stage 6_detail_place
