source [file join [file dirname [info script]] load.tcl]
read_stage 6_detail_place
read_timing

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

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

# TEST CONTROLS
# scan_en and the clock gates' test enable are constant in both modes, so repair passes their nets
# by, while sign-off still holds them to the slew limit. They are repaired with the controls free;
# the constraints, read again after the tree, hold them once more.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
detailed_placement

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
            if {[regexp {^(BUF|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet] [expr {$inverted ^ [string match INV* $master]}]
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

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc late_arrival {iterm} {
    get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

set ::clock_tree_built 1
estimate_parasitics -placement
set arrivals {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend arrivals [late_arrival [$inst findITerm CLK]] }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "CLOCK TREE: registers' mean late arrival %.1f" $target]

foreach {iterm root} $macro_clocks {
    lassign [pin_center $iterm] x y
    set name [[$iterm getInst] getName]
    regsub -all {[^A-Za-z0-9_]+} $name _ label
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
