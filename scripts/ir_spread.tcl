proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc read_lines {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    return $lines
}

foreach name {IR_LEFS IR_DEF IR_POWER IR_BLOCKS IR_LIMITS IR_SOURCES IR_RC IR_SUPPLY IR_OUT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set out $::env(IR_OUT)
file mkdir $out
set supply $::env(IR_SUPPLY)

# LIMIT AND MACRO POWER
set limit_pct {}
set macro_mw [dict create]
foreach line [read_lines $::env(IR_LIMITS)] {
    if {[regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*$} $line -> value]} { set limit_pct $value }
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)\s*$} $line -> master value]} { dict set macro_mw $master $value }
}
if {$limit_pct eq ""} { fail "no ir_drop_pct in $::env(IR_LIMITS)" }

# HARDENED BLOCKS
# Each partition draws the power of its own sign-off run.
package require json
set block_mw [dict create]
foreach {master report} $::env(IR_BLOCKS) {
    set figures [dict get [json::json2dict [join [read_lines $report] "\n"]] figures]
    if {![dict exists $figures power_mw]} { fail "no power_mw in $report" }
    dict set block_mw $master [dict get $figures power_mw]
}

# INSTANCE POWER
set watts [dict create]
set lines [read_lines $::env(IR_POWER)]
if {[lindex $lines 0] ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "unexpected header in $::env(IR_POWER)"
}
foreach line [lrange $lines 1 end] {
    if {$line eq ""} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
        fail "unparsed line in $::env(IR_POWER): $line"
    }
    dict set watts [lindex $fields 0] [lindex $fields 5]
}

# FEED POINTS
set sources [dict create VDD {} VSS {}]
set net {}
foreach line [read_lines $::env(IR_SOURCES)] {
    if {[regexp {^\s*(#.*)?$} $line] || [regexp {^\[power\]$} $line]} continue
    if {[regexp {^sources\.(\S+) = \[$} $line -> net]} continue
    if {$line eq "\]"} { set net {}; continue }
    if {$net ne "" && [regexp {^\s*\["(\w+)", ([0-9.]+), ([0-9.]+)\],$} $line -> layer x y]} {
        dict lappend sources $net [list $layer $x $y]
        continue
    }
    fail "unparsed line in $::env(IR_SOURCES): $line"
}

# DESIGN
foreach lef $::env(IR_LEFS) { read_lef $lef }
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# RESISTANCE
# The kit's figures are per micron of a minimum-width wire and per cut. It gives M8 and M9 none, so
# they take M7's sheet resistance, which is above the extraction rules' figures for them.
foreach line [read_lines $::env(IR_RC)] {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name kohm]} {
        set layer [$tech findLayer $name]
        $layer setResistance [expr {$kohm * 1000.0 * [$layer getWidth] / double($dbu)}]
    } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> name kohm]} {
        [$tech findLayer $name] setResistance [expr {$kohm * 1000.0}]
    }
}
foreach name {M8 M9} { [$tech findLayer $name] setResistance [[$tech findLayer M7] getResistance] }

# CURRENT SINKS
# The solver joins a macro's whole current at one node to a single point of each pin shape. Each
# block instead draws its power through every via that lands on its pins, an equal share at each,
# as its own grid spreads it. The pins stay in the network as plain wires.
set sink_lef $out/sinks.lef
set handle [open $sink_lef w]
puts $handle "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set name [$layer getName]
    puts $handle "MACRO ir_sink_$name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.064 BY 0.064 ;"
    foreach {pin use} {VDD POWER VSS GROUND} {
        puts $handle "  PIN $pin\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $name ;\n        RECT 0 0 0.064 0.064 ;\n    END\n  END $pin"
    }
    puts $handle "END ir_sink_$name"
}
puts $handle "END LIBRARY"
close $handle
read_lef $sink_lef

# The power report names instances without the DEF's escapes.
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc via_master {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    return $via
}

