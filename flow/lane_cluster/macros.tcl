# FORWARD METRIC MACROS
# Two columns flush with the south-west corner of the core, on the side away from the bank.
# The west column is mirrored, so that both columns face one shared pin channel. The second row
# stands a strip of logic above the first, so that the first row's data wires need not cross it.
lassign [master_size fakeram7_64x256] width height
set metric [find_macros fakeram7_64x256]
lassign $settings(core) core_x core_y core_right
set channel_x [expr {$core_x + $width + 2 * $settings(pin_halo)}]
set row_y [expr {$core_y + $height + 2 * $settings(halo) + $settings(metric_row_gap)}]
set spots [list [list $core_x $core_y MY] [list $core_x $row_y MY] [list $channel_x $core_y R0] [list $channel_x $row_y R0]]
foreach name $metric spot [lrange $spots 0 [expr {[llength $metric] - 1}]] {
    place_on_grid $name {*}$spot
}

# SURVIVOR MACROS
# Stacked at the south-east corner, out of the band that the metric wires cross, with their pins
# facing west toward the traceback logic.
lassign [master_size fakeram_256x64] width height
set survivor [find_macros fakeram_256x64]
set east_x [expr {$core_right - $width}]
set spots [list [list $east_x $core_y R0] [list $east_x [expr {$core_y + $height + 2 * $settings(halo)}] MX]]
foreach name $survivor spot [lrange $spots 0 [expr {[llength $survivor] - 1}]] {
    place_on_grid $name {*}$spot
}
