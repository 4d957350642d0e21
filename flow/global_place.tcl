source [file join [file dirname [info script]] load.tcl]
source $flow/macro_procs.tcl
read_stage 3_scan_swap
read_timing

# GLOBAL PLACEMENT
# A level's placement guides are partial blockages and fences that steer global placement alone;
# they go before legalization, which would take them for hard ones.
if {[file exists $flow/$level/place_guides.tcl]} { source $flow/$level/place_guides.tcl }
stage_hook global_place
global_placement -timing_driven -routability_driven -density $settings(place_density)
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
foreach group [[ord::get_db_block] getGroups] { odb::dbGroup_destroy $group }
foreach region [[ord::get_db_block] getRegions] { odb::dbRegion_destroy $region }
# Cells that a level's guides held in place for global placement are legalized and repaired like
# the others.
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

write_stage 4_global_place
report_stage 4_global_place
