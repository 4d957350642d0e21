source [file join [file dirname [info script]] load.tcl]
read_stage 9_detail_route
set ::clock_tree_built 1
read_timing
read_shift_mode

# ECO ON THE ROUTED DATABASE
# The last violations that the routed repair leaves are mended here by hand, on extracted wires,
# and only the nets that change are routed again.
#
# OUTPUT PORT DRIVERS
# The clock tree stage takes a port net's only buffer for the port's own, even where an earlier
# repair put that buffer 30 to 50 um from the pin, and keeps it from repair. Its wire to the pin
# then breaks the output slew limit (the bank's run r96l: 14 ports, up to 127.8 ps against 80).
# Each output port whose slew is over the level's ECO target gets a port buffer of its own next to
# its pin, behind the old driver, which stays where it is. Moving the old driver to the pin instead
# left its small driver on the long wire and cost the bank's outputs 75 ps (first try of run r97a).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
extract_parasitics -for_timing
report_stage 9_eco_before extracted

# SETUP BY THRESHOLD
# Cells on the paths that are short of setup take their SLVT twin, which has the same footprint
# and pins, so no wire changes and the extracted parasitics stay valid. The stage's extraction read
# the bank's worst path 13 ps better than the final timing does (r117), so paths within 15 ps of
# the clock are taken. A swap stays only where the worst hold slack through the cell stays at 10 ps
# or more, or where it was if lower, because the stage read hold on a bank input at least 8 ps
# better than the final timing. Registers, clock gates and hold buffers keep their cells.
proc slvt_twin {master} {
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} { return "" }
    set cells [get_lib_cells -quiet */$twin]
    if {[llength $cells] == 0} { return "" }
    return [lindex $cells 0]
}

proc cell_hold_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -quiet [get_full_name $inst]/*] {
        if {[get_property $pin direction] ne "output"} continue
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

set swap_target 15.0
set swap_hold 10.0
set tried {}
for {set round 0} {$round < 4} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max $swap_target]
    if {[llength $ends] == 0} break
    set count 0
    foreach end $ends {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set inst [get_cells -of_objects $pin]
            set name [get_full_name $inst]
            if {[dict exists $tried $name]} continue
            dict set tried $name 1
            set master [get_property $inst ref_name]
            set db_inst [[ord::get_db_block] findInst $name]
            if {$db_inst eq "NULL" || [$db_inst isDoNotTouch] || [string match hold* $name]} continue
            if {[string match *DFF* $master] || [string match SDF* $master] || [string match ICG* $master]} continue
            set twin [slvt_twin $master]
            if {$twin eq ""} continue
            set hold_before [cell_hold_slack $inst]
            replace_cell $inst $twin
            set hold_after [cell_hold_slack $inst]
            if {$hold_after < min($swap_hold, $hold_before)} {
                replace_cell $inst [lindex [get_lib_cells */$master] 0]
                continue
            }
            incr count
        }
    }
    puts [format "ECO: threshold round %d: %d endpoints under %.0f ps, %d cells to SLVT, setup %s ps, hold %s ps" \
        $round [llength $ends] $swap_target $count \
        [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]
    if {$count == 0} break
}

# Every output port's slew on extracted wires; those over the level's ECO target (under the SDC's
# limit, since sign-off's extraction reads these wires a little differently) are mended.
set late {}
set slew_report [open $build/reports/9_eco_slews.txt w]
foreach port [all_outputs] {
    set slew [get_property $port slew_max]
    if {![string is double -strict $slew]} {
        puts "Error: ECO: no slew for the output [get_full_name $port]"
        exit 1
    }
    puts $slew_report [format "%-32s %8.2f" [get_full_name $port] $slew]
    if {$slew > $settings(eco_output_slew)} { lappend late [get_full_name $port] $slew }
}
close $slew_report
puts "ECO: [expr {[llength $late] / 2}] output ports over $settings(eco_output_slew) ps"

proc net_driver_iterm {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

# KEPT TREES OVER THE SLEW LIMIT
# The scan and test enable trees are kept from repair. At the top, an upper level of the scan
# enable's tree spans the bank, where no row stands, and sign-off read 327.6 ps at a BUFx12f's input
# there against the 320 ps limit (r98j). A tree buffer whose input is over the level's target on
# extracted wires gets the largest buffer as its driver (310.7 ps on sign-off's parasitics).
set strong {}
if {[info exists settings(eco_tree_slew)]} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(scan|test)_enable_(inverted_)?buffer_} $name]} continue
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
        set slew [get_property [get_pins $name/A] slew_max]
        if {![string is double -strict $slew] || $slew <= $settings(eco_tree_slew)} continue
        set driver [net_driver_iterm [$input getNet]]
        if {$driver eq ""} continue
        set cell [$driver getInst]
        if {![string match BUF* [[$cell getMaster] getName]] || [[$cell getMaster] getName] eq $settings(eco_tree_driver)} continue
        if {[lsearch -exact $strong $cell] < 0} {
            lappend strong $cell
            puts [format "ECO: %s/A %.1f ps: its driver %s (%s) becomes a %s" $name $slew [$cell getName] [[$cell getMaster] getName] $settings(eco_tree_driver)]
        }
    }
}

# Edits are routed again incrementally at the end; the partitions' clock pins are edited first,
# so that the stage's later choices are timed with them.
set moved {}
set touched_nets {}
set incremental 0
set_global_routing_layer_adjustment $settings(signal_layers) $settings(layer_adjustment)
if {[info exists settings(layer_adjustments)]} {
    foreach {layer adjustment} $settings(layer_adjustments) { set_global_routing_layer_adjustment $layer $adjustment }
}

# Behind an inverter of a clock feed, the clock's rising edge arrives as a fall.
proc scene_mean {pins scene} {
    set total 0.0
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_full_name $pin]]
        if {![regexp {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> early late fall_early fall_late]} {
            puts "Error: ECO: no clock arrival at [get_full_name $pin] at $scene"
            exit 1
        }
        if {![string is double -strict $early]} {
            set early $fall_early
            set late $fall_late
        }
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            puts "Error: ECO: no clock arrival at [get_full_name $pin] at $scene"
            exit 1
        }
        set total [expr {$total + ($early + $late) / 2}]
    }
    expr {$total / [llength $pins]}
}

