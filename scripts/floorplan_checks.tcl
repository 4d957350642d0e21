set level $::env(LEVEL)
set flow [file join [file dirname [info script]] .. flow]
source $flow/tile.tcl
source $flow/$level/settings.tcl

foreach lef $::env(TECH_LEF) { read_lef -tech $lef }
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef -library $lef }
if {[info exists ::env(BLOCK_LEFS)]} { foreach lef $::env(BLOCK_LEFS) { read_lef -library $lef } }
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

# TARGETS OF THE SPECIFICATION
array set target_utilization {lane_cluster 62.0 message_bank 53.0}
# The late revision's bank is implemented again in its smaller outline, at 58%.
if {$tile(revision) eq "b"} { set target_utilization(message_bank) 58.0 }
set utilization_tolerance 3.0
set channel_limit 12.0
set slvt_limit 25.0
array set signal_top_layer {lane_cluster M6 message_bank M6 hasp_fec M7}
array set supply_top_layer {lane_cluster M6 message_bank M6 hasp_fec M9}
set sram_masters {fakeram7_64x256 fakeram_256x64 fakeram_256x128 fakeregfile_64x64}
array set mirrored_masters {
    lane_cluster {fakeram7_64x256}
    message_bank {fakeram_256x128 fakeram_256x64}
    hasp_fec {fakeregfile_64x64}
}

