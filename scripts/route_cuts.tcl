foreach lef $::env(TECH_LEF) { read_lef -tech $lef }
foreach lef $::env(CELL_LEFS) { read_lef -library $lef }
foreach lef $::env(MACRO_LEFS) { read_lef -library $lef }
read_db $::env(CUTS_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "CUTS: the database holds no global route" }
set xs [$grid getGridX]
set ys [$grid getGridY]
if {![llength $xs] || ![llength $ys]} { error "CUTS: the database holds no global route" }

# BANDS
# The macro row splits every vertical cut into the band below it, the row and the band above it.
set row_bottom 1e12
set row_top -1e12
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
    set row_top [expr {max($row_top, [$box yMax])}]
}
if {$row_top < $row_bottom} { error "CUTS: no macro row" }
proc band_of {y} {
    if {$y < $::row_bottom} { return 0 }
    if {$y < $::row_top} { return 1 }
    return 2
}

# CUTS
# On the gcell edges that a vertical cut crosses, the horizontal tracks left over (capacity less
# usage) and the tracks over capacity, summed over each band. Usage includes what blockages and
# the layer adjustment take, so a macro's own M2 and M4 count as neither.
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL" &&
        [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 6} { lappend layers $layer }
}
set step [expr {int(10.0 * $dbu)}]
set report [open $::env(CUTS_REPORT) w]
puts $report [format "%8s  %14s  %14s  %14s  %14s" "x (um)" "south band" "macro row" "north band" "cut"]
puts $report [format "%8s  %14s  %14s  %14s  %14s" "" "left / over" "left / over" "left / over" "left / over"]
set fewest 1e12
set fewest_x 0
set over_cuts 0
for {set x [expr {$step / 2}]} {$x < [lindex $xs end]} {incr x $step} {
    set column [lsearch -sorted -integer -bisect $xs $x]
    if {$column < 0} continue
    set left {0 0 0}
    set over {0 0 0}
    for {set row 0} {$row < [llength $ys]} {incr row} {
        set band [band_of [lindex $ys $row]]
        foreach layer $layers {
            set spare [expr {[$grid getCapacity $layer $column $row] - [$grid getUsage $layer $column $row]}]
            if {$spare > 0} { lset left $band [expr {[lindex $left $band] + $spare}] }
            if {$spare < 0} { lset over $band [expr {[lindex $over $band] - $spare}] }
        }
    }
    set cells [lmap spare $left excess $over { format "%6.0f / %5.0f" $spare $excess }]
    set spare [tcl::mathop::+ {*}$left]
    set excess [tcl::mathop::+ {*}$over]
    if {$excess > 0} { incr over_cuts }
    if {$spare < $fewest} { set fewest $spare; set fewest_x $x }
    puts $report [format "%8.1f  %s  %6.0f / %5.0f" [expr {double($x) / $dbu}] [join $cells "  "] $spare $excess]
}
close $report
puts [format "CUTS: %d cuts with overflow; fewest tracks left, %.0f, at x = %.1f um" $over_cuts $fewest [expr {double($fewest_x) / $dbu}]]
