source [file join [file dirname [info script]] load.tcl]
read_stage 6_detail_place
read_timing

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# PORT BUFFERS
# Every port that is not a clock meets a buffer of its own: an input drives one buffer alone, and
# an output is driven by a buffer that drives nothing else.
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]] && [llength [$net getBTerms]] == 1} continue
    insert_buffer -net [$net getName] -buffer_cell $settings(port_buffer) -buffer_name port_buffer -net_name port_net
    incr port_buffers
}
puts "CLOCK TREE: $port_buffers ports given a buffer"

# Setup repair would take port buffers out again where a port feeds a single gate, so they are
# kept from later repairs. Repair can still size or buffer the nets behind them.
set port_cells {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { lappend port_cells [$inst getName] }
    }
}

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well before the registers
# that they exchange data with. Their clock pins leave the clock net while the tree is built and
# join the register tree after it.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq "NULL" || $pin eq "" || ![sta::is_clock $pin]} continue
        lappend macro_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}
puts "CLOCK TREE: [expr {[llength $macro_clocks] / 2}] macro clock pins off the tree while it is built"

# TREE
stage_hook clock_tree
clock_tree_synthesis -max_skew $settings(max_skew)

# A level's own steps between the tree and the macros, such as feeding hardened blocks ahead of
# the registers by their insertion delay.
if {[file exists $flow/$level/clock_tree.tcl]} { source $flow/$level/clock_tree.tcl }

# MACROS ON THE REGISTER TREE
# The macros' clock pins lie in their halos, far from any register. Each macro gets a buffer of
# its own beside its clock pin, fed from a net of the tree that reaches registers straight from
# the root (through no clock gate and an even number of inverters). Of the nets whose arrival and
# distance promise an arrival at the macro nearest the registers' mean, the few best are tried
# in turn, and the one that the timer finds nearest is kept.
proc register_tree_nets {root} {
    set found {}
    set nets [list $root 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inverted]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet] [expr {$inverted ^ [regexp {INV} $master]}]
                    }
                }
            }
        }
        foreach iterm [$net getITerms] {
            if {!$inverted && [$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc late_arrival {iterm} {
    get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

set ::clock_tree_built 1
estimate_parasitics -placement
# Each clock's registers have their own mean, which the macros on that clock's tree aim at.
set targets {}
foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    dict set targets $port [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "CLOCK TREE: registers' mean late arrival %.1f on %s" [dict get $targets $port] [get_name $clock]]
}

foreach {iterm root} $macro_clocks {
    lassign [pin_center $iterm] x y
    set name [[$iterm getInst] getName]
    # A two-clock macro gets a buffer for each clock pin.
    set clock_pins 0
    foreach {other other_root} $macro_clocks { if {[$other getInst] eq [$iterm getInst]} { incr clock_pins } }
    set label $name
    if {$clock_pins > 1} { append label _[[$iterm getMTerm] getName] }
    regsub -all {[^A-Za-z0-9_]+} $label _ label
    set target [dict get $targets [[lindex [$root getBTerms] 0] getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $settings(macro_clock_buffer)] clkbuf_macro_$label]
    set net [odb::dbNet_create $block clknet_macro_$label]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    set side [expr {[[$iterm getInst] getOrient] in {MY R180} ? 1 : -1}]
    $buffer setLocation [expr {$x + $side * int(2 * $settings(pin_halo) * $dbu / 3)}] $y
    $buffer setPlacementStatus PLACED

    set ranked {}
    foreach driver [register_tree_nets $root] {
        lassign [pin_center $driver] driver_x driver_y
        set distance [expr {double(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
        set guess [expr {[late_arrival $driver] + $settings(macro_clock_delay) + $settings(macro_clock_delay_per_um) * $distance}]
        lappend ranked [list [expr {abs($guess - $target)}] $driver]
    }
    set best ""
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$settings(macro_clock_tries) - 1}]] {
        set feed [[lindex $entry 1] getNet]
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $feed
        estimate_parasitics -placement
        set error [expr {abs([late_arrival $iterm] - $target)}]
        if {$best eq "" || $error < $best_error} {
            set best $feed
            set best_error $error
        }
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    puts [format "CLOCK TREE: %s from %s, %.1f ps from the registers' mean" $name [$best getName] $best_error]
}
global_connect
detailed_placement

# TEST CONTROLS
# scan_en and the clock gates' test enable are constant in the functional mode, where repair would
# neither size their buffers for slew nor keep them, while sign-off still holds every SE pin to the
# slew limit. Their buffers and inverters are replaced by trees of their own, built by location,
# whose cells and inner nets are kept from later repairs. The shift mode times both controls, so
# the nets into the sinks stay free for hold repair to pad. The trees are built once the clock
# tree has moved the clock gates.
proc control_sinks {root} {
    set sinks {0 {} 1 {}}
    set old {}
    set nets [list $root 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inverted]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                lappend old $inst
                lappend nets [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {INV} $master]}]
            } else {
                dict lappend sinks $inverted $iterm
            }
        }
    }
    list $sinks $old
}

