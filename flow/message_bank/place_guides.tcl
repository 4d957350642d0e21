# BAND GUIDES
# The write side of the bank (return bus, write registers, load queue and slots, scatter network)
# gathers in the north band east of the sequencer and load pins, where the return bus also runs.
# Cells there are held to a lower density, so that the band keeps room for the bus. The guides
# steer global placement only.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_bottom 1e9
set row_top 0
foreach name [concat [find_macros fakeram_256x128] [find_macros fakeram_256x64]] {
    set box [[$block findInst $name] getBBox]
    set row_bottom [expr {min($row_bottom, double([$box yMin]) / $dbu)}]
    set row_top [expr {max($row_top, double([$box yMax]) / $dbu)}]
}
lassign $settings(core) core_x core_y core_right core_top
foreach {band x0 x1 density} $settings(band_guides) {
    if {$band eq "north"} {
        create_blockage -region [list $x0 [expr {$row_top + $settings(halo)}] $x1 $core_top] -max_density $density
    } else {
        create_blockage -region [list $x0 $core_y $x1 [expr {$row_bottom - $settings(halo)}]] -max_density $density
    }
}
