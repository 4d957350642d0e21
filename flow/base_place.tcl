# BASE PLACEMENT
# Cells take the base revision's global placement. x is kept, and y follows the piecewise-linear map
# that takes the die's and every macro's lower and upper edge in the base revision to the same edge
# here. Legalization follows in the detailed placement stage.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set anchors [dict create]
set base_cells {}
set channel [open $::env(BASE_PLACE)]
while {[gets $channel line] >= 0} {
    lassign $line kind name low high
    switch $kind {
        cell  { lappend base_cells $name $low $high }
        die   { set box [$block getDieArea] }
        macro {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || $inst eq ""} continue
            set box [$inst getBBox]
        }
    }
    if {$kind eq "cell"} continue
    dict set anchors $low [expr {double([$box yMin]) / $dbu}]
    dict set anchors $high [expr {double([$box yMax]) / $dbu}]
}
close $channel

# Anchors that would fold the map are dropped.
set base_y {}
set here_y {}
foreach y [lsort -real [dict keys $anchors]] {
    set target [dict get $anchors $y]
    if {[llength $here_y] && $target < [lindex $here_y end]} continue
    lappend base_y $y
    lappend here_y $target
}

proc base_map {y} {
    set last [expr {[llength $::base_y] - 1}]
    for {set i 0} {$i < $last} {incr i} {
        if {$y <= [lindex $::base_y $i+1]} break
    }
    set y0 [lindex $::base_y $i]
    set y1 [lindex $::base_y $i+1]
    set z0 [lindex $::here_y $i]
    set z1 [lindex $::here_y $i+1]
    if {$y1 == $y0} { return $z0 }
    expr {$z0 + ($y - $y0) * ($z1 - $z0) / ($y1 - $y0)}
}

set moved 0
foreach {name x y} $base_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq "" || [$inst isFixed]} continue
    $inst setLocation [expr {round($x * $dbu)}] [expr {round([base_map $y] * $dbu)}]
    $inst setPlacementStatus PLACED
    incr moved
}
puts "BASE PLACEMENT: $moved cells from the base revision, y anchors [lmap a $base_y b $here_y {format %.2f:%.2f $a $b}]"