proc group_center {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [pin_center $iterm] pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Halves a group across its longer side until each part has at most size pins within span um.
proc split_group {iterms size span} {
    if {[llength $iterms] == 1} { return [list $iterms] }
    set points [lmap iterm $iterms { concat [pin_center $iterm] [list $iterm] }]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    if {[llength $iterms] <= $size && $width + $height <= $span * $dbu} { return [list $iterms] }
    set index [expr {$width > $height ? 0 : 1}]
    set sorted [lmap point [lsort -integer -index $index $points] { lindex $point 2 }]
    set half [expr {[llength $sorted] / 2}]
    concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $size $span] [split_group [lrange $sorted $half end] $size $span]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [list $iterm] } }
    foreach bterm [$net getBTerms] { return [list [lindex [$bterm getBPins] 0]] }
}

proc new_control_buffer {cell name index x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_$index]
    set output [odb::dbNet_create $block ${name}_net_$index]
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# REGIONS BETWEEN PARTITIONS
# A grid over the die tells where rows stand. A cell without rows over a partition or a strip can be
# crossed on the top signal layer, and one under an obstruction of that layer (the notch) cannot.
# The rows that a partition cuts apart form regions, and each region gets a tree of its own.
proc control_grid {} {
    global control_grid settings
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set step [expr {round($settings(control_grid) * $dbu)}]
    set die [$block getDieArea]
    set columns [expr {[$die xMax] / $step}]
    set lines [expr {[$die yMax] / $step}]
    array set control_grid [list step $step columns $columns lines $lines]

    set row_spans [dict create]
    set row_height 0
    set row_base [$die yMax]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
        set row_height [expr {max($row_height, [$box yMax] - [$box yMin])}]
        set row_base [expr {min($row_base, [$box yMin])}]
    }
    set top_layer [lindex [split $settings(signal_layers) -] end]
    set walls {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq $top_layer} { lappend walls [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    for {set line 0} {$line < $lines} {incr line} {
        set y [expr {$line * $step + $step / 2}]
        set row_bottom [expr {$row_base + ($y - $row_base) / $row_height * $row_height}]
        set spans {}
        if {$y >= $row_base && [dict exists $row_spans $row_bottom]} { set spans [dict get $row_spans $row_bottom] }
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {$column * $step + $step / 2}]
            set state 1
            foreach span $spans { if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set state 2 } }
            foreach box $macros {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set state 1 }
            }
            foreach box $walls {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set state 0 }
            }
            set control_grid(state,[expr {$line * $columns + $column}]) $state
        }
    }

    # Regions: cells with rows joined through their four neighbours.
    set region 0
    for {set cell 0} {$cell < $columns * $lines} {incr cell} {
        if {$control_grid(state,$cell) != 2 || [info exists control_grid(region,$cell)]} continue
        incr region
        set control_grid(region,$cell) $region
        set queue [list $cell]
        while {[llength $queue]} {
            set queue [lassign $queue here]
            foreach next [control_neighbours $here] {
                if {$control_grid(state,$next) == 2 && ![info exists control_grid(region,$next)]} {
                    set control_grid(region,$next) $region
                    lappend queue $next
                }
            }
        }
    }
    set control_grid(regions) $region
}

