# FORWARD METRIC MACROS
# Two columns flush with the south-west corner of the core, on the side away from the bank.
# The west column is mirrored, so that both columns face one shared pin channel.
lassign [master_size fakeram7_64x256] width height
set metric [find_macros fakeram7_64x256]
lassign $settings(core) core_x core_y core_right
set channel_x [expr {$core_x + $width + 2 * $settings(pin_halo)}]
set row_y [expr {$core_y + $height + 2 * $settings(halo)}]
place_on_grid [lindex $metric 0] $core_x $core_y MY
place_on_grid [lindex $metric 1] $core_x $row_y MY
place_on_grid [lindex $metric 2] $channel_x $core_y R0
place_on_grid [lindex $metric 3] $channel_x $row_y R0

# SURVIVOR MACROS
# Stacked at the south-east corner, out of the band that the metric wires cross, with their pins
# facing west toward the traceback logic.
lassign [master_size fakeram_256x64] width height
set survivor [find_macros fakeram_256x64]
set east_x [expr {$core_right - $width}]
place_on_grid [lindex $survivor 0] $east_x $core_y R0
place_on_grid [lindex $survivor 1] $east_x [expr {$core_y + $height + 2 * $settings(halo)}] MX
