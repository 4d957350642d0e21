# OWN REGION
# Global placement keeps the top's own cells in the region above C0. Left free, it spreads about half of
# them over the channels and edge strips, hundreds of microns from the units they talk to. Buffers and
# repairs still use the channels once the guide is removed.
lassign $settings(core) core_x core_y core_right core_top
create_blockage -region [list $core_x $core_y $core_right $settings(own_region_y)] -max_density 5

# L-SHAPED FENCE
# The notch has no rows, yet global placement left about 600 cells over it, which legalization then
# scattered, some 340 um away (run record r96). For global placement alone, the top's cells are fenced
# into the L. The fence stops two rows short of the die's top, because the placer refuses a fence
# that leaves its top level no free row.
lassign $settings(notch) notch_x notch_y
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set fence [odb::dbRegion_create $block tile_fence]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence [expr {round($core_x * $dbu)}] [expr {round($core_y * $dbu)}] \
    [expr {round($core_right * $dbu)}] [expr {round($notch_y * $dbu)}]
odb::dbBox_create $fence [expr {round($core_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
    [expr {round($notch_x * $dbu)}] [expr {round(($core_top - $tile(grid_y)) * $dbu)}]
set fenced [odb::dbGroup_create $fence tile_fence]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isFixed]} { $fenced addInst $inst }
}

# M7 COMB OVER C0
source $flow/$level/spans.tcl
