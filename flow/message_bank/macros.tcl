# MACRO ROW
# One row across the whole width of the bank: posterior macros and stacks of two check macros, in
# mirrored pairs whose pins face one shared channel. The posterior pairs follow the clusters'
# slices from west to east (posterior macros m and m + 4 hold slice m of the two groups). The
# check stacks of clusters 0 and 1 stand at the west end, under and over those clusters' pins, and
# those of clusters 2 and 3 between slices 2 and 3. Slice 0 then sits nearer the middle that every
# rotated word crosses anyway. Cells fill the gaps between the pairs, and the bands above and below
# the row take the port registers and the buses.
set posterior [find_macros fakeram_256x128]
set check [find_macros fakeram_256x64]
lassign [master_size fakeram_256x128] post_width post_height
lassign [master_size fakeram_256x64] check_width check_height

set columns [list \
    [list [lindex $check 0] [lindex $check 1]] [list [lindex $check 2] [lindex $check 3]] \
    [list [lindex $posterior 0]] [list [lindex $posterior 4]] \
    [list [lindex $posterior 1]] [list [lindex $posterior 5]] \
    [list [lindex $posterior 2]] [list [lindex $posterior 6]] \
    [list [lindex $check 4] [lindex $check 5]] [list [lindex $check 6] [lindex $check 7]] \
    [list [lindex $posterior 3]] [list [lindex $posterior 7]]]

set row_width [expr {12 * $post_width + 12 * $settings(pin_halo) + 5 * $settings(pair_gap)}]
foreach channel $settings(pair_channels) { set row_width [expr {$row_width + $channel}] }
set x [expr {([lindex $settings(die) 2] - $row_width) / 2}]
set post_y [expr {([lindex $settings(die) 3] - $post_height) / 2 + $settings(row_offset)}]
set stack_y [expr {([lindex $settings(die) 3] - 2 * $check_height - 2 * $settings(halo)) / 2 + $settings(row_offset)}]

set index 0
foreach column $columns {
    set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
    if {[llength $column] == 1} {
        place_on_grid [lindex $column 0] $x $post_y $orient
    } else {
        place_on_grid [lindex $column 0] $x $stack_y $orient
        place_on_grid [lindex $column 1] $x [expr {$stack_y + $check_height + 2 * $settings(halo)}] $orient
    }
    if {$index % 2 == 0} {
        set x [expr {$x + $post_width + 2 * $settings(pin_halo) + [lindex $settings(pair_channels) [expr {$index / 2}]]}]
    } else {
        set x [expr {$x + $post_width + $settings(pair_gap)}]
    }
    incr index
}
