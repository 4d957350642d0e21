# PARTITION CLOCK PINS
# A partition's registers see the clock its own insertion delay after its clock pin, as its view
# step measured at each corner. Its pin is therefore taken off the macro list and fed that much
# ahead of the top's registers, at the slow and the fast corner. The feed starts at a net of the
# register tree that reaches the pin early enough, runs through repeaters along the channels to a
# driver beside the pin, and delay buffers ahead of that driver make up what remains. A late tap
# keeps most of the path common to both sides.
proc partition_insertion {master {corner slow}} {
    foreach lef $::env(BLOCK_LEFS) {
        if {[file rootname [file tail $lef]] ne $master} continue
        set path [file join [file dirname $lef] ${master}_$corner.insertion]
        set channel [open $path]
        set value [string trim [read $channel]]
        close $channel
        if {![string is double -strict $value]} { error "no insertion delay in $path" }
        return $value
    }
    error "no view of $master among BLOCK_LEFS"
}

# Arrival of the clock's rising edge at a pin at the slow corner, midway between early and late as
# the insertion delays are, which an inverted net carries as a fall.
proc edge_arrival {iterm {inverted 0} {scene slow}} {
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
        error "no arrival of clk at $pin"
    }
    if {$inverted} { return [expr {($fall_early + $fall_late) / 2}] }
    expr {($rise_early + $rise_late) / 2}
}

# Driving pins of the register tree's nets, through buffers and inverters from the root, each with
# its polarity. Partition feeds already built are left out.
proc tree_drivers {root} {
    set found {}
    set nets [list $root 0]
    while {[llength $nets]} {
        set nets [lassign $nets net inverted]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match clk*_partition_* [$inst getName]]} continue
            if {[$iterm isOutputSignal]} {
                lappend found $iterm $inverted
                continue
            }
            if {![regexp {^(BUF|INV|CKINV)} $master]} continue
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend nets [$output getNet] [expr {$inverted ^ [regexp {INV} $master]}]
            }
        }
    }
    return $found
}

proc inside_partition {x y} {
    foreach box $::partition_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
}

# Repeater points on an L-shaped path between two points, at most a span apart where the path runs
# outside the partitions. Over a partition no cell can stand, so the wire crosses it in one span.
# Of the two turns, the one with the shorter longest span is taken.
proc channel_path {from_x from_y to_x to_y span} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set step [expr {$dbu / 2}]
    set span [expr {$span * $dbu}]
    set best ""
    foreach corner [list [list $to_x $from_y] [list $from_x $to_y]] {
        lassign $corner corner_x corner_y
        set path {}
        foreach {x0 y0 x1 y1} [list $from_x $from_y $corner_x $corner_y $corner_x $corner_y $to_x $to_y] {
            set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            for {set along 0} {$along < $length} {incr along $step} {
                set x [expr {$x0 + ($x1 > $x0 ? $along : ($x1 < $x0 ? -$along : 0))}]
                set y [expr {$y0 + ($y1 > $y0 ? $along : ($y1 < $y0 ? -$along : 0))}]
                lappend path [list $x $y [inside_partition $x $y]]
            }
        }
        lappend path [list $to_x $to_y 0]

        # Greedy: each repeater as far along as the span allows, on a free point.
        set points {}
        set last 0
        set longest 0
        set count [llength $path]
        while {$last < $count - 1} {
            set next ""
            for {set k [expr {$last + 1}]} {$k < $count && ($k - $last) * $step <= $span} {incr k} {
                if {![lindex $path $k 2]} { set next $k }
            }
            if {$next eq ""} {
                for {set k [expr {$last + 1}]} {$k < $count && [lindex $path $k 2]} {incr k} {}
                set next $k
            }
            set longest [expr {max($longest, ($next - $last) * $step)}]
            if {$next < $count - 1} { lappend points [lrange [lindex $path $next] 0 1] }
            set last $next
        }
        if {$best eq "" || $longest < $best_longest} {
            set best $points
            set best_longest $longest
        }
    }
    return $best
}

proc new_clock_cell {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc remove_clock_cells {insts} {
    foreach inst $insts {
        set net [[$inst findITerm Y] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} { $iterm disconnect }
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

# LONG CLOCK SPANS
# The tree builder sizes its cells for wires on M5, but a span past C0 or over the bank runs on M7
# for 150 to 350 um and came out with cells as small as INVx1 (240 ps in one stage). Every tree cell
# that drives such a span is given the largest cell of its kind.
set resized 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV)} $master] || ![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [pin_center $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span < $settings(long_clock_span) * $dbu} continue
    set strong [expr {[string match BUF* $master] ? $settings(long_span_buffer) : $settings(long_span_inverter)}]
    if {$master ne $strong} {
        $inst swapMaster [[ord::get_db] findMaster $strong]
        incr resized
    }
}
puts "CLOCK TREE: $resized tree cells on spans over $settings(long_clock_span) um made the largest of their kind"