proc result {name ok detail} {
    puts [format "%-4s %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

proc um {value} { expr {$value / $::dbu} }
proc box_um {box} { list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] }
proc overlap {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
proc clip {box limit} {
    list [expr {max([lindex $box 0], [lindex $limit 0])}] [expr {max([lindex $box 1], [lindex $limit 1])}] \
         [expr {min([lindex $box 2], [lindex $limit 2])}] [expr {min([lindex $box 3], [lindex $limit 3])}]
}

# Area of the union of boxes, by coordinate compression.
proc union_area {boxes} {
    set xs [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
    set ys [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs $i+1]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y0 [lindex $ys $j]
            set y1 [lindex $ys $j+1]
            foreach box $boxes {
                if {[lindex $box 0] <= $x0 && $x1 <= [lindex $box 2] && [lindex $box 1] <= $y0 && $y1 <= [lindex $box 3]} {
                    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return $area
}

# The side of a placed macro on which its signal pins lie.
proc pin_side {inst} {
    set box [$inst getBBox]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$iterm getBBox]
        lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
        lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    set gaps [list [list west [expr {[tcl::mathfunc::min {*}$xs] - [$box xMin]}]] \
                   [list east [expr {[$box xMax] - [tcl::mathfunc::max {*}$xs]}]] \
                   [list south [expr {[tcl::mathfunc::min {*}$ys] - [$box yMin]}]] \
                   [list north [expr {[$box yMax] - [tcl::mathfunc::max {*}$ys]}]]]
    lindex [lsort -integer -index 1 $gaps] 0 0
}

# Macro box with its halos: 2 um all round and the wider halo on the pin side.
proc halo_box {inst halo pin_halo} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set box [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    switch [pin_side $inst] {
        west  { lset box 0 [expr {$x0 - $pin_halo}] }
        east  { lset box 2 [expr {$x1 + $pin_halo}] }
        south { lset box 1 [expr {$y0 - $pin_halo}] }
        north { lset box 3 [expr {$y1 + $pin_halo}] }
    }
    return $box
}

set macros {}
set srams {}
set partitions {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        if {[$master getName] in $sram_masters} { lappend srams $inst } else { lappend partitions $inst }
    } elseif {![string match *TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
        lappend cells $inst
    }
}
set core_box [box_um $core]
set notch {}
if {[info exists settings(notch)]} { set notch $settings(notch) }

# UTILIZATION
# Standard-cell area over the core area left free by macros, their halos and the notch.
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set taken {}
foreach inst $srams { lappend taken [clip [halo_box $inst $settings(halo) $settings(pin_halo)] $core_box] }
foreach inst $partitions { lappend taken [clip [halo_box $inst $settings(halo) 0] $core_box] }
if {[llength $notch]} { lappend taken [clip $notch $core_box] }
set core_area [expr {([lindex $core_box 2] - [lindex $core_box 0]) * ([lindex $core_box 3] - [lindex $core_box 1])}]
set free_area [expr {$core_area - [union_area $taken]}]
set utilization [expr {100.0 * $cell_area / $free_area}]
set figure [format "%.1f%% (%.0f um2 of cells over %.0f um2 free)" $utilization $cell_area $free_area]
if {[info exists target_utilization($level)]} {
    set goal $target_utilization($level)
    result utilization [expr {abs($utilization - $goal) <= $utilization_tolerance}] "$figure, target $goal% +- $utilization_tolerance"
} else {
    result utilization 1 "$figure, no target for this level"
}

# SLVT SHARE
set slvt 0
foreach inst $cells { if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt } }
set share [expr {[llength $cells] ? 100.0 * $slvt / [llength $cells] : 0.0}]
result slvt_share [expr {[llength $cells] > 0 && $share <= $slvt_limit}] [format "%.1f%% of %d cells, limit %.0f%%" $share [llength $cells] $slvt_limit]

# KEEP-OUTS
# No cell in the 2 um halo of a macro, only buffers in the SRAMs' wider pin-side halo (kept for
# hold buffers), and at the top nothing in the notch on any layer.
# Timing repair also takes the kit's clock inverters (CKINVDC) for data paths.
proc is_buffer {inst} { regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName] }
set intruders 0
set buffers 0
set halo_boxes [lmap inst $macros { halo_box $inst $settings(halo) 0 }]
set pin_boxes [lmap inst $srams { halo_box $inst $settings(halo) $settings(pin_halo) }]
foreach inst $cells {
    set box [box_um [$inst getBBox]]
    set hit 0
    foreach halo $halo_boxes { if {[overlap $box $halo]} { set hit 1; break } }
    if {!$hit} {
        foreach halo $pin_boxes { if {[overlap $box $halo]} { set hit [expr {[is_buffer $inst] ? 2 : 1}]; break } }
    }
    if {$hit == 1} { incr intruders }
    if {$hit == 2} { incr buffers }
}
set detail "$intruders cells in macro halos, $buffers buffers in pin-side halos"
set ok [expr {$intruders == 0}]
if {[llength $notch]} {
    set inside 0
    foreach inst [$block getInsts] { if {[overlap [box_um [$inst getBBox]] $notch]} { incr inside } }
    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [box_um [$obstruction getBBox]]
        if {abs([lindex $box 0] - [lindex $notch 0]) < 0.01 && abs([lindex $box 1] - [lindex $notch 1]) < 0.01 &&
            [lindex $box 2] >= [lindex $notch 2] - 0.01 && [lindex $box 3] >= [lindex $notch 3] - 0.01} {
            lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
        }
    }
    set unblocked {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} { lappend unblocked [$layer getName] }
    }
    set supply 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] { if {[overlap [box_um $wire] $notch]} { incr supply } }
        }
    }
    set rows 0
    foreach row [$block getRows] { if {[overlap [box_um [$row getBBox]] $notch]} { incr rows } }
    append detail ", notch: $inside instances, $rows rows, $supply supply shapes, unblocked layers {$unblocked}"
    set ok [expr {$ok && $inside == 0 && $rows == 0 && $supply == 0 && [llength $unblocked] == 0}]
}
result keepouts $ok $detail