proc control_neighbours {cell} {
    global control_grid
    set columns $control_grid(columns)
    set column [expr {$cell % $columns}]
    set found {}
    if {$column > 0} { lappend found [expr {$cell - 1}] }
    if {$column < $columns - 1} { lappend found [expr {$cell + 1}] }
    if {$cell >= $columns} { lappend found [expr {$cell - $columns}] }
    if {$cell + $columns < $columns * $control_grid(lines)} { lappend found [expr {$cell + $columns}] }
    return $found
}

proc control_cell {x y} {
    global control_grid
    set column [expr {min($control_grid(columns) - 1, max(0, int($x) / $control_grid(step)))}]
    set line [expr {min($control_grid(lines) - 1, max(0, int($y) / $control_grid(step)))}]
    expr {$line * $control_grid(columns) + $column}
}

proc control_point {cell} {
    global control_grid
    set step $control_grid(step)
    list [expr {($cell % $control_grid(columns)) * $step + $step / 2}] [expr {($cell / $control_grid(columns)) * $step + $step / 2}]
}

# Nearest cell with rows, of the given region if one is named.
proc control_free_cell {x y {region ""}} {
    global control_grid
    set start [control_cell $x $y]
    set seen($start) 1
    set queue [list $start]
    while {[llength $queue]} {
        set queue [lassign $queue here]
        if {[info exists control_grid(region,$here)] && ($region eq "" || $control_grid(region,$here) == $region)} { return $here }
        foreach next [control_neighbours $here] {
            if {![info exists seen($next)]} {
                set seen($next) 1
                lappend queue $next
            }
        }
    }
    return $start
}

proc control_region {iterm} {
    global control_grid
    set cell [control_free_cell {*}[pin_center $iterm]]
    return $control_grid(region,$cell)
}

# Cheapest path between two points, a cell without rows counting three times one with rows.
proc control_path {from to} {
    global control_grid
    set distance($from) 0
    set buckets [dict create 0 [list $from]]
    set level 0
    while {![info exists done($to)]} {
        if {![dict exists $buckets $level]} {
            if {[dict size $buckets] == 0} { error "no path between grid cells $from and $to" }
            incr level
            continue
        }
        set queue [dict get $buckets $level]
        dict unset buckets $level
        foreach here $queue {
            if {[info exists done($here)] || $distance($here) != $level} continue
            set done($here) 1
            foreach next [control_neighbours $here] {
                set state $control_grid(state,$next)
                if {$state == 0} continue
                set cost [expr {$level + ($state == 2 ? 1 : 3)}]
                if {![info exists distance($next)] || $cost < $distance($next)} {
                    set distance($next) $cost
                    set previous($next) $here
                    dict lappend buckets $cost $next
                }
            }
        }
        incr level
    }
    set path [list $to]
    while {[lindex $path 0] != $from} { set path [linsert $path 0 $previous([lindex $path 0])] }
    return $path
}