# C0'S SPANS
# Where C0 lies, its free M7 tracks and the rows at its edges, which the spans of clocks, enable
# trees and signals share below.
set span_bottom [expr {round($tile(cluster0,y) * $dbu)}]
set span_top [expr {round(($tile(cluster0,y) + $tile(cluster_height)) * $dbu)}]
set span_middle [expr {($span_bottom + $span_top) / 2}]
set span_right [expr {round($tile(notch_x) * $dbu)}]

# Free M7 tracks over C0, which neither the comb nor a strap covers. Spread over C0's width without
# regard to them, some spans stood under straps, and global route sent them sideways over C0.
set span_layer [[ord::get_db_tech] findLayer M7]
set taken {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $span_layer || [$box yMin] > $span_bottom || [$box yMax] < $span_top} continue
    lappend taken [list [$box xMin] [$box xMax]]
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $span_layer} continue
            if {[$wire yMax] <= $span_bottom || [$wire yMin] >= $span_top} continue
            lappend taken [list [$wire xMin] [$wire xMax]]
        }
    }
}
set tracks {}
foreach x [[$block findTrackGrid $span_layer] getGridX] {
    if {$x <= 0 || $x >= $span_right} continue
    set free 1
    foreach box $taken { if {$x >= [lindex $box 0] && $x <= [lindex $box 1]} { set free 0; break } }
    if {$free} { lappend tracks $x }
}

# Rows beside each edge of C0, nearest first, with the fixed cells in them. A buffer stands with its
# span's pin under the span's track, in the nearest row that has room there, or else as little aside
# as can be, and is made FIRM, so that legalization moves the other cells instead. Where the two pins
# of a span stood apart, global route turned some spans sideways over C0.
set reach [expr {round($settings(span_row_reach) * $dbu)}]
set north_rows {}
set south_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= 0 || [$box xMin] >= $span_right} continue
    if {[$box yMin] >= $span_top && [$box yMax] <= $span_top + $reach} { lappend north_rows [list $row [$box yMin]] }
    if {[$box yMax] <= $span_bottom && [$box yMin] >= $span_bottom - $reach} { lappend south_rows [list $row [$box yMin]] }
}
set span_rows(1) [lmap entry [lsort -integer -index 1 $north_rows] { lindex $entry 0 }]
set span_rows(0) [lmap entry [lsort -integer -decreasing -index 1 $south_rows] { lindex $entry 0 }]
set row_cells [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach side {0 1} {
        foreach row $span_rows($side) {
            set row_box [$row getBBox]
            if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
                dict lappend row_cells [$row getName] [list [$box xMin] [$box xMax]]
            }
        }
    }
}

