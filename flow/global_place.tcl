source [file join [file dirname [info script]] load.tcl]
source $flow/macro_procs.tcl
read_stage 3_scan_swap
read_timing

# GLOBAL PLACEMENT
# A level's placement guides are partial blockages and fences that steer global placement alone;
# they go before legalization, which would take them for hard ones.
if {[file exists $flow/$level/place_guides.tcl]} { source $flow/$level/place_guides.tcl }
stage_hook global_place
# A later revision of a frozen netlist keeps the base revision's chain order, which a placement
# that does not see the chains scatters: in message_bank_b the chain nets doubled and global route
# overflowed tenfold (run record r103). Its chains are joined before global placement.
if {[info exists ::env(SCAN_ORDER)]} { source $flow/base_chains.tcl }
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
