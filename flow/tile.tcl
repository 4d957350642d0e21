# TILE GEOMETRY
# All sizes are in microns. Partition origins sit on a 0.432 um grid (a common multiple of the
# site width and of the M3 and M5 track pitches), so that partition pins land on the top's tracks.
# Heights are whole numbers of row pairs (0.54 um), so that a mirrored partition keeps its rails.

proc tile_snap {value step} { expr {round($value / $step) * $step} }
proc tile_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set tile(grid_x)          0.432
set tile(grid_y)          0.54

# PARTITION SIZES
# Sized from trial synthesis for the specification's utilization (scripts/size_floorplan.py).
set tile(cluster_width)   [tile_env CLUSTER_WIDTH 104.112]
set tile(cluster_height)  [tile_env CLUSTER_HEIGHT 330.48]
set tile(cluster_gap)     10.368      ;# between C1, C2 and C3
set tile(channel)         10.26       ;# between a cluster and the bank
set tile(edge)            4.32        ;# die edge to the partitions, for the top's pins and port cells

# LATE CHANGE
# Revision b is the tile after the HARQ buffer's growth: the notch floor moves south by the strip
# that the buffer takes, and the bank's north edge by the row pairs that bring it to 58%. Both
# figures are derived in the specification (Late change). C0 moves with the bank, and the top's
# own region takes up the difference, so the die keeps its outline.
set tile(revision)        [tile_env REVISION a]
if {$tile(revision) eq "b"} {
    set tile(notch_drop)  9.45        ;# 35 rows
    set tile(bank_drop)   8.1         ;# 15 row pairs
} else {
    set tile(notch_drop)  0.0
    set tile(bank_drop)   0.0
}

# The bank height and the notch floor are parameters of their own, because the late change moves them.
set tile(bank_width)      [expr {3 * $tile(cluster_width) + 2 * $tile(cluster_gap)}]
set tile(bank_height)     [tile_env BANK_HEIGHT [expr {149.04 - $tile(bank_drop)}]]
set tile(notch_gap)       [tile_env NOTCH_GAP [expr {10.8 + $tile(bank_drop) - $tile(notch_drop)}]]  ;# bank top edge to the notch floor

# PLACEMENTS IN THE TOP
set tile(cluster_y)       $tile(edge)
for {set column 0} {$column < 3} {incr column} {
    set tile(cluster[expr {$column + 1}],x) [expr {$tile(edge) + $column * ($tile(cluster_width) + $tile(cluster_gap))}]
    set tile(cluster[expr {$column + 1}],y) $tile(edge)
    set tile(cluster[expr {$column + 1}],orient) R0
}
set tile(bank,x)          $tile(edge)
set tile(bank,y)          [expr {$tile(edge) + $tile(cluster_height) + $tile(channel)}]
set tile(bank,orient)     R0
set tile(cluster0,x)      $tile(edge)
set tile(cluster0,y)      [expr {$tile(bank,y) + $tile(bank_height) + $tile(channel)}]
set tile(cluster0,orient) MX

# DIE AND NOTCH
set tile(notch_floor)     [tile_env NOTCH_FLOOR [expr {$tile(bank,y) + $tile(bank_height) + $tile(notch_gap)}]]
set tile(notch_x)         [expr {$tile(edge) + $tile(cluster_width) + $tile(edge)}]
set tile(top_height)      [tile_env TOP_HEIGHT [expr {145.8 + $tile(bank_drop)}]]   ;# own region above C0
set tile(die_width)       [expr {$tile(bank_width) + 2 * $tile(edge)}]
set tile(die_height)      [expr {$tile(cluster0,y) + $tile(cluster_height) + $tile(channel) + $tile(top_height)}]

foreach key [array names tile] {
    if {[string is double -strict $tile($key)]} { set tile($key) [format %.3f $tile($key)] }
}
