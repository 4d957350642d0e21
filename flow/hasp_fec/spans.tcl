# M7 COMB OVER C0
# Every wire between the top's region and the bank or C1 to C3 crosses C0 on M7 in one straight
# segment of about 335 um, and sign-off's extraction puts such a segment's whole coupling capacitance
# at its far end. Neighbours at the least spacing then give 87 fF there and 800 to 900 ps of slew
# against the 320 ps limit. Over C0 and the strips beside it, M7 is therefore blocked but for every
# few tracks, so that no two wires, and no wire and strap, come closer than the comb allows (30 fF
# at the far end and about 300 ps behind a BUFx24 for every third track). Each blocked track gets
# an obstruction of one wire's width, which keeps the least spacing to the free tracks beside it.
set span_layer M7
set span_comb 3     ;# one free track in this many
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer $span_layer]
set width [$layer getWidth]
set comb_bottom [expr {round($tile(cluster0,y) * $dbu)}]
set comb_top [expr {round(($tile(cluster0,y) + $tile(cluster_height)) * $dbu)}]
set comb_left [[$block getDieArea] xMin]
set comb_right [expr {round($tile(notch_x) * $dbu)}]

# Supply straps on the layer across the band, from the grid already built.
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
            if {[$wire yMax] <= $comb_bottom || [$wire yMin] >= $comb_top} continue
            if {[$wire xMax] <= $comb_left || [$wire xMin] >= $comb_right} continue
            lappend straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
        }
    }
}
lappend straps [list [expr {$comb_left - $width}] $comb_left $comb_bottom $comb_top]
lappend straps [list $comb_right [expr {$comb_right + $width}] $comb_bottom $comb_top]
set straps [lsort -integer -index 0 $straps]

# Free tracks, left to right: each a whole comb step from the last free one and from any strap or
# edge. Every other track is blocked where no strap lies on it. One strap of the core grid ends 2 um
# into the band, and the tracks on it are blocked above its end.
set step [expr {$span_comb * [$layer getPitchX] - $width}]
set grid [$block findTrackGrid $layer]
set free {}
set blocked 0
foreach x [$grid getGridX] {
    set left [expr {$x - $width / 2}]
    set right [expr {$x + $width / 2}]
    if {$right <= $comb_left || $left >= $comb_right} continue
    set clear 1
    set open [list $comb_bottom $comb_top]
    foreach strap $straps {
        lassign $strap strap_left strap_right strap_bottom strap_top
        if {$left < $strap_right + $step && $right > $strap_left - $step} { set clear 0 }
        if {$left >= $strap_right || $right <= $strap_left} continue
        set pieces {}
        foreach {bottom top} $open {
            if {$strap_bottom > $bottom} { lappend pieces $bottom [expr {min($top, $strap_bottom)}] }
            if {$strap_top < $top} { lappend pieces [expr {max($bottom, $strap_top)}] $top }
        }
        set open $pieces
    }
    if {$clear && ([llength $free] == 0 || $left - ([lindex $free end] + $width / 2) >= $step)} {
        lappend free $x
        continue
    }
    foreach {bottom top} $open {
        if {$top <= $bottom} continue
        odb::dbObstruction_create $block $layer $left $bottom $right $top
        incr blocked
    }
}
puts "SPANS: $span_layer over C0 keeps [llength $free] free tracks, one in $span_comb, [llength $straps] straps and edges, $blocked pieces of track blocked"