# A chain of buffers from a net, one cell a stage, each on a new net named from net_prefix, placed at
# one point; returns the last net. The buffers join the cells that are legalized.
proc buffer_chain {from cells prefix net_prefix x y clock} {
    set block [ord::get_db_block]
    set index 0
    foreach cell $cells {
        set buffer [odb::dbInst_create $block $cell ${prefix}_$index]
        set net [odb::dbNet_create $block ${net_prefix}_$index]
        if {$clock} { $net setSigType CLOCK }
        [$buffer findITerm A] connect $from
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend ::moved $buffer
        set from $net
        incr index
    }
    return $from
}

# PARTITION CLOCK PINS
# The clock tree stage feeds each partition's clock pin ahead of the top's registers that face the
# partitions by the partition's insertion delay, on estimated wires. Once routed, the partitions'
# registers came 60 to 160 ps late at SS and 20 to 45 ps late at FF against the top's (r98u), where
# the specification allows 30 ps between port registers of different levels. The delay buffers ahead
# of each feed's driver are set again on extracted wires: some taken out or more added, whichever
# leaves the smaller of the larger errors at SS and FF. The partition's registers are taken at its
# pin plus the insertion delay that its view step wrote for each corner.
proc view_insertion {master corner} {
    foreach lef $::env(BLOCK_LEFS) {
        if {[file rootname [file tail $lef]] ne $master} continue
        set path [file join [file dirname $lef] ${master}_$corner.insertion]
        set channel [open $path]
        set value [string trim [read $channel]]
        close $channel
        if {![string is double -strict $value]} {
            puts "Error: ECO: no insertion delay in $path"
            exit 1
        }
        return $value
    }
    puts "Error: ECO: no view of $master among BLOCK_LEFS"
    exit 1
}
# The top's registers that face the partitions, by their clock pins: those that launch into a
# partition's inputs or capture its outputs. Their mean at each corner is what the partitions'
# registers line up with.
proc facing_clock_pins {partitions} {
    set inputs {}
    set outputs {}
    foreach inst $partitions {
        set inputs [concat $inputs [get_pins -quiet -filter "direction == input" [$inst getName]/*]]
        set outputs [concat $outputs [get_pins -quiet -filter "direction == output" [$inst getName]/*]]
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
proc facing_means {} {
    global facing facing_mean
    foreach scene {slow fast} { set facing_mean($scene) [scene_mean $facing $scene] }
}
# The partitions' registers against their target, the facing registers' mean and the level's lag
# at SS, at each corner, in ps.
proc partition_offsets {inst} {
    set master [[$inst getMaster] getName]
    set pin [get_pins [$inst getName]/clk]
    set offsets {}
    foreach scene {slow fast} {
        lappend offsets [expr {[scene_mean $pin $scene] + [view_insertion $master $scene] - $::facing_mean($scene) - $::partition_lag($scene)}]
    }
    return $offsets
}
set partition_lag(slow) [expr {[info exists settings(partition_clock_lag)] ? $settings(partition_clock_lag) : 0.0}]
set partition_lag(fast) 0.0
set partition_arrival [dict create]
set partition_edits 0
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : {}}]
set partitions [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] in $blackboxes ? $inst : [continue]} }]
if {[llength $partitions]} {
    set facing [facing_clock_pins $partitions]
    facing_means
    puts [format "ECO: %d registers face the partitions, their mean %.1f ps at SS and %.1f at FF (all registers' %.1f and %.1f)" \
        [llength $facing] $facing_mean(slow) $facing_mean(fast) [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
}
foreach inst $partitions {
    set name [$inst getName]
    set feed [$block findInst clkbuf_partition_$name]
    if {$feed eq "NULL"} {
        puts "Error: ECO: no clock feed driver for $name"
        exit 1
    }
    lassign [partition_offsets $inst] offset(slow) offset(fast)

    # The chain ahead of the feed driver, nearest first, with each buffer's delay at SS and FF.
    set feed_chain {}
    set net [[$feed findITerm A] getNet]
    while 1 {
        set driver [net_driver_iterm $net]
        if {$driver eq "" || ![string match clkdly_partition_${name}_* [[$driver getInst] getName]]} break
        set cell [$driver getInst]
        set delays {}
        foreach scene {slow fast} {
            lappend delays [expr {[scene_mean [get_pins [$cell getName]/Y] $scene] - [scene_mean [get_pins [$cell getName]/A] $scene]}]
        }
        lappend feed_chain [concat [list $cell] $delays]
        set net [[$cell findITerm A] getNet]
    }
    if {[llength $feed_chain]} {
        set step(slow) [expr {[tcl::mathop::+ {*}[lmap entry $feed_chain { lindex $entry 1 }]] / [llength $feed_chain]}]
        set step(fast) [expr {[tcl::mathop::+ {*}[lmap entry $feed_chain { lindex $entry 2 }]] / [llength $feed_chain]}]
    } else {
        set step(slow) $settings(eco_port_step)
        set step(fast) $settings(eco_skew_step_fast)
    }

    # Options: n > 0 adds n buffers, n < 0 takes -n out of the chain.
    set best 0
    set best_shift {0.0 0.0}
    set best_error [expr {max(abs($offset(slow)), abs($offset(fast)))}]
    for {set n [expr {-[llength $feed_chain]}]} {$n <= $settings(eco_partition_most)} {incr n} {
        if {$n == 0} continue
        if {$n > 0} {
            set shift(slow) [expr {$n * $step(slow)}]
            set shift(fast) [expr {$n * $step(fast)}]
        } else {
            set shift(slow) 0.0
            set shift(fast) 0.0
            foreach entry [lrange $feed_chain 0 [expr {-$n - 1}]] {
                set shift(slow) [expr {$shift(slow) - [lindex $entry 1]}]
                set shift(fast) [expr {$shift(fast) - [lindex $entry 2]}]
            }
        }
        set error [expr {max(abs($offset(slow) + $shift(slow)), abs($offset(fast) + $shift(fast)))}]
        if {$error < $best_error - $settings(eco_port_gain)} {
            set best $n
            set best_error $error
            set best_shift [list $shift(slow) $shift(fast)]
        }
    }
    foreach scene {slow fast} moved_by $best_shift {
        dict set partition_arrival $name $scene [expr {$facing_mean($scene) + $partition_lag($scene) + $offset($scene) + $moved_by}]
    }
    puts [format "ECO: %s registers %+.1f ps from their target at SS and %+.1f at FF; %d delay buffers ahead of its feed (%+d), %.1f ps off at worst on this estimate" \
        $name $offset(slow) $offset(fast) [llength $feed_chain] $best $best_error]
    if {$best == 0} continue
    if {!$incremental} {
        global_route -start_incremental
        set incremental 1
    }
    set input [$feed findITerm A]
    if {$best > 0} {
        set from [$input getNet]
        lappend touched_nets $from
        lassign [$feed getLocation] x y
        set from [buffer_chain $from [lrepeat $best [[ord::get_db] findMaster $settings(partition_delay_buffer)]] \
            eco_partition_delay_$name eco_partition_delay_net_$name $x $y 1]
        $input disconnect
        $input connect $from
    } else {
        set removed [lmap entry [lrange $feed_chain 0 [expr {-$best - 1}]] { lindex $entry 0 }]
        set from [[[lindex $removed end] findITerm A] getNet]
        $input disconnect
        foreach cell $removed {
            set output [[$cell findITerm Y] getNet]
            foreach iterm [$cell getITerms] {
                if {[$iterm getSigType] ni {POWER GROUND}} { $iterm disconnect }
            }
            odb::dbInst_destroy $cell
            if {$output ne "NULL"} { odb::dbNet_destroy $output }
        }
        $input connect $from
        lappend touched_nets $from
    }
    incr partition_edits [expr {abs($best)}]
}

# A register whose paths reach a partition's pin is a port register of the level's interface, and
# the specification holds it within 30 ps of the partition's registers that it faces (Clocking).
# Useful skew may move such a register only as far as that budget allows at SS and FF, against
# the partitions' registers as set above; the top's own registers stay free.
proc faced_partitions {name} {
    set found {}
    lassign [register_pins $name] clk data out
    set pins [get_fanout -flat -endpoints_only -from $out]
    set functional [get_pins -quiet $name/D]
    if {[llength $functional]} { set pins [concat $pins [get_fanin -flat -startpoints_only -to $functional]] }
    foreach pin $pins {
        set instance [lindex [split [get_full_name $pin] /] 0]
        if {[dict exists $::partition_arrival $instance] && $instance ni $found} { lappend found $instance }
    }
    return $found
}
# Room in ps at SS and FF for the registers' clocks to go later (or earlier) within the budget.
proc level_room {insts direction} {
    set room {1e9 1e9}
    foreach inst $insts {
        set name [$inst getName]
        set faced [faced_partitions $name]
        if {![llength $faced]} continue
        set clock [get_pins $name/CLK]
        set room [lmap scene {slow fast} limit $room {
            set arrival [scene_mean $clock $scene]
            foreach partition $faced {
                set target [dict get $::partition_arrival $partition $scene]
                set limit [expr {min($limit, $direction eq "later" ? $target + $::settings(eco_level_skew) - $arrival \
                    : $arrival - $target + $::settings(eco_level_skew))}]
            }
            set limit
        }]
    }
    return $room
}

# USEFUL SKEW
# At the top, a register that a long wire feeds can have its clock delayed where its output has
# time to spare, and one that drives a long wire can take its clock one buffer earlier where its
# input has time to spare. The partitions set no target and get no such edit. Each edit is bounded
# by the slack on the other side, setup and hold, both corners, func and shift modes.
set skew_late {}
set skew_early {}
set early_insts {}
set scan_pads {}
proc register_pins {name} {
    set out [get_pins -quiet $name/QN]
    if {[llength $out] == 0} { set out [get_pins -quiet $name/Q] }
    list [get_pins -quiet $name/CLK] [get_pins -quiet "$name/D $name/SI"] $out
}
# The worst slack of the paths to (or through) the pins that don't start (or end) at the register
# itself or at the registers whose clock moves with it: those keep their slack.
proc other_slack {inst kind pins {group {}}} {
    set delay [expr {$kind in {to_max through_max} ? "max" : "min"}]
    set side [expr {[string match to_* $kind] ? "to" : "through"}]
    foreach path [find_timing_paths -path_delay $delay -$side $pins -group_path_count 50 \
            -endpoint_path_count 10 -sort_by_slack] {
        set other [pin_instance [get_property $path [expr {$side eq "to" ? "startpoint" : "endpoint"}]]]
        if {$other ne "NULL" && ([$other getName] eq [$inst getName] || [$other getName] in $group)} continue
        return [get_property $path slack]
    }
    return 1e9
}
proc pin_instance {pin} {
    set name [get_full_name $pin]
    set cut [string last / $name]
    if {$cut < 0} { return NULL }
    [ord::get_db_block] findInst [string range $name 0 [expr {$cut - 1}]]
}
# The port registers' clocks are set by the clock tree stage for port skew, and stay.
proc is_register {inst} {
    if {[info exists ::settings(port_register_pattern)] && [string match $::settings(port_register_pattern) [$inst getName]]} {
        return 0
    }
    regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}
proc clock_mean {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} { set total [expr {$total + $arrival}]; incr count }
    }
    if {$count == 0} {
        puts "Error: ECO: no clock arrival to average"
        exit 1
    }
    expr {$total / $count}
}
proc is_clock_gate {inst} { string match ICG* [[$inst getMaster] getName] }
# The registers that a clock net reaches through buffers, inverters and clock gates; a sink of any other kind
# (a macro, a partition, a port register) makes it an empty list.
proc clock_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[is_register $inst] && $pin eq "CLK"} {
            lappend found $inst
        } elseif {[is_clock_gate $inst] && $pin eq "CLK"} {
            set below [clock_registers [[$inst findITerm GCLK] getNet]]
            if {[llength $below] == 0} { return {} }
            set found [concat $found $below]
        } elseif {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] && $pin eq "A"} {
            set below [clock_registers [[$inst findITerm Y] getNet]]
            if {[llength $below] == 0} { return {} }
            set found [concat $found $below]
        } else {
            return {}
        }
    }
    return $found
}
if {[info exists settings(eco_skew_target)]} {
    set target $settings(eco_skew_target)
    set seen {}
    set wanted {}
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $target -sort_by_slack] {
        set slack [get_property $path slack]
        set end [get_property $path endpoint]
        set start [get_property $path startpoint]
        set end_inst [pin_instance $end]
        set start_inst [pin_instance $start]
        # A register at the end: its clock goes later by buffers of its own.
        if {$end_inst ne "NULL" && ([is_register $end_inst] || [is_clock_gate $end_inst]) \
                && ![dict exists $seen [$end_inst getName]]} {
            dict set seen [$end_inst getName] 1
            set buffers [expr {int(ceil(($target - $slack) / $settings(eco_skew_step)))}]
            if {$buffers <= $settings(eco_skew_most)} {
                dict set wanted [$end_inst getName] $buffers
                continue
            }
            puts [format "ECO: skew %s %.1f ps: needs %d buffers; its start is tried" [$end_inst getName] $slack $buffers]
        }
        # A register at the start, whose path ends elsewhere or at a register that cannot go late
        # enough: its clock comes from higher up the tree, one buffer or more, as far as the buffers
        # stand within reach of it.
        if {$start_inst ne "NULL" && [is_register $start_inst] && ![dict exists $seen [$start_inst getName]]} {
            dict set seen [$start_inst getName] 1
            lassign [register_pins [$start_inst getName]] clk data out
            set arrival [get_property [get_pins [$start_inst getName]/CLK] arrival_max_rise]
            lassign [$start_inst getLocation] rx ry
            set ups {}
            set net [[$start_inst findITerm CLK] getNet]
            while {[llength $ups] < $settings(eco_skew_most)} {
                set driver [net_driver_iterm $net]
                if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
                lassign [[$driver getInst] getLocation] dx dy
                if {(abs($dx - $rx) + abs($dy - $ry)) / double($dbu) > $settings(eco_skew_reach)} break
                set net [[[$driver getInst] findITerm A] getNet]
                lappend ups $net [expr {$arrival - [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]}]
            }
            if {[llength $ups] == 0} {
                puts [format "ECO: skew %s %.1f ps: no buffer above it within reach; left" [$start_inst getName] $slack]
                continue
            }
            set most [lindex $ups end]
            set setup_room [expr {[other_slack $start_inst to_max $data] - $settings(eco_skew_margin)}]
            # Hold after it counts at functional inputs; scan inputs get hold buffers.
            set hold_room 1e9
            set scans {}
            foreach path [find_timing_paths -path_delay min -through $out -group_path_count 50 \
                    -endpoint_path_count 1 -sort_by_slack] {
                set path_slack [get_property $path slack]
                set end_pin [get_full_name [get_property $path endpoint]]
                set other [pin_instance [get_property $path endpoint]]
                if {$other ne "NULL" && [$other getName] eq [$start_inst getName]} continue
                if {[string match */SI $end_pin] && $other ne "NULL"} {
                    lappend scans $other SI $path_slack
                    continue
                }
                # A functional input whose own setup has room for hold buffers gets them too.
                if {$other ne "NULL" && [string match */D $end_pin] && [is_register $other]
                        && [get_property [get_pins $end_pin] slack_max] > 2 * $most + $settings(eco_skew_margin)} {
                    lappend scans $other D $path_slack
                    continue
                }
                set hold_room [expr {min($hold_room, $path_slack - $settings(eco_skew_hold_margin))}]
                if {$path_slack > $most + $settings(eco_skew_hold_margin)} break
            }
            # The least climb that closes the path, else the most that the rooms allow.
            set room [expr {min($setup_room, $hold_room)}]
            lassign [level_room [list $start_inst] earlier] level_slow level_fast
            set level [expr {min($level_slow, $level_fast * $settings(eco_skew_step_max) / $settings(eco_skew_step_fast))}]
            if {$level < $room} {
                puts [format "ECO: skew %s: %.1f ps earlier at most, within the budget against the partitions it faces" [$start_inst getName] $level]
                set room $level
            }
            set pick ""
            foreach {up gain} $ups {
                if {$gain > $room} break
                set pick [list $up $gain]
                if {$slack + $gain >= $target} break
            }
            if {$pick eq ""} {
                puts [format "ECO: skew %s %.1f ps: one buffer up gains %.1f ps, %.1f ps of setup before it, %.1f of hold after it; left" \
                    [$start_inst getName] $slack [lindex $ups 1] $setup_room $hold_room]
                continue
            }
            lassign $pick up gain
            lappend skew_early $start_inst $up
            lappend early_insts $start_inst
            set padded 0
            foreach {other pin path_slack} $scans {
                set short [expr {$gain + $settings(eco_skew_hold_margin) - $path_slack}]
                if {$short > 0} { lappend scan_pads $other $pin [expr {int(ceil($short / $settings(eco_hold_step)))}]; incr padded }
            }
            puts [format "ECO: skew %s %.1f ps: %d buffers earlier, %.1f ps (%.1f ps of setup before it, %.1f of hold after it, %d scan inputs padded)" \
                [$start_inst getName] $slack [expr {[lsearch $ups $up] / 2 + 1}] $gain $setup_room $hold_room $padded]
        }
    }
    # A late register's whole leaf net goes later by one chain, so the registers on it keep their
    # skew among themselves (the scan chain's neighbours are mostly on the same leaf). The chain is
    # as long as the longest that a late register on it needs, and shorter where another register
    # on the leaf has no room for that: setup after it at SS, hold before it at FF. A late clock
    # gate's enable is served the same way, and the registers behind the gate count as the leaf's.
    set groups {}
    set claimed {}
    dict for {name buffers} $wanted {
        set inst [$block findInst $name]
        # A late clock gate gets a chain of its own; late registers share their leaf's.
        set key [expr {[is_clock_gate $inst] ? "gate $name" : "leaf [[[$inst findITerm CLK] getNet] getName]"}]
        dict set groups $key [expr {max($buffers, [dict exists $groups $key] ? [dict get $groups $key] : 0)}]
    }
    dict for {key chain} $groups {
        lassign $key kind name
        if {$kind eq "gate"} {
            set gate [$block findInst $name]
            set leaf [[$gate findITerm CLK] getNet]
            set registers [clock_registers [[$gate findITerm GCLK] getNet]]
            set sinks [list $gate]
            set sink_pins [list [$gate findITerm CLK]]
            set gates [list $gate]
        } else {
            set leaf [$block findNet $name]
            set registers [clock_registers $leaf]
            set sinks {}
            set sink_pins {}
            set gates {}
            foreach iterm [$leaf getITerms] {
                if {[$iterm isOutputSignal]} continue
                lappend sinks [$iterm getInst]
                lappend sink_pins $iterm
                if {[is_clock_gate [$iterm getInst]]} { lappend gates [$iterm getInst] }
            }
        }
        if {[llength $registers] == 0} {
            puts "ECO: skew $name: it reaches a macro, a partition, a port register or no register; left"
            continue
        }
        if {[llength [lmap inst [concat $sinks $registers] { expr {$inst in $early_insts ? $inst : [continue]} }]]} {
            puts "ECO: skew $name: a register behind it comes earlier; left"
            continue
        }
        set names [lmap inst [concat $registers $gates] { $inst getName }]
        # Hold before the leaf counts at the functional inputs only: a scan input that comes from
        # another leaf gets hold buffers of its own instead (its shift path has 10 ns).
        set setup_room 1e9
        set hold_room 1e9
        foreach register $registers {
            lassign [register_pins [$register getName]] clk data out
            set setup_room [expr {min($setup_room, [other_slack $register through_max $out $names] - $settings(eco_skew_margin))}]
            set functional [get_pins -quiet [$register getName]/D]
            set hold_room [expr {min($hold_room, [other_slack $register to_min $functional $names] - $settings(eco_skew_hold_margin))}]
        }
        foreach gate $gates {
            set enable [get_pins -quiet [$gate getName]/ENA]
            set hold_room [expr {min($hold_room, [other_slack $gate to_min $enable $names] - $settings(eco_skew_hold_margin))}]
        }
        set fits [expr {min($chain, int(floor($setup_room / $settings(eco_skew_step_max))), \
            int(floor($hold_room / $settings(eco_skew_step_fast))))}]
        # Where another register on the leaf has no room, the late registers alone take a chain from
        # the leaf, their scan inputs padded like any other (a bank output into the top's load credit
        # register missed by 1.9 ps at sign-off, r98j, its leaf held by a neighbour's 5.2 ps).
        if {$fits < 1 && $kind eq "leaf"} {
            set alone [lmap register $registers { expr {[dict exists $wanted [$register getName]] ? $register : [continue]} }]
            if {[llength $alone] && [llength $alone] < [llength $registers]} {
                set alone_names [lmap register $alone { $register getName }]
                set alone_setup 1e9
                set alone_hold 1e9
                foreach register $alone {
                    lassign [register_pins [$register getName]] clk data out
                    set alone_setup [expr {min($alone_setup, [other_slack $register through_max $out $alone_names] - $settings(eco_skew_margin))}]
                    set functional [get_pins -quiet [$register getName]/D]
                    set alone_hold [expr {min($alone_hold, [other_slack $register to_min $functional $alone_names] - $settings(eco_skew_hold_margin))}]
                }
                set alone_fits [expr {min($chain, int(floor($alone_setup / $settings(eco_skew_step_max))), \
                    int(floor($alone_hold / $settings(eco_skew_step_fast))))}]
                if {$alone_fits >= 1} {
                    puts [format "ECO: skew %s: %d registers, %.1f ps of setup after them; %d late registers of it alone %d buffers later (%.1f ps of setup after them, %.1f of hold before them)" \
                        $name [llength $registers] $setup_room [llength $alone] $alone_fits $alone_setup $alone_hold]
                    set key "alone $name"
                    set registers $alone
                    set names $alone_names
                    set sink_pins [lmap register $alone { $register findITerm CLK }]
                    set gates {}
                    set fits $alone_fits
                    set chain $alone_fits
                    set setup_room $alone_setup
                    set hold_room $alone_hold
                }
            }
        }
        lassign [level_room $registers later] level_slow level_fast
        set level_fits [expr {min(int(floor($level_slow / $settings(eco_skew_step_max))), int(floor($level_fast / $settings(eco_skew_step_fast))))}]
        if {$level_fits < $fits} {
            puts [format "ECO: skew %s: %d buffers at most, within the budget against the partitions its registers face (%.1f ps at SS, %.1f at FF)" \
                $name [expr {max($level_fits, 0)}] $level_slow $level_fast]
            set fits $level_fits
        }
        if {$fits < 1} {
            puts [format "ECO: skew %s: %d registers, %.1f ps of setup after them and %.1f of hold before them; left" \
                $name [llength $registers] $setup_room $hold_room]
            continue
        }
        if {[llength [lmap pin $sink_pins { expr {$pin in $claimed ? $pin : [continue]} }]]} {
            puts "ECO: skew $name: a clock pin of it moves with another group; left"
            continue
        }
        foreach pin $sink_pins { lappend skew_late $pin $fits $key; lappend claimed $pin }
        foreach register $registers {
            set scan [get_pins -quiet [$register getName]/SI]
            if {[llength $scan] == 0} continue
            set short [expr {$fits * $settings(eco_skew_step_fast) + $settings(eco_skew_hold_margin) \
                - [other_slack $register to_min $scan $names]}]
            if {$short > 0} { lappend scan_pads $register SI [expr {int(ceil($short / $settings(eco_hold_step)))}] }
        }
        puts [format "ECO: skew %s: %d registers (%d clock gates) %d buffers later (%d wanted; %.1f ps of setup after them, %.1f of hold before them)" \
            $name [llength $registers] [llength $gates] $fits $chain $setup_room $hold_room]
    }
}
puts "ECO: [expr {[llength $skew_late] / 3}] clock sinks later, [llength $early_insts] registers earlier, [expr {[llength $scan_pads] / 3}] inputs padded for hold"