set report [open $out/report.txt w]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set sink_count 0
set sink_of [dict create]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { fail "no net $net_name" }
    set vias {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            lappend vias [list [[via_master $box] getBottomLayer] \
                [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    foreach inst $macros {
        set master [[$inst getMaster] getName]
        set iterm [$inst findITerm $net_name]
        if {$iterm eq "NULL" || [$iterm getNet] ne $net} { fail "[$inst getName] has no $net_name pin on $net_name" }
        if {[dict exists $block_mw $master]} {
            set power [expr {[dict get $block_mw $master] / 1000.0}]
        } elseif {[dict exists $watts [plain_name $inst]]} {
            set power [dict get $watts [plain_name $inst]]
            if {[dict exists $macro_mw $master]} { set power [expr {$power + [dict get $macro_mw $master] / 1000.0}] }
        } else {
            fail "no power for [$inst getName]"
        }

        set shapes {}
        foreach item [$iterm getGeometries] {
            lassign $item layer rect
            lappend shapes [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
        set bounds [$inst getBBox]
        set sites {}
        foreach via $vias {
            lassign $via bottom x y
            if {$x < [$bounds xMin] || $x > [$bounds xMax] || $y < [$bounds yMin] || $y > [$bounds yMax]} continue
            foreach shape $shapes {
                lassign $shape layer x0 y0 x1 y1
                if {$layer eq $bottom && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    lappend sites [list [$layer getName] $x $y]
                    break
                }
            }
        }
        if {[llength $sites] == 0} { fail "[$inst getName] has no via on its $net_name pins" }

        $iterm disconnect
        set wire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes { odb::dbSBox_create $wire {*}$shape STRIPE }
        set share [expr {$power / [llength $sites]}]
        foreach site $sites {
            lassign $site layer x y
            set sink [odb::dbInst_create $block [[ord::get_db] findMaster ir_sink_$layer] ir_sink_[incr sink_count]]
            $sink setLocation [expr {$x - 32}] [expr {$y - 32}]
            $sink setPlacementStatus FIRM
            [$sink findITerm $net_name] connect $net
            dict set watts [$sink getName] $share
            dict set sink_of [$sink getName] [$inst getName]
        }
        puts $report [format "%-40s %-4s %8.3f mW over %4d vias" [$inst getName] $net_name [expr {$power * 1000}] [llength $sites]]
    }
}

# FEEDS
# Each feed point becomes a square as wide as the points' spacing along the strap, so that the
# points under a pad cover its strap.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {[llength [$net getBTerms]] > 0} { fail "$net_name has pins of its own; the check feeds it at the sources alone" }
    if {[llength [dict get $sources $net_name]] == 0} { fail "no sources for $net_name in $::env(IR_SOURCES)" }
    set port [odb::dbBTerm_create $net ir_source_$net_name]
    set pin [odb::dbBPin_create $port]
    set half [expr {round(0.8 * $dbu)}]
    foreach source [dict get $sources $net_name] {
        lassign $source layer x y
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    }
    $pin setPlacementStatus FIRM
}

# POWER OF EVERY SUPPLIED INSTANCE
set scene [sta::cmd_scene]
set missing 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[dict exists $watts $name]} {
        psm::set_inst_power $inst $scene [dict get $watts $name]
    } elseif {[$inst findITerm VDD] ne "NULL" || [$inst findITerm VSS] ne "NULL"} {
        if {![[$inst getMaster] isBlock]} { incr missing }
    }
}
if {$missing > 0} { fail "$missing supplied instances have no power in $::env(IR_POWER)" }

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set limit_v [expr {$limit_pct / 100.0 * $supply}]
set verdict PASS
foreach {net_name level} [list VDD $supply VSS 0] {
    set voltages $out/$net_name.voltage.csv
    file delete $voltages
    set options [list -net $net_name -voltage_file $voltages]
    if {[info exists ::env(IR_CURRENTS)]} { lappend options -enable_em -em_outfile $out/$net_name.current.csv }
    if {[catch {analyze_power_grid {*}$options} error]} { fail "analysis of $net_name: $error" }
    set worst 0.0
    set worst_line {}
    set worst_block [dict create]
    set worst_cell {0.0}
    set nodes 0
    foreach line [lrange [read_lines $voltages] 1 end] {
        if {$line eq ""} continue
        set fields [split $line ","]
        if {[llength $fields] != 6} { fail "unparsed line in $voltages: $line" }
        lassign $fields name terminal layer x y volts
        set drop [expr {abs($volts - $level)}]
        incr nodes
        if {$drop > $worst} {
            set worst $drop
            set worst_line "$name at ($x, $y)"
        }
        if {[dict exists $sink_of $name]} {
            set owner [dict get $sink_of $name]
            if {![dict exists $worst_block $owner] || $drop > [lindex [dict get $worst_block $owner] 0]} {
                dict set worst_block $owner [list $drop $x $y]
            }
        } elseif {$drop > [lindex $worst_cell 0]} {
            set worst_cell [list $drop $name $x $y]
        }
    }
    if {$nodes == 0} { fail "no nodes in $voltages" }
    dict for {owner found} $worst_block {
        lassign $found drop x y
        puts $report [format "%-40s %-4s worst via %6.2f mV at (%s, %s)" $owner $net_name [expr {$drop * 1000}] $x $y]
    }
    lassign $worst_cell drop name x y
    puts $report [format "%-40s %-4s worst cell %6.2f mV at (%s, %s)" $name $net_name [expr {$drop * 1000}] $x $y]
    set status [expr {$worst <= $limit_v ? "PASS" : "FAIL"}]
    if {$status eq "FAIL"} { set verdict FAIL }
    set line [format "%s drop/%s %.3f %% (at most %s), %.2f mV at %s" \
        $status $net_name [expr {$worst / $supply * 100}] $limit_pct [expr {$worst * 1000}] $worst_line]
    puts $report $line
    puts $line
}
close $report
puts "IR SPREAD $verdict"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
