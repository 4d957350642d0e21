# METRIC WIRE BANDS
# The metric macros' data wires leave their channel over the band just above each row of macros.
# Cells there are held to a lower density, so that the band keeps room for those wires.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_tops {}
foreach name [find_macros fakeram7_64x256] {
    set top [expr {double([[[$block findInst $name] getBBox] yMax]) / $dbu}]
    if {$top ni $row_tops} { lappend row_tops $top }
}
lassign $settings(core) core_x core_y core_right core_top
foreach macro_top $row_tops {
    create_blockage -region [list $core_x [expr {$macro_top + $settings(halo)}] $core_right \
        [expr {$macro_top + $settings(halo) + $settings(wire_band)}]] -max_density $settings(wire_band_density)
}
