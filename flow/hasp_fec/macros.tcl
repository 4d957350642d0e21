# PARTITIONS
# Placed as the tile geometry gives them: C1 to C3 in R0 under the bank, C0 mirrored above its
# west end. Partitions are never rotated, because ASAP7's layers have fixed directions.
set clusters [find_macros lane_cluster]
foreach name $clusters index {0 1 2 3} {
    place_macro -macro_name $name -location [list $tile(cluster$index,x) $tile(cluster$index,y)] \
        -orientation $tile(cluster$index,orient) -exact
}
place_macro -macro_name [lindex [find_macros message_bank] 0] -location [list $tile(bank,x) $tile(bank,y)] \
    -orientation $tile(bank,orient) -exact

# INPUT FIFO
# Two mirrored pairs of two-clock macros beside the west pins, each pair facing one pin channel.
lassign [master_size fakeregfile_64x64] width height
set fifo [find_macros fakeregfile_64x64]
set region_top [expr {[lindex $settings(core) 3]}]
set fifo_y [expr {($settings(fifo_region_y) + $region_top - 2 * $height - 2 * $settings(halo)) / 2}]
set right_x [expr {$settings(fifo_x) + $width + 2 * $settings(pin_halo)}]
set upper_y [expr {$fifo_y + $height + 2 * $settings(halo)}]
place_on_grid [lindex $fifo 0] $settings(fifo_x) $fifo_y MY
place_on_grid [lindex $fifo 1] $right_x $fifo_y R0
place_on_grid [lindex $fifo 2] $settings(fifo_x) $upper_y MY
place_on_grid [lindex $fifo 3] $right_x $upper_y R0

# SCHEDULE MEMORY
# In the north-east corner of the top's own region, against the notch wall, pins facing west.
lassign [master_size fakeram_256x64] width height
set schedule [lindex [find_macros fakeram_256x64] 0]
place_on_grid $schedule [expr {$tile(notch_x) - $settings(halo) - $width}] [expr {$region_top - $height}] R0