# PIN SIDES
proc pin_box {bterm} { box_um [[lindex [$bterm getBPins] 0] getBBox] }
proc on_edge {box edge} {
    lassign [box_um [[ord::get_db_block] getDieArea]] x0 y0 x1 y1
    switch $edge {
        north { expr {abs([lindex $box 3] - $y1) < 0.001} }
        south { expr {abs([lindex $box 1] - $y0) < 0.001} }
        west  { expr {abs([lindex $box 0] - $x0) < 0.001} }
        east  { expr {abs([lindex $box 2] - $x1) < 0.001} }
    }
}
set wrong {}
set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} { lappend wrong "$name:unplaced"; continue }
    incr placed
    set box [pin_box $bterm]
    set x [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
    switch $level {
        lane_cluster { set ok [on_edge $box north] }
        message_bank {
            if {[regexp {^c([0-3])_} $name -> cluster]} {
                set from [expr {$tile(cluster$cluster,x) - $tile(bank,x)}]
                set edge [expr {$tile(cluster$cluster,orient) eq "MX" ? "north" : "south"}]
                set ok [expr {[on_edge $box $edge] && $x >= $from && $x <= $from + $tile(cluster_width)}]
            } elseif {[string match m_bits_* $name]} {
                set ok [expr {[on_edge $box north] && $x >= $tile(notch_x) - $tile(bank,x)}]
            } else {
                set ok [on_edge $box north]
            }
        }
        hasp_fec {
            if {[regexp {^(link_clk|link_rst_n|s_llr_)} $name]} {
                set ok [on_edge $box west]
            } elseif {[regexp {^(clk|rst_n|scan_en|test_mode|scan_in|scan_out)} $name]} {
                set ok [on_edge $box south]
            } elseif {[string match m_bits_* $name]} {
                set ok [expr {[lindex $box 3] <= $tile(notch_floor) && [lindex $box 3] >= $tile(notch_floor) - 0.5 &&
                              $x > $tile(notch_x) && $x < $tile(die_width)}]
            } else {
                set ok 0
            }
            if {[on_edge $box east]} { set ok 0 }
        }
    }
    if {!$ok} { lappend wrong $name }
}
set misaligned 0
if {$level eq "hasp_fec"} {
    # Partition pins joined by one top net face each other across the channel, within 2.5 um
    # (sidebands that only one side has can shift the others by a few slots).
    foreach net [$block getNets] {
        set ends [lmap iterm [$net getITerms] {
            if {![[[$iterm getInst] getMaster] isBlock] || [[[$iterm getInst] getMaster] getName] in $sram_masters} continue
            set iterm
        }]
        if {[llength $ends] != 2 || [llength [$net getITerms]] != 2} continue
        set a [lindex [[lindex $ends 0] getBBox] 0]
        set xa [expr {([[[lindex $ends 0] getBBox] xMin] + [[[lindex $ends 0] getBBox] xMax]) / 2}]
        set xb [expr {([[[lindex $ends 1] getBBox] xMin] + [[[lindex $ends 1] getBBox] xMax]) / 2}]
        if {abs($xa - $xb) > 2500} { incr misaligned }
    }
}
result pin_sides [expr {[llength $wrong] == 0 && $misaligned == 0 && $placed > 0}] \
    "$placed pins, [llength $wrong] on a wrong side[expr {[llength $wrong] ? " ([lrange $wrong 0 4])" : ""}], $misaligned partition nets not straight"