# PORT REGISTERS
# The clock tree stage brings the port registers to the registers' mean on estimated wires; after
# routing they came 99 ps early at SS (r97g, against 45.45 ps allowed), and a leaf of theirs with
# sinks spread along the strip gave 104 ps of clock slew at SS (85 ps at TT, against 60). Here a
# leaf of theirs whose clock slew is over the target is split in two. Sign-off holds them to the
# mean at every corner, and the estimates put clock wires across C0 on M5 while they run on M7, so
# the group came 56 ps late at SS after routing and 3 ps early at FF (r98g). The delay ahead of the
# group's root is set again on extracted wires: buffers of the clock tree stage's chain are taken
# out, or more are added, whichever leaves the smaller of the larger errors at SS and FF, bounded
# by the setup and hold on the other side of the registers.
set port_splits {}
set port_chain 0
set port_removed {}
set port_trims {}
if {[info exists settings(eco_port_root)]} {
    set root [$block findInst $settings(eco_port_root)]
    if {$root eq "NULL"} {
        puts "Error: ECO: no port register clock root $settings(eco_port_root)"
        exit 1
    }
    set port_pins [get_pins $settings(port_register_pattern)/CLK]
    foreach scene {slow fast} {
        set port_late($scene) [expr {[scene_mean $port_pins $scene] - [mean_clock_arrival clk $scene]}]
    }
    foreach iterm [[[$root findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set leaf_inst [$iterm getInst]
        set worst 0
        foreach sink [[[$leaf_inst findITerm Y] getNet] getITerms] {
            if {[$sink isOutputSignal]} continue
            set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        if {$worst > $settings(eco_clock_slew)} {
            lappend port_splits $leaf_inst
            puts [format "ECO: port leaf %s: clock slew %.1f ps at SS; split" [$leaf_inst getName] $worst]
        }
    }
    # The chain ahead of the root, nearest the root first, with each buffer's delay at SS and FF.
    set port_delay_chain {}
    set net [[$root findITerm A] getNet]
    while 1 {
        set driver [net_driver_iterm $net]
        if {$driver eq "" || ![string match clkdly_port_registers_* [[$driver getInst] getName]]} break
        set inst [$driver getInst]
        set delays {}
        foreach scene {slow fast} {
            lappend delays [expr {[scene_mean [get_pins [$inst getName]/Y] $scene] - [scene_mean [get_pins [$inst getName]/A] $scene]}]
        }
        lappend port_delay_chain [concat [list $inst] $delays]
        set net [[$inst findITerm A] getNet]
    }
    if {[llength $port_delay_chain]} {
        set port_delay_master [[lindex $port_delay_chain 0 0] getMaster]
        set step(slow) [expr {[tcl::mathop::+ {*}[lmap entry $port_delay_chain { lindex $entry 1 }]] / [llength $port_delay_chain]}]
        set step(fast) [expr {[tcl::mathop::+ {*}[lmap entry $port_delay_chain { lindex $entry 2 }]] / [llength $port_delay_chain]}]
    } else {
        set port_delay_master [[ord::get_db] findMaster $settings(eco_skew_buffer)]
        set step(slow) $settings(eco_port_step)
        set step(fast) $settings(eco_skew_step_fast)
    }
    # Room on the other side of the registers: later costs setup after them and hold before them,
    # earlier costs setup before them and hold after them.
    # Layout names, escaped as other_slack compares them.
    set names [lmap pin $port_pins { [pin_instance $pin] getName }]
    # Hold after them counts at functional inputs: a scan input out of the group whose hold an earlier
    # clock takes gets hold buffers, as behind an earlier register above (its shift path has 10 ns).
    foreach kind {through_max to_min to_max through_min} { set port_room($kind) 1e9 }
    set port_scan_after {}
    foreach name $names {
        set register [$block findInst $name]
        lassign [register_pins $name] clk data out
        foreach {kind pins} [list through_max $out to_min $data to_max $data] {
            set port_room($kind) [expr {min($port_room($kind), [other_slack $register $kind $pins $names])}]
        }
        foreach path [find_timing_paths -path_delay min -through $out -group_path_count 50 \
                -endpoint_path_count 1 -sort_by_slack] {
            set path_slack [get_property $path slack]
            set end_pin [get_full_name [get_property $path endpoint]]
            set other [pin_instance [get_property $path endpoint]]
            if {$other ne "NULL" && [$other getName] in $names} continue
            if {[string match */SI $end_pin] && $other ne "NULL"} {
                lappend port_scan_after $other SI $path_slack
                continue
            }
            # A functional input, of a register or a partition, whose own setup has room for hold
            # buffers gets them too.
            if {$other ne "NULL" && [get_property [get_pins $end_pin] slack_max] > $settings(eco_port_pad_setup)} {
                lappend port_scan_after $other [file tail $end_pin] $path_slack
                continue
            }
            if {$path_slack < $port_room(through_min)} {
                set port_room(through_min) $path_slack
                set port_hold_end $end_pin
            }
            break
        }
    }
    set later_setup [expr {$port_room(through_max) - $settings(eco_skew_margin)}]
    set later_hold [expr {$port_room(to_min) - $settings(eco_skew_hold_margin)}]
    set earlier_setup [expr {$port_room(to_max) - $settings(eco_skew_margin)}]
    set earlier_hold [expr {$port_room(through_min) - $settings(eco_skew_hold_margin)}]
    # Hold buffers on the paths into the group can give the setup back that an earlier clock takes.
    # The flow reads the port budgets against one register at every corner, which at FF stood 46 ps
    # before the registers' mean in r98h, and hold repair padded m_bits_tready into the group with
    # eight buffers against it, leaving 10.8 ps of setup at SS. A hold buffer on a short path goes
    # where the hold through it, raised by the group's earlier clock at FF, stays over the margin
    # without it; the plan for an option is kept, and is carried out only if that option is taken.
    # The hold through a buffer, the worst of its paths. Sign-off times the ports against another
    # register at each corner than the flow's one, and read the hold from m_bits_tready into the slice
    # 7.4 ps better than the flow at SS (r98r), where a correction by the registers' mean had
    # promised 79 ps; the flow's own figure is kept.
    proc port_hold_through {name} {
        set slack [get_property [get_pins $name/Y] slack_min]
        if {![string is double -strict $slack]} {
            puts "Error: ECO: no hold slack through $name"
            exit 1
        }
        return $slack
    }
    proc port_trim_plan {data_pins need gain_fast {ports_only 0} {plan {}}} {
        global settings
        # Buffers already planned count against the hold they leave.
        set spent 0.0
        set budget 1e9
        foreach name $plan {
            set spent [expr {$spent + [scene_mean [get_pins $name/Y] fast] - [scene_mean [get_pins $name/A] fast]}]
            set budget [expr {min($budget, [port_hold_through $name] + $gain_fast - $settings(eco_skew_hold_margin))}]
        }
        set unmet 0
        foreach path [find_timing_paths -path_delay max -to $data_pins -group_path_count 100 \
                -endpoint_path_count 1 -slack_max $need -sort_by_slack] {
            if {$ports_only && ![llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]} continue
            set short [expr {$need - [get_property $path slack]}]
            set buffers {}
            set previous ""
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                set arrival [get_property $point arrival]
                set name [get_full_name $pin]
                if {[string match hold*/Y $name] && $previous ne ""} {
                    lappend buffers [list [file dirname $name] [expr {$arrival - $previous}]]
                }
                set previous $arrival
            }
            foreach entry [lsort -real -decreasing -index 1 $buffers] {
                if {$short <= 0} break
                lassign $entry name delay
                if {$name in $plan} { set short [expr {$short - $delay}]; continue }
                set fast [expr {[scene_mean [get_pins $name/Y] fast] - [scene_mean [get_pins $name/A] fast]}]
                set slack [port_hold_through $name]
                set room [expr {min($budget, $slack + $gain_fast - $settings(eco_skew_hold_margin))}]
                if {$spent + $fast > $room} continue
                set budget $room
                set spent [expr {$spent + $fast}]
                lappend plan $name
                set short [expr {$short - $delay}]
            }
            if {$short > 0} { incr unmet }
        }
        list $unmet $plan
    }
    set port_data_pins [concat {*}[lmap name $names { lindex [register_pins $name] 1 }]]
    set port_trims {}

    # Options: n > 0 adds n buffers, n < 0 takes -n out of the chain.
    set best 0
    set best_error [expr {max(abs($port_late(slow)), abs($port_late(fast)))}]
    for {set n [expr {-[llength $port_delay_chain]}]} {$n <= $settings(eco_port_most)} {incr n} {
        if {$n == 0} continue
        if {$n > 0} {
            set shift(slow) [expr {$n * $step(slow)}]
            set shift(fast) [expr {$n * $step(fast)}]
            if {$shift(slow) > $later_setup || $shift(fast) > $later_hold} continue
        } else {
            set shift(slow) 0.0
            set shift(fast) 0.0
            foreach entry [lrange $port_delay_chain 0 [expr {-$n - 1}]] {
                set shift(slow) [expr {$shift(slow) - [lindex $entry 1]}]
                set shift(fast) [expr {$shift(fast) - [lindex $entry 2]}]
            }
            if {-$shift(fast) > $earlier_hold} continue
            set trims {}
            if {-$shift(slow) > $earlier_setup} {
                lassign [port_trim_plan $port_data_pins [expr {-$shift(slow) + $settings(eco_skew_margin)}] [expr {-$shift(fast)}]] unmet trims
                if {$unmet} continue
            }
        }
        set error [expr {max(abs($port_late(slow) + $shift(slow)), abs($port_late(fast) + $shift(fast)))}]
        if {$error < $best_error - $settings(eco_port_gain)} {
            set best $n
            set best_error $error
            set port_trims [expr {$n < 0 ? $trims : {}}]
        }
    }
    puts [format "ECO: port registers %+.1f ps from the registers' mean at SS and %+.1f at FF; %d delay buffers ahead of the root (%+d), %.1f ps off at worst on this estimate" \
        $port_late(slow) $port_late(fast) [llength $port_delay_chain] $best $best_error]
    puts [format "ECO: port registers' room: later %.1f ps of setup and %.1f of hold, earlier %.1f of setup and %.1f of hold; a chain buffer %.1f ps at SS, %.1f at FF" \
        $later_setup $later_hold $earlier_setup $earlier_hold $step(slow) $step(fast)]
    # Inputs from the tile's ports into the group keep eco_port_input_setup of setup where the hold
    # through their buffers allows: flat timing over the whole tile reads the ports against a later
    # mean than the top's own, and m_bits_tready into the slice missed by 35.3 ps there (r98o), behind
    # six hold buffers.
    if {[info exists settings(eco_port_input_setup)]} {
        set shift_best(slow) 0.0
        set shift_best(fast) 0.0
        if {$best < 0} {
            foreach entry [lrange $port_delay_chain 0 [expr {-$best - 1}]] {
                set shift_best(slow) [expr {$shift_best(slow) + [lindex $entry 1]}]
                set shift_best(fast) [expr {$shift_best(fast) + [lindex $entry 2]}]
            }
        } elseif {$best > 0} {
            set shift_best(slow) [expr {-$best * $step(slow)}]
            set shift_best(fast) [expr {-$best * $step(fast)}]
        }
        lassign [port_trim_plan $port_data_pins [expr {$settings(eco_port_input_setup) + $shift_best(slow)}] $shift_best(fast) 1 $port_trims] unmet port_trims
        if {$unmet} { puts "ECO: port registers: $unmet inputs from the ports stay under $settings(eco_port_input_setup) ps of setup" }
    }
    if {[info exists port_hold_end]} { puts [format "ECO: port registers' hold after them: %.1f ps at %s" $port_room(through_min) $port_hold_end] }
    if {[llength $port_trims]} { puts "ECO: port registers' inputs give up [llength $port_trims] hold buffers: $port_trims" }
    if {$best > 0} {
        set port_chain $best
    } elseif {$best < 0} {
        set port_removed [lmap entry [lrange $port_delay_chain 0 [expr {-$best - 1}]] { lindex $entry 0 }]
        set gain 0.0
        foreach entry [lrange $port_delay_chain 0 [expr {-$best - 1}]] { set gain [expr {$gain + [lindex $entry 2]}] }
        foreach {other pin path_slack} $port_scan_after {
            set short [expr {$gain + $settings(eco_skew_hold_margin) - $path_slack}]
            if {$short > 0} { lappend scan_pads $other $pin [expr {int(ceil($short / $settings(eco_hold_step)))}] }
        }
    }
}

set edits [expr {$partition_edits + [llength $strong] + [llength $late] + [llength $skew_late] + [llength $skew_early] + [llength $scan_pads] + [llength $port_splits] + $port_chain + [llength $port_removed] + [llength $port_trims]}]

set core [$block getCoreArea]
set master [[ord::get_db] findMaster $settings(port_buffer)]
if {$edits && !$incremental} { global_route -start_incremental }
foreach cell $strong {
    set kept [$cell isDoNotTouch]
    $cell setDoNotTouch 0
    $cell swapMaster [[ord::get_db] findMaster $settings(eco_tree_driver)]
    $cell setDoNotTouch $kept
    lappend moved $cell
    foreach iterm [$cell getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} { lappend touched_nets [$iterm getNet] }
    }
}
set count 0
foreach {port slew} $late {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set driver [net_driver_iterm $net]
    if {$driver eq "" || [llength [$net getITerms]] != 1} {
        puts "Error: ECO: $port is not driven by a cell of its own"
        exit 1
    }
    # The new buffer goes next to the pin, inside the core.
    set pin [$bterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x [expr {min(max($px - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($py - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set inner [odb::dbNet_create $block eco_port_net_$count]
    set old [$driver getInst]
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $driver disconnect
    $driver connect $inner
    $old setDoNotTouch $kept
    set buffer [odb::dbInst_create $block $master eco_port_buffer_$count]
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend moved $buffer
    lappend touched_nets $net
    puts [format "ECO: %s %.1f ps: %s behind %s (%s)" $port $slew [$buffer getName] \
        [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]]
    incr count
}



# Later: the clock pins of one group move behind a chain of the group's length.
set chains {}
set chain_sinks {}
foreach {pin buffers key} $skew_late {
    dict set chains $key $buffers
    dict lappend chain_sinks $key $pin
}
set delay_master [[ord::get_db] findMaster [expr {[info exists settings(eco_skew_buffer)] ? $settings(eco_skew_buffer) : $settings(port_buffer)}]]
set chain_count 0
dict for {key length} $chains {
    set sinks [dict get $chain_sinks $key]
    set leaf [[lindex $sinks 0] getNet]
    set x 0; set y 0
    foreach pin $sinks { lassign [[$pin getInst] getLocation] ix iy; incr x $ix; incr y $iy }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    # The chain's last buffer drives the leaf's registers, so it is as large as the leaf's own driver,
    # which now drives the chain's first buffer alone; a BUFx2 there took 27.6 ps at FF (r97d).
    set leaf_master [[[net_driver_iterm $leaf] getInst] getMaster]
    if {![string match BUF* [$leaf_master getName]]} { set leaf_master [[ord::get_db] findMaster $settings(eco_skew_drive_buffer)] }
    set cells [concat [lrepeat [expr {$length - 1}] $delay_master] [list $leaf_master]]
    set from [buffer_chain $leaf $cells eco_skew_buffer_${chain_count} eco_skew_net_${chain_count} $x $y 1]
    foreach pin $sinks {
        $pin disconnect
        $pin connect $from
    }
    lappend touched_nets $leaf
    incr chain_count
}
# Inputs that a moved clock leaves short of hold get hold buffers next to their register: scan
# inputs behind a later leaf or after an earlier register, and functional inputs with setup to spare.
set pads {}
foreach {inst pin buffers} $scan_pads {
    set key [list $inst $pin]
    if {![dict exists $pads $key] || [dict get $pads $key] < $buffers} { dict set pads $key $buffers }
}
set pad_count 0
dict for {key buffers} $pads {
    lassign $key inst pin
    set input [$inst findITerm $pin]
    set from [$input getNet]
    lappend touched_nets $from
    # Next to the pin, which on a partition is far from the instance's origin.
    set box [$input getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set from [buffer_chain $from [lrepeat $buffers $delay_master] eco_hold_buffer_${pad_count} eco_hold_net_${pad_count} $x $y 0]
    $input disconnect
    $input connect $from
    puts "ECO: [$inst getName]/$pin behind $buffers hold buffers"
    incr pad_count
}
# Port registers: split leaves, then the chain ahead of the root.
set split_count 0
foreach leaf_inst $port_splits {
    set leaf_net [[$leaf_inst findITerm Y] getNet]
    lassign [$leaf_inst getLocation] lx ly
    set far {}
    foreach sink [$leaf_net getITerms] {
        if {[$sink isOutputSignal]} continue
        lassign [[$sink getInst] getLocation] sx sy
        lappend far [list $sink [expr {abs($sx - $lx) + abs($sy - $ly)}]]
    }
    set far [lsort -integer -index 1 -decreasing $far]
    set moving [lmap entry [lrange $far 0 [expr {[llength $far] / 2 - 1}]] { lindex $entry 0 }]
    set twin [odb::dbInst_create $block [$leaf_inst getMaster] eco_port_leaf_$split_count]
    set twin_net [odb::dbNet_create $block eco_port_leaf_net_$split_count]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$leaf_inst findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    set x 0; set y 0
    foreach sink $moving {
        lassign [[$sink getInst] getLocation] sx sy
        incr x $sx; incr y $sy
        $sink disconnect
        $sink connect $twin_net
    }
    $twin setLocation [expr {$x / [llength $moving]}] [expr {$y / [llength $moving]}]
    $twin setPlacementStatus PLACED
    lappend moved $twin
    lappend touched_nets $leaf_net [[$leaf_inst findITerm A] getNet]
    incr split_count
}
if {$port_chain} {
    set input [$root findITerm A]
    set from [$input getNet]
    lappend touched_nets $from
    lassign [$root getLocation] x y
    set from [buffer_chain $from [lrepeat $port_chain $port_delay_master] eco_port_delay eco_port_delay_net $x $y 1]
    $input disconnect
    $input connect $from
    puts "ECO: port registers behind $port_chain more delay buffers"
}
# A hold buffer taken out: its loads go on its input net.
foreach name $port_trims {
    set inst [$block findInst $name]
    set from [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} { $iterm disconnect }
    }
    odb::dbInst_destroy $inst
    # Two trimmed buffers in a row: the first one's input net goes with the second.
    set touched_nets [lsearch -all -inline -not -exact $touched_nets $output]
    # A kept load, such as a port buffer, is released while its input moves to the new net.
    set kept [lmap load $loads { expr {[[$load getInst] isDoNotTouch] ? [$load getInst] : [continue]} }]
    foreach cell $kept { $cell setDoNotTouch 0 }
    odb::dbNet_destroy $output
    foreach load $loads { $load connect $from }
    foreach cell $kept { $cell setDoNotTouch 1 }
    lappend touched_nets $from
}
if {[llength $port_removed]} {
    set input [$root findITerm A]
    set from [[[lindex $port_removed end] findITerm A] getNet]
    $input disconnect
    foreach inst $port_removed {
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} { $iterm disconnect }
        }
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            set touched_nets [lsearch -all -inline -exact -not $touched_nets $output]
            odb::dbNet_destroy $output
        }
    }
    $input connect $from
    lappend touched_nets $from
    puts "ECO: port registers behind [llength $port_removed] fewer delay buffers"
}

# Earlier: the register joins a net higher up its tree.
foreach {inst up} $skew_early {
    set clk [$inst findITerm CLK]
    set leaf [$clk getNet]
    $clk disconnect
    $clk connect $up
    lappend touched_nets $leaf $up
}

if {$edits} {
    global_connect
    # Only the new cells are legalized: every other cell is locked around the placer.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $moved $inst] >= 0} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    foreach inst $moved {
        set_dont_touch [get_cells [$inst getName]]
        lassign [$inst getLocation] x y
        puts [format "ECO: %s legalized at (%.2f, %.2f)" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    # The old wire ran from the old driver to the pin.
    foreach net [lsort -unique $touched_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    lassign [split $settings(signal_layers) -] bottom top
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1 \
        -output_drc $build/reports/9_eco_drc.rpt
}

# The database is written before extraction, which drops the router's patches.
write_stage 9_eco
extract_parasitics -for_timing
report_stage 9_eco extracted
if {[llength $partitions]} { facing_means }
foreach inst $partitions {
    lassign [partition_offsets $inst] offset_slow offset_fast
    puts [format "ECO: %s registers %+.1f ps from their target at SS and %+.1f at FF after the stage" [$inst getName] $offset_slow $offset_fast]
}
report_check_types -max_slew -max_capacitance -violators > $build/reports/9_eco_limits.txt