# Repeater points along the path between two points: each as far along as the repeater span allows
# on a cell with rows. Where no such cell lies within reach, the wire crosses to the first cell with
# rows beyond, and the cell before it drives a long span. Returns {x y long} for the driver's end and
# for each repeater.
proc control_repeaters {x0 y0 x1 y1} {
    global control_grid settings
    set path [control_path [control_cell $x0 $y0] [control_cell $x1 $y1]]
    set reach [expr {int($settings(control_repeater_span) * [[ord::get_db_tech] getDbUnitsPerMicron] / $control_grid(step))}]
    set last [expr {[llength $path] - 1}]
    set points {}
    set here 0
    set position [list $x0 $y0]
    while {$here < $last} {
        set next ""
        for {set k [expr {$here + 1}]} {$k <= min($last, $here + $reach)} {incr k} {
            if {$k == $last || $control_grid(state,[lindex $path $k]) == 2} { set next $k }
        }
        set long 0
        if {$next eq ""} {
            for {set next [expr {$here + 1}]} {$next < $last && $control_grid(state,[lindex $path $next]) != 2} {incr next} {}
            set long 1
        }
        lappend points [concat $position $long]
        set position [control_point [lindex $path $next]]
        set here $next
    }
    return $points
}

# Levels of buffers over the sinks, each of a fanout of at most control_fanout, up to a single pin.
# The nets made are appended to made. Buffers stand at the centre of their group, or, where regions
# are told apart, on the nearest cell with rows of the group's region.
proc control_levels {sinks name made_name {region ""}} {
    upvar $made_name made
    set block [ord::get_db_block]
    set level 0
    while {[llength $sinks] > 1} {
        set drivers {}
        set span [expr {$level == 0 ? $::settings(control_span) : 1e9}]
        set fanout [expr {$level == 0 ? $::settings(control_fanout) : $::settings(control_upper_fanout)}]
        foreach group [split_group $sinks $fanout $span] {
            set cell [lindex $::settings(control_buffers) [expr {min($level, [llength $::settings(control_buffers)] - 1)}]]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_[llength $made]]
            set output [odb::dbNet_create $block ${name}_net_[llength $made]]
            [$buffer findITerm Y] connect $output
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $output
            }
            lassign [group_center $group] x y
            if {$region ne ""} { lassign [control_point [control_free_cell $x $y $region]] x y }
            $buffer setLocation [expr {int($x)}] [expr {int($y)}]
            $buffer setPlacementStatus PLACED
            lappend drivers [$buffer findITerm A]
            lappend made $output
        }
        set sinks $drivers
        incr level
    }
    return [lindex $sinks 0]
}

# Drives the sinks from net through the levels of each region, up to a single buffer per region that
# the net's own driver sees. Returns the new nets, the one by the net's driver last but one.
proc build_control_tree {net sinks name} {
    global settings control_grid
    set block [ord::get_db_block]
    set made {}
    set regions [dict create]
    foreach iterm $sinks {
        dict lappend regions [expr {[info exists control_grid(regions)] ? [control_region $iterm] : ""}] $iterm
    }
    lassign [group_center [net_driver $net]] driver_x driver_y

    # One region: a last buffer by the net's driver takes the long wire to the top of the tree.
    if {[dict size $regions] == 1} {
        set top [control_levels $sinks $name made]
        if {[llength $made]} {
            set buffer [new_control_buffer [lindex $settings(control_buffers) end] $name [llength $made] $driver_x $driver_y]
            set output [[$buffer findITerm Y] getNet]
            $top disconnect
            $top connect $output
            set top [$buffer findITerm A]
            lappend made $output
        }
        $top disconnect
        $top connect $net
        lappend made $net
        return $made
    }

    # Several regions: each region's top is reached from the driver over repeaters, and a repeater
    # that drives a wire over a partition is the largest buffer, with a spacing rule on that wire.
    # A level may place such a span itself (control_span_hook, given the span's driver): it returns
    # the net of any receiver that it puts at the far end.
    set spans {}
    set roots {}
    foreach region [dict keys $regions] {
        set top [control_levels [dict get $regions $region] $name made $region]
        lassign [pin_center $top] top_x top_y
        set load $top
        foreach point [lreverse [control_repeaters $driver_x $driver_y $top_x $top_y]] {
            lassign $point x y long
            set cell [expr {$long ? $settings(control_span_buffer) : [lindex $settings(control_buffers) end]}]
            set buffer [new_control_buffer $cell $name [llength $made] $x $y]
            set output [[$buffer findITerm Y] getNet]
            $load disconnect
            $load connect $output
            if {$long && [llength [info procs ::control_span_hook]]} { lappend made {*}[::control_span_hook $buffer] }
            set load [$buffer findITerm A]
            lappend made $output
            if {$long} { lappend spans $output }
        }
        lappend roots $load
    }
    set root_net [lindex $made end]
    foreach load $roots {
        $load disconnect
        $load connect $net
    }
    if {[llength $spans] && [$block findNonDefaultRule control_span] eq "NULL"} {
        create_ndr -name control_span -spacing $settings(control_span_spacing)
    }
    foreach span $spans { assign_ndr -ndr control_span -net [$span getName] }
    puts "CLOCK TREE: $name over [dict size $regions] regions, [llength $spans] spans over partitions"
    lappend made $root_net $net
    return $made
}

