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

# STRIPS BESIDE C0
# The strips between C0 and the die edge and between C0 and the notch wall are a few sites wide.
# Left with rows, repair fills them with the buffers of every wire that passes C0, and the wires
# that hop between those buffers overflow the strips. Left open below M7, the router runs such a
# wire down a strip on M3, over three times the resistance of M7. The strips therefore get no rows
# and are kept out up to M6, so that every wire past C0 crosses it on M7 in one span.
set strip_bottom [expr {round($tile(cluster0,y) * $dbu)}]
set strip_top [expr {round(($tile(cluster0,y) + $tile(cluster_height)) * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $strip_bottom && [$box yMax] <= $strip_top} { odb::dbRow_destroy $row }
}
set cluster0_left [expr {round($tile(cluster0,x) * $dbu)}]
set cluster0_right [expr {round(($tile(cluster0,x) + $tile(cluster_width)) * $dbu)}]

# The rows that touch the strips' ends share their rail with the strip, which the keep-out below
# cuts, so their pieces in the strips lose the supply. Those pieces go too.
proc cut_row {row from to} {
    set block [ord::get_db_block]
    lassign [$row getOrigin] x y
    set spacing [$row getSpacing]
    set end [expr {$x + [$row getSiteCount] * $spacing}]
    if {$to <= $x || $from >= $end} return
    set site [$row getSite]
    set name [$row getName]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    set before [expr {($from - $x) / $spacing}]
    if {$before > 0} { odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $before $spacing }
    set start [expr {$x + int(ceil(double($to - $x) / $spacing)) * $spacing}]
    set after [expr {($end - $start) / $spacing}]
    if {$after > 0} { odb::dbRow_create $block ${name}_after $site $start $y $orient HORIZONTAL $after $spacing }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] == $strip_bottom || [$box yMin] == $strip_top} { cut_row $row 0 $cluster0_left }
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] == $strip_bottom || [$box yMin] == $strip_top} { cut_row $row $cluster0_right $wall }
}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 6} continue
    odb::dbObstruction_create $block $layer 0 $strip_bottom $cluster0_left $strip_top
    odb::dbObstruction_create $block $layer $cluster0_right $strip_bottom $wall $strip_top
}
