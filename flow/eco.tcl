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

set moved {}
set touched_nets {}
set core [$block getCoreArea]
set master [[ord::get_db] findMaster $settings(port_buffer)]
set_global_routing_layer_adjustment $settings(signal_layers) $settings(layer_adjustment)
if {[info exists settings(layer_adjustments)]} {
    foreach {layer adjustment} $settings(layer_adjustments) { set_global_routing_layer_adjustment $layer $adjustment }
}
if {[llength $late]} { global_route -start_incremental }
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

if {[llength $moved]} {
    global_connect
    # Only the new cells are legalized: every other cell is locked around the placer.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [string match eco_port_buffer_* [$inst getName]]} continue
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
    foreach net $touched_nets {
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
report_check_types -max_slew -max_capacitance -violators > $build/reports/9_eco_limits.txt