# MACRO ORIENTATION
# No macro is rotated. SRAMs of the mirrored kinds share a pin channel with a mirrored partner;
# every other SRAM faces free core. Clusters face the bank across one channel.
set bad {}
foreach inst $srams {
    set orient [$inst getOrient]
    set name [$inst getName]
    if {$orient ni {R0 MX MY R180}} { lappend bad "$name:$orient"; continue }
    set side [pin_side $inst]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set partner 0
    foreach other $srams {
        if {$other eq $inst || [pin_side $other] ne [dict get {west east east west north south south north} $side]} continue
        lassign [box_um [$other getBBox]] ox0 oy0 ox1 oy1
        set gap [expr {$side eq "west" ? $x0 - $ox1 : ($side eq "east" ? $ox0 - $x1 : ($side eq "south" ? $y0 - $oy1 : $oy0 - $y1))}]
        if {abs($gap - 2 * $settings(pin_halo)) < 0.2 && $oy0 < $y1 && $y0 < $oy1} { set partner 1 }
    }
    set facing_edge [expr {($side eq "west" && $x0 - [lindex $core_box 0] < $settings(pin_halo)) ||
                           ($side eq "east" && [lindex $core_box 2] - $x1 < $settings(pin_halo))}]
    if {[[$inst getMaster] getName] in $mirrored_masters($level)} {
        if {!$partner} { lappend bad "$name:no partner" }
    } elseif {$facing_edge} {
        lappend bad "$name:pins face the core edge"
    }
}
set bank [lsearch -inline -all [lmap inst $partitions { if {[[$inst getMaster] getName] eq "message_bank"} { set inst } else continue }] *]
foreach inst $partitions {
    set orient [$inst getOrient]
    if {$orient ni {R0 MX}} { lappend bad "[$inst getName]:$orient"; continue }
    if {[[$inst getMaster] getName] ne "lane_cluster" || ![llength $bank]} continue
    set side [pin_side $inst]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lassign [box_um [[lindex $bank 0] getBBox]] bx0 by0 bx1 by1
    set faces [expr {($side eq "north" && $by0 - $y1 > 0 && $by0 - $y1 <= $channel_limit) ||
                     ($side eq "south" && $y0 - $by1 > 0 && $y0 - $by1 <= $channel_limit)}]
    if {!$faces} { lappend bad "[$inst getName]:pins $side, not facing the bank" }
}
result macro_orientation [expr {[llength $bad] == 0 && [llength $macros] > 0}] \
    "[llength $macros] macros, [llength $bad] wrong[expr {[llength $bad] ? " ([lrange $bad 0 3])" : ""}]"

# CHANNELS
# Between partitions that face each other, the gap is at most the specification's 12 um.
if {[llength $partitions] > 1} {
    set widest 0.0
    set pairs 0
    foreach a $partitions {
        lassign [box_um [$a getBBox]] ax0 ay0 ax1 ay1
        foreach b $partitions {
            if {$a eq $b} continue
            lassign [box_um [$b getBBox]] bx0 by0 bx1 by1
            set gap ""
            if {$ax0 < $bx1 && $bx0 < $ax1 && $by0 >= $ay1} { set gap [expr {$by0 - $ay1}] }
            if {$ay0 < $by1 && $by0 < $ay1 && $bx0 >= $ax1} { set gap [expr {$bx0 - $ax1}] }
            if {$gap eq ""} continue
            # Only the nearest neighbour on that side counts.
            set nearer 0
            foreach c $partitions {
                if {$c eq $a || $c eq $b} continue
                lassign [box_um [$c getBBox]] cx0 cy0 cx1 cy1
                if {$by0 >= $ay1 && $cx0 < $ax1 && $ax0 < $cx1 && $cy0 >= $ay1 && $cy0 < $by0} { set nearer 1 }
                if {$bx0 >= $ax1 && $cy0 < $ay1 && $ay0 < $cy1 && $cx0 >= $ax1 && $cx0 < $bx0} { set nearer 1 }
            }
            if {$nearer} continue
            incr pairs
            set widest [expr {max($widest, $gap)}]
        }
    }
    result channels [expr {$pairs > 0 && $widest <= $channel_limit}] [format "%d facing pairs, widest %.2f um, limit %.0f um" $pairs $widest $channel_limit]
}

