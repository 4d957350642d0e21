# RAIL ENDS
# The macro row cuts the rows into pieces whose ends can lie up to a whole M5 pitch past their last
# strap of one net, so that the rail is fed from one side only. VSS dropped by 5.72 mV at such an
# end between check macro 6 and posterior macro 3, against 5.6 mV allowed (run r90a). An end more
# than half a pitch from its last strap gets a strap of that net of its own, next to the end. A
# trial build of the core grid, taken up again at once, tells where its M5 straps fall.
pdngen
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strap_layer M5
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $strap_layer} continue
            if {[$wire getDY] < [$wire getDX]} continue
            lappend straps [list [$wire xMin] [$wire xMax] $net]
        }
    }
}
pdngen -ripup
set straps [lsort -integer -index 0 -unique $straps]

lassign [lindex $straps 0] first_low first_high first_net
set width [expr {$first_high - $first_low}]
# A new strap keeps the width of a strap more than the pairs' spacing from any other: the grid
# builder left out the straps that stood closer to one of the other net.
set spacing [expr {[lindex $straps 1 0] - $first_low}]
foreach strap $straps {
    if {[lindex $strap 2] eq $first_net && [lindex $strap 0] > $first_low} {
        set pitch [expr {[lindex $strap 0] - $first_low}]
        break
    }
}

# Row pieces: abutting rows at one height join. Rows that lie mostly under the pin-side blockages
# are left out, since they take only the macros' clock and hold buffers, and their M5 tracks serve
# the macro pins.
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set votes [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set vote 1
    foreach area $blocked {
        lassign $area bx0 by0 bx1 by1
        if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} { set vote -1 }
    }
    dict incr votes "[$box xMin] [$box xMax]" $vote
}
set spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[dict get $votes "[$box xMin] [$box xMax]"] > 0} { dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]] }
}
set pieces {}
dict for {y list} $spans {
    set list [lsort -integer -index 0 $list]
    lassign [lindex $list 0] x0 x1
    foreach span [lrange $list 1 end] {
        if {[lindex $span 0] <= $x1} {
            set x1 [expr {max($x1, [lindex $span 1])}]
        } else {
            lappend pieces [list $x0 $x1]
            lassign $span x0 x1
        }
    }
    lappend pieces [list $x0 $x1]
}
set pieces [lsort -unique $pieces]

proc strap_conflict {center width spacing straps} {
    set low [expr {$center - $width / 2 - $spacing}]
    set high [expr {$center + $width / 2 + $spacing}]
    foreach strap $straps {
        if {[lindex $strap 0] < $high && [lindex $strap 1] > $low} { return $strap }
    }
    return {}
}

set added {}
foreach piece $pieces {
    lassign $piece x0 x1
    foreach net {VDD VSS} {
        set centers {}
        foreach strap $straps {
            lassign $strap low high name
            if {$name eq $net && $low >= $x0 && $high <= $x1} { lappend centers [expr {($low + $high) / 2}] }
        }
        if {![llength $centers]} continue
        set centers [lsort -integer $centers]
        # A new strap keeps one strap width from the row's end, and moves inward past any strap
        # in its way.
        if {[lindex $centers 0] - $x0 > $pitch / 2} {
            set center [expr {$x0 + $width}]
            while {[set hit [strap_conflict $center $width $spacing $straps]] ne ""} {
                set center [expr {[lindex $hit 1] + $spacing + $width / 2}]
            }
            lappend straps [list [expr {$center - $width / 2}] [expr {$center + $width / 2}] $net]
            lappend added $net $center
        }
        if {$x1 - [lindex $centers end] > $pitch / 2} {
            set center [expr {$x1 - $width}]
            while {[set hit [strap_conflict $center $width $spacing $straps]] ne ""} {
                set center [expr {[lindex $hit 0] - $spacing - $width / 2}]
            }
            lappend straps [list [expr {$center - $width / 2}] [expr {$center + $width / 2}] $net]
            lappend added $net $center
        }
    }
}

# The core grid's offsets count from the core's west edge.
set core_x [[$block getCoreArea] xMin]
foreach {net center} $added {
    add_pdn_stripe -grid core -layer $strap_layer -width [expr {double($width) / $dbu}] -nets $net \
        -offset [expr {double($center - $core_x) / $dbu}] -pitch [expr {double($pitch) / $dbu}] -number_of_straps 1
    puts [format "GRID: %s strap on %s at x = %.3f for a rail end" $net $strap_layer [expr {double($center) / $dbu}]]
}
