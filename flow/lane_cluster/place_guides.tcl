# METRIC WIRE BAND
# The metric macros' data wires leave their channel northwards over the band just above the
# macros. Cells there are held to a lower density, so that the band keeps room for those wires.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_top 0
foreach name [find_macros fakeram7_64x256] {
    set macro_top [expr {max($macro_top, double([[[$block findInst $name] getBBox] yMax]) / $dbu)}]
}
lassign $settings(core) core_x core_y core_right core_top
if {$macro_top > 0} {
    create_blockage -region [list $core_x [expr {$macro_top + $settings(halo)}] $core_right \
        [expr {$macro_top + $settings(halo) + $settings(wire_band)}]] -max_density $settings(wire_band_density)
}