# ROUTING LAYERS
# Pins and signal routes stay at or below the level's top layer, supply wires at or below its
# supply layer; the top's own supply reaches M9.
proc level_of {name} { [[ord::get_db_tech] findLayer $name] getRoutingLevel }
set signal_limit [level_of $signal_top_layer($level)]
set supply_limit [level_of $supply_top_layer($level)]
set high {}
lassign [split $settings(signal_layers) -] low_layer high_layer
if {[level_of $high_layer] > $signal_limit} { lappend high "settings:$high_layer" }
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[level_of $layer] > $supply_limit} { lappend high "[$bterm getName]:$layer" }
            } elseif {[level_of $layer] > $signal_limit} { lappend high "[$bterm getName]:$layer" }
        }
    }
}
set supply_layers {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer eq "NULL" || $layer eq ""} continue
            if {[$layer getType] ne "ROUTING"} continue
            if {[$layer getName] ni $supply_layers} { lappend supply_layers [$layer getName] }
            if {[$layer getRoutingLevel] > $supply_limit} { lappend high "[$net getName]:[$layer getName]" }
        }
    }
}
if {$level eq "hasp_fec" && ("M8" ni $supply_layers || "M9" ni $supply_layers)} { lappend high "supply without M8/M9" }
set guides "no routes yet"
if {[info exists ::env(CHECK_GUIDES)] && [file exists $::env(CHECK_GUIDES)]} {
    set above 0
    set total 0
    set channel [open $::env(CHECK_GUIDES)]
    while {[gets $channel line] >= 0} {
        if {[llength $line] == 5} {
            incr total
            if {[level_of [lindex $line 4]] > $signal_limit} { incr above }
        }
    }
    close $channel
    if {$above} { lappend high "$above guides above $signal_top_layer($level)" }
    set guides "$total route guides"
}
result routing_layers [expr {[llength $high] == 0}] \
    "signal up to $signal_top_layer($level), supply up to $supply_top_layer($level) on {[lsort $supply_layers]}, $guides[expr {[llength $high] ? ", over: [lrange $high 0 4]" : ""}]"

# SCAN CHAINS
# Each chain runs from its scan input through SI and QN to the AND with the scan enable at its
# scan output, reaches every scan flop once, and does not end on a synchronizer's first stage.
# A scan input reaches nothing but the SI pin of its chain's first flop.
# Loads of a net, seen through the buffers and inverters that repair put into it.
proc chain_loads {net {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] && $depth < 32} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[chain_loads [$out getNet] [expr {$depth + 1}]] }
            }
        } else {
            lappend found $inst [[$iterm getMTerm] getName]
        }
    }
    return $found
}
proc reaches_port {net name {depth 0}} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $name} { return 1 } }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![is_buffer $inst] || $depth >= 32} continue
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [reaches_port [$out getNet] $name [expr {$depth + 1}]]} { return 1 }
        }
    }
    return 0
}
set scan_flops [lmap inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { set inst } else continue }]
set reached 0
set chain_faults {}
set lengths {}
dict for {root chains} $settings(scan_chains) {
    foreach index $chains {
        set net [[$block findBTerm "scan_in\[$index\]"] getNet]
        set other [lmap {inst pin} [chain_loads $net] { if {$pin eq "SI"} continue; list [$inst getName] $pin }]
        if {[llength $other]} { lappend chain_faults "$index:scan input also reaches $other" }
        set length 0
        set last ""
        set end ""
        while {$net ne "NULL" && $net ne "" && $length <= [llength $scan_flops]} {
            set next ""
            foreach {inst pin} [chain_loads $net] {
                if {$pin eq "SI"} { set next $inst }
                if {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"} { set end $inst }
            }
            if {$next eq ""} break
            incr length
            set last $next
            set net [[$next findITerm QN] getNet]
        }
        set fault ""
        if {$end eq "" || $length == 0} {
            set fault "$index:open"
        } elseif {![reaches_port [[$end findITerm Y] getNet] "scan_out\[$index\]"]} {
            set fault "$index:port"
        } elseif {[string match *first_stage* [$last getName]]} {
            set fault "$index:ends on [$last getName]"
        }
        if {$fault ne ""} { lappend chain_faults $fault }
        lappend lengths $length
        incr reached $length
    }
}
result scan_chains [expr {[llength $chain_faults] == 0 && $reached == [llength $scan_flops] && $reached > 0}] \
    "[llength $lengths] chains of {$lengths} flops, $reached of [llength $scan_flops] scan flops reached[expr {[llength $chain_faults] ? ", broken: $chain_faults" : ""}]"

puts "CHECKS [expr {$failures ? "FAILED ($failures)" : "PASSED"}]"
exit [expr {$failures ? 1 : 0}]