proc place_span_buffer {inst pin track side} {
    global span_rows row_cells settings
    set master [$inst getMaster]
    set pin_box [[$master findMTerm $pin] getBBox]
    set offset [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set width [$master getWidth]
    for {set step 0} {$step <= 2 * $settings(span_shift_sites)} {incr step} {
        foreach row $span_rows($side) {
            set row_box [$row getBBox]
            set spacing [$row getSpacing]
            set origin [$row_box xMin]
            set wanted [expr {$origin + round(double($track - $offset - $origin) / $spacing) * $spacing}]
            set x [expr {$wanted + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $spacing}]
            if {$x < $origin || $x + $width > [$row_box xMax]} continue
            set free 1
            foreach cell [expr {[dict exists $row_cells [$row getName]] ? [dict get $row_cells [$row getName]] : {}}] {
                if {$x < [lindex $cell 1] && $x + $width > [lindex $cell 0]} { set free 0; break }
            }
            if {!$free} continue
            $inst setOrient [$row getOrient]
            $inst setLocation $x [$row_box yMin]
            $inst setPlacementStatus FIRM
            dict lappend row_cells [$row getName] [list $x [expr {$x + $width}]]
            return
        }
    }
    error "SPANS: no room for [$inst getName] within reach of C0"
}


# KEPT TRACKS
# The clock nets that the tree builder runs across C0, and the scan and test enable trees, which are
# built after this step, each cross C0 on one wire between two cells. Left to the router, the test
# enable's span lay between two signal spans on the free tracks beside it, and sign-off read 336 ps
# of slew at its receiver against the 320 ps limit (r97i): each neighbour put 7.8 fF of coupling at
# the far end, where the scan enable's span, with one neighbour, read 280 ps. A clock span that
# stood at C0's right edge went round a loop through the strip beside C0 (340 ps in r98e). A few
# free tracks are kept for these wires, each with the free tracks on both sides blocked, so that
# their nearest neighbours stand beyond the extraction rules' coupling tables, and both cells of
# each such wire stand in the global router's column of its track at C0's edges. Clock spans take
# theirs here, before any clock arrival is measured; control_span_hook places the enable trees' spans.
set kept_tracks {}
set kept_blocked {}
foreach share $settings(span_kept_shares) {
    set k [expr {int($share * [llength $tracks])}]
    lappend kept_tracks [lindex $tracks $k]
    lappend kept_blocked [lindex $tracks [expr {$k - 1}]] [lindex $tracks [expr {$k + 1}]]
}
set span_width [$span_layer getWidth]
foreach x $kept_blocked {
    odb::dbObstruction_create $block $span_layer [expr {$x - $span_width / 2}] $span_bottom [expr {$x + $span_width / 2}] $span_top
}
set tracks [lmap x $tracks { expr {$x in $kept_tracks || $x in $kept_blocked ? [continue] : $x} }]

# The kept track nearest x, taken from the list, with the middle of its global router's column.
proc take_kept_track {x what} {
    global kept_tracks settings
    if {![llength $kept_tracks]} { error "SPANS: no kept track left for $what" }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set track [lindex [lsort -integer -index 1 [lmap kept $kept_tracks { list $kept [expr {abs($kept - $x)}] }]] 0 0]
    set kept_tracks [lsearch -all -inline -not -exact $kept_tracks $track]
    set gcell [expr {round($settings(span_gcell) * $dbu)}]
    list $track [expr {round((floor(double($track) / $gcell) + 0.5) * $gcell)}]
}

# Clock nets across C0: one driver on one side and one receiver on the other.
set kept_clock 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set near {}
    set far {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lassign [pin_center $driver] driver_x driver_y
    set driver_side [expr {$driver_y > $span_middle}]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set across [lmap iterm $loads { expr {([lindex [pin_center $iterm] 1] > $span_middle) != $driver_side ? $iterm : [continue]} }]
    if {![llength $across]} continue
    if {[llength $loads] != 1} {
        puts "SPANS: clock net [$net getName] crosses C0 with [llength $loads] loads; left to the router"
        continue
    }
    lassign [take_kept_track $driver_x [$net getName]] track column_x
    place_span_buffer [$driver getInst] [[$driver getMTerm] getName] $column_x $driver_side
    place_span_buffer [[lindex $loads 0] getInst] [[[lindex $loads 0] getMTerm] getName] $column_x [expr {!$driver_side}]
    puts [format "SPANS: clock net %s across C0 on the kept track at %.3f um" [$net getName] [expr {double($track) / $dbu}]]
    incr kept_clock
}

proc control_span_hook {driver} {
    global span_bottom span_top span_right settings
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set output [[$driver findITerm Y] getNet]
    lassign [pin_center [$driver findITerm Y]] x y
    set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set far_y [lindex [pin_center [lindex $loads 0]] 1]
    # Only a span across C0 is placed here.
    if {$x > $span_right || !(($y < $span_bottom && $far_y > $span_top) || ($y > $span_top && $far_y < $span_bottom))} {
        return {}
    }
    lassign [take_kept_track $x [$driver getName]] track column_x
    set side [expr {$y > $span_top}]
    set receiver [odb::dbInst_create $block [[ord::get_db] findMaster $settings(span_receiver)] [$driver getName]_receiver]
    set received [odb::dbNet_create $block [$output getName]_received]
    foreach load $loads {
        $load disconnect
        $load connect $received
    }
    [$receiver findITerm Y] connect $received
    [$receiver findITerm A] connect $output
    place_span_buffer $driver Y $column_x $side
    place_span_buffer $receiver A $column_x [expr {!$side}]
    puts [format "SPANS: %s across C0 on the kept track at %.3f um" [$driver getName] [expr {double($track) / $dbu}]]
    return [list $received]
}


# A partition on placed views is timed under an ideal clock, so it stays with the SRAMs on the
# register tree until its routed views come.
set partition_masters {lane_cluster message_bank}
set partition_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $partition_masters} continue
    set box [$inst getBBox]
    lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set partition_clocks {}
