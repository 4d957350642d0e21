# NOTCH
# The neighbour's HARQ buffer fills the notch, so it is kept out on every layer: no rows, no
# cells, no wires and no grid. Rows that reach into it are cut back to the notch wall.
lassign $settings(notch) notch_x notch_y notch_right notch_top
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set wall [expr {round($notch_x * $dbu)}]
set floor [expr {round($notch_y * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $floor || [$box xMax] <= $wall} continue
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set sites [expr {($wall - $x) / [$row getSpacing]}]
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    if {$sites > 0} { odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $spacing }
}
create_blockage -region $settings(notch)
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer $wall $floor [expr {round($notch_right * $dbu)}] [expr {round($notch_top * $dbu)}]
}