# Regions are told apart only at a level that holds hardened partitions.
set partition_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : {}}]} { incr partition_count }
}
if {$partition_count} {
    control_grid
    puts "CLOCK TREE: $control_grid(regions) regions with rows between the partitions"
}

# The trees start behind the port buffer of scan_en and at the output of the test enable's OR.
set kept {}
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [$scan_enable getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set scan_enable [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}
set roots [list scan_enable $scan_enable]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SE] getNet]
        while 1 {
            set driver ""
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
            if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} break
            set net [[$driver findITerm A] getNet]
        }
        lappend roots test_enable $net
        break
    }
}
foreach {name root} $roots {
    lassign [control_sinks $root] sinks old
    foreach inst $old {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq "" || [$iterm getSigType] in {POWER GROUND}} continue
            $iterm disconnect
            if {[$iterm isOutputSignal]} { odb::dbNet_destroy $net }
        }
        odb::dbInst_destroy $inst
    }
    set tree [build_control_tree $root [dict get $sinks 0] ${name}_buffer]
    set kept [concat $kept $tree]
    if {[llength [dict get $sinks 1]]} {
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $settings(control_inverter)] ${name}_inverter]
        set inverted [odb::dbNet_create $block ${name}_inverted]
        [$inverter findITerm A] connect [lindex $tree [expr {[llength $tree] > 1 ? "end-1" : "end"}]]
        [$inverter findITerm Y] connect $inverted
        lassign [group_center [net_driver [[$inverter findITerm A] getNet]]] x y
        $inverter setLocation [expr {int($x)}] [expr {int($y)}]
        $inverter setPlacementStatus PLACED
        set kept [concat $kept [build_control_tree $inverted [dict get $sinks 1] ${name}_inverted_buffer]]
    }
    puts "CLOCK TREE: $name to [llength [dict get $sinks 0]] pins and [llength [dict get $sinks 1]] inverted, [llength $old] old cells replaced"
}
global_connect
detailed_placement
set kept_cells {}
foreach net $kept {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend kept_cells [[$iterm getInst] getName] }
    }
}
set tree_cells [dict create]
foreach name $kept_cells { dict set tree_cells $name 1 }
set inner {}
foreach net $kept {
    set sinks [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && ![dict exists $tree_cells [[$iterm getInst] getName]] ? $iterm : [continue]}
    }]
    if {![llength $sinks]} { lappend inner [$net getName] }
}
if {[llength $inner]} { set_dont_touch [get_nets $inner] }
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_cells $port_cells]
puts "CLOCK TREE: [llength $inner] inner nets of the test control trees kept, [expr {[llength $kept] - [llength $inner]}] nets into sinks left free"

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival, so the SDC is read again now that
# the tree is built.
read_sdc $::env(SDC_FILE)
read_shift_mode
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $settings(setup_margin)
repair_timing -hold -hold_margin $settings(hold_margin)
detailed_placement
optimize_mirroring
check_placement -verbose

report_clock_skew
write_stage 7_clock_tree
report_stage 7_clock_tree