set sram_clocks {}
foreach {iterm root} $macro_clocks {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in $partition_masters && [partition_insertion [$master getName]] > 0} {
        lappend partition_clocks $iterm
    } else {
        lappend sram_clocks $iterm $root
    }
}
set macro_clocks $sram_clocks

set ::clock_tree_built 1
estimate_parasitics -placement

# The top's registers that face the partitions, by their clock pins: those that launch into a
# partition's inputs or capture its outputs. The partitions' registers line up with their mean,
# which stood 32 ps after the mean of all the top's registers at SS in flat timing (r98w).
proc facing_clock_pins {names} {
    set inputs {}
    set outputs {}
    foreach name $names {
        set inputs [concat $inputs [get_pins -quiet -filter "direction == input" $name/*]]
        set outputs [concat $outputs [get_pins -quiet -filter "direction == output" $name/*]]
    }
    set found [dict create]
    foreach pin [concat [get_fanin -flat -startpoints_only -to $inputs] [get_fanout -flat -endpoints_only -from $outputs]] {
        if {![regexp {/(CLK|D)$} [get_full_name $pin]]} continue
        set cell [get_cells -of_objects $pin]
        if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
        foreach clock [get_pins -of_objects $cell -filter "is_clock == 1"] { dict set found [get_full_name $clock] $clock }
    }
    dict values $found
}
proc pins_mean {pins scene} {
    set total 0.0
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} { error "no arrival of clk at [get_full_name $pin]" }
        set total [expr {$total + ($early + $late) / 2}]
    }
    expr {$total / [llength $pins]}
}
set facing [facing_clock_pins [lmap iterm $partition_clocks { [$iterm getInst] getName }]]
set facing_arrival(slow) [pins_mean $facing slow]
set facing_arrival(fast) [pins_mean $facing fast]
puts [format "CLOCK TREE: %d registers face the partitions, their mean arrival %.1f ps at the slow corner and %.1f at the fast (all registers' %.1f and %.1f)" \
    [llength $facing] $facing_arrival(slow) $facing_arrival(fast) [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]

# The larger of a pin's errors against its targets at the two corners. A partition's insertion
# delay and the top's tree scale differently between the corners (the cluster's 1.73 times from
# fast to slow, the top's registers' mean 1.62), so a feed balanced at the slow corner alone came
# 40 to 120 ps apart from the top at one corner or the other (run record r101).
proc feed_error {iterm} {
    expr {max(abs([edge_arrival $iterm 0 slow] - $::feed_target(slow)), abs([edge_arrival $iterm 0 fast] - $::feed_target(fast)))}
}

# Delay buffers in front of the feed driver, one at a time, while each lowers the error.
proc add_feed_delays {feed iterm name x y} {
    set delays {}
    set error [feed_error $iterm]
    while 1 {
        set input [[$feed findITerm A] getNet]
        set delay [new_clock_cell $::settings(partition_delay_buffer) clkdly_partition_${name}_[llength $delays] $x $y]
        [$feed findITerm A] disconnect
        [$delay findITerm A] connect $input
        [$feed findITerm A] connect [[$delay findITerm Y] getNet]
        estimate_parasitics -placement
        set trial [feed_error $iterm]
        if {$trial < $error} {
            lappend delays $delay
            set error $trial
            continue
        }
        [$feed findITerm A] disconnect
        remove_clock_cells [list $delay]
        [$feed findITerm A] connect $input
        estimate_parasitics -placement
        return $delays
    }
}

proc build_feed {iterm driver inverted name feed_x feed_y delay_y} {
    lassign [pin_center $driver] driver_x driver_y
    set repeaters {}
    set input [$driver getNet]
    foreach point [channel_path $driver_x $driver_y $feed_x $feed_y $::settings(partition_repeater_span)] {
        set repeater [new_clock_cell $::settings(partition_clock_buffer) clkrep_partition_${name}_[llength $repeaters] {*}$point]
        [$repeater findITerm A] connect $input
        set input [[$repeater findITerm Y] getNet]
        lappend repeaters $repeater
    }
    set master [expr {$inverted ? $::settings(partition_clock_inverter) : $::settings(partition_clock_buffer)}]
    set feed [new_clock_cell $master clkbuf_partition_$name $feed_x $feed_y]
    [$feed findITerm A] connect $input
    $iterm disconnect
    $iterm connect [[$feed findITerm Y] getNet]
    estimate_parasitics -placement
    set delays [add_feed_delays $feed $iterm $name $feed_x $delay_y]
    list [concat $repeaters [list $feed] $delays] [llength $repeaters] [llength $delays]
}

set clock_root [[$block findBTerm clk] getNet]
foreach iterm $partition_clocks {
    set inst [$iterm getInst]
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    set feed_target(slow) [expr {$facing_arrival(slow) - [partition_insertion $master_name slow] + $settings(partition_clock_lag)}]
    set feed_target(fast) [expr {$facing_arrival(fast) - [partition_insertion $master_name fast]}]
    lassign [pin_center $iterm] pin_x pin_y
    set box [$inst getBBox]
    set side [expr {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin]) ? 1 : -1}]
    set feed_x $pin_x
    set feed_y [expr {int($pin_y + $side * $settings(partition_clock_offset) * $dbu)}]
    set delay_y [expr {int($feed_y + $side * $settings(partition_clock_offset) * $dbu)}]

    # Tap candidates: early enough by estimate to leave room for the reserve of delay buffers, which
    # the ECO stage takes out again where the routed pin comes late, the latest first.
    set reserve_target [expr {$feed_target(slow) - $settings(partition_delay_reserve)}]
    set ranked {}
    foreach {driver inverted} [tree_drivers $clock_root] {
        lassign [pin_center $driver] driver_x driver_y
        set distance [expr {double(abs($driver_x - $feed_x) + abs($driver_y - $feed_y)) / $dbu}]
        if {$distance > $settings(partition_tap_radius)} continue
        set guess [expr {[edge_arrival $driver $inverted] + $settings(macro_clock_delay) + $settings(macro_clock_delay_per_um) * $distance}]
        if {$guess <= $reserve_target} { lappend ranked [list [expr {$reserve_target - $guess}] $driver $inverted] }
    }

    # Each of the best few is built with its delay buffers and timed; the least error stays.
    set best ""
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$settings(macro_clock_tries) - 1}]] {
        lassign $entry guess driver inverted
        lassign [build_feed $iterm $driver $inverted $name $feed_x $feed_y $delay_y] cells
        set error [feed_error $iterm]
        if {$best eq "" || $error < $best_error} {
            set best_error $error
            set best $entry
        }
        $iterm disconnect
        remove_clock_cells $cells
    }
    if {$best eq ""} { error "no register tree net near the clock pin of $name" }

    lassign $best guess driver inverted
    lassign [build_feed $iterm $driver $inverted $name $feed_x $feed_y $delay_y] cells repeaters delays
    puts [format "CLOCK TREE: %s from %s through %d repeaters and %d delay buffers, %.1f ps at its pin against %.1f at slow, %.1f against %.1f at fast" \
        $name [[$driver getNet] getName] $repeaters $delays [edge_arrival $iterm 0 slow] $feed_target(slow) \
        [edge_arrival $iterm 0 fast] $feed_target(fast)]
}

# PORT REGISTERS
# The output slice's registers stand beside the m_bits pins, where the tree reaches them up to 75 ps
# ahead of the registers' mean (run r90f), and sign-off holds port registers to 5% of the period
# around it. They are moved, with the clock gates in front of them, to a driver of their own, fed
# from one level above their leaves through delay buffers that bring them to the mean.
proc clock_sink {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [$inst findITerm CLK] }
        if {![regexp {^(BUF|INV|CKINV)} $master]} break
        set net [[$inst findITerm A] getNet]
    }
    return $iterm
}

proc net_driver_inst {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return [$iterm getInst] } }
    return ""
}

set port_sinks {}
set port_clock_pins {}
foreach inst [$block getInsts] {
    if {![string match $settings(port_register_pattern) [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || $clock_pin eq "" || [$clock_pin getNet] eq "NULL"} continue
    lappend port_clock_pins $clock_pin
    set sink [clock_sink $clock_pin]
    if {$sink ni $port_sinks} { lappend port_sinks $sink }
}

if {[llength $port_sinks]} {
    # The partitions' feeds load the tree's upper nets, which moves the registers' mean (from 977.5 to
    # 1063.4 ps in r97h's build), so it is measured again, at both corners: sign-off holds the port
    # registers to the mean at each. Most registers take their clock over a span across C0, whose
    # wire delay changes less between the corners than a cell's does, and a slice balanced at the slow
    # corner alone through RVT delay buffers came 58 ps early at the fast one (r98d). Its own cells are
    # therefore SLVT, whose delay changes less too, and its feed is chosen for the larger of the two
    # errors.
    set register_arrival [mean_clock_arrival clk slow]
    set register_arrival_fast [mean_clock_arrival clk fast]
    # The leaf that drives most of the sinks, and the nets above it of the same polarity.
    set port_count [dict create]
    foreach port_sink $port_sinks { dict incr port_count [[$port_sink getNet] getName] }
    set port_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $port_count] 0]]
    set port_ancestors {}
    set port_inverted 0
    for {set port_level 0} {$port_level < $settings(port_register_levels)} {incr port_level} {
        set port_inst [net_driver_inst $port_net]
        if {$port_inst eq "" || ![regexp {^(BUF|INV|CKINV)} [[$port_inst getMaster] getName]]} break
        set port_inverted [expr {$port_inverted ^ [regexp {INV} [[$port_inst getMaster] getName]]}]
        set port_net [[$port_inst findITerm A] getNet]
        if {!$port_inverted} { lappend port_ancestors $port_net }
    }

    proc port_arrival {{scene slow}} {
        set total 0.0
        foreach pin $::port_clock_pins { set total [expr {$total + [edge_arrival $pin 0 $scene]}] }
        expr {$total / [llength $::port_clock_pins]}
    }
    # The larger of the errors against the registers' mean at the two corners.
    proc port_error {} {
        expr {max(abs([port_arrival slow] - $::register_arrival), abs([port_arrival fast] - $::register_arrival_fast))}
    }
    set tree_arrival [port_arrival]
    set tree_error [port_error]

    set port_xs {}
    set port_ys {}
    foreach port_sink $port_sinks {
        lassign [pin_center $port_sink] sink_x sink_y
        lappend port_xs $sink_x
        lappend port_ys $sink_y
    }
    # The driver stands at the sinks' median, which a few registers far from the rest do not move.
    set port_x [lindex [lsort -integer $port_xs] [expr {[llength $port_xs] / 2}]]
    set port_y [lindex [lsort -integer $port_ys] [expr {[llength $port_ys] / 2}]]
    set port_driver [new_clock_cell $settings(port_register_clock_buffer) clkbuf_port_registers $port_x $port_y]
    set port_register_cells [list $port_driver]
    set sink_nets [lmap port_sink $port_sinks { [$port_sink getNet] getName }]

    # One leaf buffer takes at most port_register_fanout sinks within port_register_span um (half
    # perimeter), so that the clock slew at the registers stays within its limit: a single BUFx24 for
    # all 136 gave 122.65 ps at TT (run r90k), and groups cut along the strip by count alone gave one
    # leaf 11 registers that legalization had left 154 um away, below the bank, at 90.9 ps (r97i).
    # A group is halved across its longer side until it fits.
    proc port_groups {members size span} {
        set xs [lmap member $members { lindex $member 1 }]
        set ys [lmap member $members { lindex $member 2 }]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $members] <= $size && $width + $height <= $span} { return [list $members] }
        set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $members]
        set half [expr {[llength $sorted] / 2}]
        concat [port_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
            [port_groups [lrange $sorted $half end] $size $span]
    }
    set port_members_all [lmap port_sink $port_sinks { concat [list $port_sink] [pin_center $port_sink] }]
    set port_group 0
    foreach port_members [port_groups $port_members_all $settings(port_register_fanout) [expr {round($settings(port_register_span) * $dbu)}]] {
        set port_xs [lmap port_member $port_members { lindex $port_member 1 }]
        set port_ys [lmap port_member $port_members { lindex $port_member 2 }]
        set port_leaf [new_clock_cell $settings(port_register_leaf_buffer) clkbuf_port_registers_$port_group \
            [expr {int(([tcl::mathfunc::min {*}$port_xs] + [tcl::mathfunc::max {*}$port_xs]) / 2)}] \
            [expr {int(([tcl::mathfunc::min {*}$port_ys] + [tcl::mathfunc::max {*}$port_ys]) / 2)}]]
        [$port_leaf findITerm A] connect [[$port_driver findITerm Y] getNet]
        lappend port_register_cells $port_leaf
        foreach port_member $port_members {
            set port_sink [lindex $port_member 0]
            $port_sink disconnect
            $port_sink connect [[$port_leaf findITerm Y] getNet]
        }
        incr port_group
    }
    puts "CLOCK TREE: port registers' sinks in $port_group leaf groups"

    # The new cells stood at their groups' centres, which may lie over a partition, and legalization
    # took them up to 150 um away after they had been timed (the slice 149 ps earlier than measured in
    # r97h's build). They are legalized before any arrival is measured.
    detailed_placement
    set port_x [lindex [$port_driver getLocation] 0]
    set port_y [lindex [$port_driver getLocation] 1]

    # Each net above the leaf is tried as the feed, with delay buffers added ahead of the driver one at
    # a time while each lowers the error; the feed and the count with the least error are kept.
    proc port_delay_chain {count} {
        global settings port_x port_y port_driver
        set cells {}
        for {set index 0} {$index < $count} {incr index} {
            set input [[$port_driver findITerm A] getNet]
            set delay [new_clock_cell $settings(port_register_delay_buffer) clkdly_port_registers_$index $port_x $port_y]
            [$port_driver findITerm A] disconnect
            [$delay findITerm A] connect $input
            [$port_driver findITerm A] connect [[$delay findITerm Y] getNet]
            lappend cells $delay
        }
        estimate_parasitics -placement
        return $cells
    }
    proc port_unchain {cells} {
        global port_driver
        if {![llength $cells]} return
        set input [[[lindex $cells 0] findITerm A] getNet]
        [$port_driver findITerm A] disconnect
        remove_clock_cells $cells
        [$port_driver findITerm A] connect $input
    }
    set best ""
    foreach port_net $port_ancestors {
        [$port_driver findITerm A] connect $port_net
        set count 0
        set cells {}
        estimate_parasitics -placement
        set error [port_error]
        while {$count < $settings(port_register_delays)} {
            port_unchain $cells
            set cells [port_delay_chain [expr {$count + 1}]]
            set trial [port_error]
            if {$trial >= $error} break
            set error $trial
            incr count
        }
        port_unchain $cells
        set cells [port_delay_chain $count]
        puts [format "CLOCK TREE: port registers from %s through %d delay buffers: %.1f ps off at slow, %.1f at fast" \
            [$port_net getName] $count [expr {[port_arrival slow] - $register_arrival}] [expr {[port_arrival fast] - $register_arrival_fast}]]
        port_unchain $cells
        [$port_driver findITerm A] disconnect
        if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $port_net $count] }
    }
    lassign $best port_error_best feed_net port_delays
    [$port_driver findITerm A] connect $feed_net
    set port_register_cells [concat $port_register_cells [port_delay_chain $port_delays]]

    # The registers go back on the tree if their own driver brings them no nearer the mean (in one
    # build it left them 330 ps late).
    set port_result [port_arrival]
    if {$port_error_best >= $tree_error} {
        foreach port_sink $port_sinks port_name $sink_nets {
            $port_sink disconnect
            $port_sink connect [$block findNet $port_name]
        }
        remove_clock_cells $port_register_cells
        estimate_parasitics -placement
        puts [format "CLOCK TREE: %d port registers kept on the tree at %.1f ps against %.1f (their own driver gave %.1f)" \
            [llength $port_clock_pins] [port_arrival] $register_arrival $port_result]
    } else {
        # Tree cells left without a load go, up the tree.
        set port_old_nets [lsort -unique $sink_nets]
        while {[llength $port_old_nets]} {
            set port_old_nets [lassign $port_old_nets port_name]
            set port_old [$block findNet $port_name]
            if {$port_old eq "NULL" || $port_old eq ""} continue
            if {[llength [$port_old getITerms]] > 1 || [llength [$port_old getBTerms]]} continue
            set port_inst [net_driver_inst $port_old]
            if {$port_inst eq "" || ![regexp {^(BUF|INV|CKINV)} [[$port_inst getMaster] getName]]} continue
            set port_above [[$port_inst findITerm A] getNet]
            remove_clock_cells [list $port_inst]
            if {$port_above ne "NULL"} { lappend port_old_nets [$port_above getName] }
        }
        estimate_parasitics -placement
        puts [format "CLOCK TREE: %d port registers (%d sinks) from %s through %d delay buffers, %.1f ps against %.1f at slow, %.1f against %.1f at fast" \
            [llength $port_clock_pins] [llength $port_sinks] [$feed_net getName] $port_delays $port_result $register_arrival \
            [port_arrival fast] $register_arrival_fast]
    }
}

# SPANS ACROSS C0
# Every signal net with pins on both sides of C0 gets a driver at C0's edge on its source side and
# a receiver at the other edge, so that the wire over C0 runs between two buffers and is no longer
# than C0 with its halos. Repair left such spans 335 to 360 um long, with loads beyond the far edge
# on the same wire, and the comb's spacing holds the slew under the limit only up to about 340 um.
# Both buffers and the span are kept from later repairs. The scan and test enable trees are left
# out, because the flow builds them anew by region after this step, and so are the clock nets.

set control_nets [dict create]
set pending {}
set scan_port [$block findBTerm scan_en]
if {$scan_port ne "NULL"} { lappend pending [$scan_port getNet] }
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    while 1 {
        set driver [net_driver_inst $net]
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    lappend pending $net
    break
}
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $control_nets [$net getName]]} continue
    dict set control_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}

# Nets across, each with its driver, the pins on the far side and the place of its span.
set crossings {}
set clock_spans {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $control_nets [$net getName]] || [llength [$net getBTerms]]} continue
    set driver ""
    set sides {}
    foreach iterm [$net getITerms] {
        lassign [pin_center $iterm] x y
        set side [expr {$y > $span_middle}]
        dict lappend sides $side [list $iterm $x]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            set driver_x $x
            set driver_side $side
        }
    }
    if {$driver eq "" || [dict size $sides] < 2} continue
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_spans $net
        continue
    }
    set far [dict get $sides [expr {!$driver_side}]]
    set far_x [expr {([tcl::mathop::+ {*}[lmap pin $far { lindex $pin 1 }]]) / double([llength $far])}]
    set x [expr {min(max(($driver_x + $far_x) / 2, 0), $span_right)}]
    lappend crossings [list $net $driver_side [lmap pin $far { lindex $pin 0 }] $x]
}

# The clock nets across C0 keep the free tracks beside their own pins, so that no span runs next
# to them.
set clearance [expr {round($settings(span_clock_clearance) * $dbu)}]
foreach net $clock_spans {
    foreach iterm [$net getITerms] {
        set pin_x [lindex [pin_center $iterm] 0]
        set kept {}
        foreach x $tracks { if {abs($x - $pin_x) > $clearance} { lappend kept $x } }
        set tracks $kept
    }
}
set span_count [llength $crossings]
if {$span_count > [llength $tracks]} { error "SPANS: $span_count nets across C0 and only [llength $tracks] free M7 tracks over it" }
set crossings [lsort -real -index 3 $crossings]

# Spans are spread evenly over the free tracks in the order of their wanted places. Packed onto the
# nearest free tracks, 176 of 382 spans were routed over C0 more than 5 um from their buffers, up to
# 94 um, with the way there and back in the channels on the span's own wire (r95b). Both buffers of
# a span stand in the middle of the global router's column that holds its track, so that the router
# sees the span in that column at both ends.
set gcell [expr {round($settings(span_gcell) * $dbu)}]
set index 0
set span_cells {}
set span_nets {}
foreach crossing $crossings {
    lassign $crossing net driver_side far_pins wanted_x
    set track_x [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $span_count)}]]
    set column_x [expr {round((floor(double($track_x) / $gcell) + 0.5) * $gcell)}]
    set receiver [odb::dbInst_create $block [[ord::get_db] findMaster $settings(span_receiver)] span_receiver_$index]
    set load_net [odb::dbNet_create $block span_load_net_$index]
    foreach iterm $far_pins {
        $iterm disconnect
        $iterm connect $load_net
    }
    [$receiver findITerm Y] connect $load_net
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster $settings(span_driver)] span_driver_$index]
    set span_net [odb::dbNet_create $block span_net_$index]
    [$driver findITerm A] connect $net
    [$driver findITerm Y] connect $span_net
    [$receiver findITerm A] connect $span_net
    place_span_buffer $driver Y $column_x $driver_side
    place_span_buffer $receiver A $column_x [expr {!$driver_side}]
    lappend span_cells [$driver getName] [$receiver getName]
    lappend span_nets [$span_net getName]
    incr index
}
if {$span_count} {
    set_dont_touch [get_cells $span_cells]
    set_dont_touch [get_nets $span_nets]
}

# The tree's rule doubles the spacing on every layer, which no track of the comb offers on M7. Over
# C0 the comb keeps neighbours further off than the rule would.
if {[llength $clock_spans]} {
    create_ndr -name clock_span -spacing $settings(clock_span_spacing)
    foreach net $clock_spans { assign_ndr -ndr clock_span -net [$net getName] }
}
puts "SPANS: $span_count nets across C0 given a $settings(span_driver) and a $settings(span_receiver) at its edges, [llength $clock_spans] clock nets across it on the comb's spacing, [dict size $control_nets] enable tree nets left to their trees"
