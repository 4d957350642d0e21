set level $::env(LEVEL)
set fault $::env(CHECK_FAULT)
set flow [file join [file dirname [info script]] .. flow]
source $flow/tile.tcl
source $flow/$level/settings.tcl

foreach lef $::env(TECH_LEF) { read_lef -tech $lef }
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef -library $lef }
if {[info exists ::env(BLOCK_LEFS)]} { foreach lef $::env(BLOCK_LEFS) { read_lef -library $lef } }
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

proc first_macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [[$inst getMaster] getName]]} { return $inst }
    }
    error "no macro like $pattern"
}

# FAULTS
# Each one breaks exactly the rule that its check holds.
switch $fault {
    utilization {
        # Cells of half the core's area more, spread over the rows.
        set master [$db findMaster BUFx12f_ASAP7_75t_R]
        set rows [$block getRows]
        set count [expr {int(0.25 * ([$core dx] * [$core dy]) / ([$master getWidth] * [$master getHeight]))}]
        for {set i 0} {$i < $count} {incr i} {
            set row [lindex $rows [expr {$i % [llength $rows]}]]
            set inst [odb::dbInst_create $block $master fault_filler_$i]
            lassign [$row getOrigin] x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
    slvt_share {
        # Every RVT logic cell becomes its SLVT twin.
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {[regexp {^(.*)_ASAP7_75t_R$} $name -> base] && ![string match TAPCELL* $name]} {
                $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
            }
        }
    }
    keepouts {
        # A logic cell moved into the halo of an SRAM, or at the top into the notch.
        set cell ""
        foreach inst [$block getInsts] { if {[string match NAND2* [[$inst getMaster] getName]]} { set cell $inst; break } }
        if {$level eq "hasp_fec"} {
            $cell setLocation [expr {round(($tile(notch_x) + 20) * $dbu)}] [expr {round(($tile(notch_floor) + 20) * $dbu)}]
        } else {
            set box [[first_macro fake*] getBBox]
            $cell setLocation [expr {[$box xMax] + $dbu}] [expr {[$box yMin] + 10 * $dbu}]
        }
    }
    pin_sides {
        # One data pin moved to the east edge.
        set bterm [lindex [lmap b [$block getBTerms] { if {[$b getSigType] in {POWER GROUND}} continue; set b }] 10]
        place_pin -pin_name [$bterm getName] -layer M4 -location [list [expr {double([$core xMax]) / $dbu}] 50] -force_to_die_boundary
    }
    macro_orientation {
        # The first SRAM mirrored in place, so that its pins face away from where they belong.
        set inst [first_macro fake*]
        set box [$inst getBBox]
        set orient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
        $inst setPlacementStatus PLACED
        set x0 [$box xMin]
        set y0 [$box yMin]
        $inst setOrient $orient
        lassign [$inst getLocation] x y
        set moved [$inst getBBox]
        $inst setLocation [expr {$x + $x0 - [$moved xMin]}] [expr {$y + $y0 - [$moved yMin]}]
    }
    channels {
        # The east cluster moved 4 um further east, which widens its channel to 14 um.
        set clusters [lsort -dictionary [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] eq "lane_cluster"} { $inst getName } else continue }]]
        set inst [$block findInst [lindex $clusters 3]]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 4 * $dbu}] $y
    }
    routing_layers {
        # One signal pin raised above the level's top layer.
        set layer [expr {$level eq "hasp_fec" ? "M8" : "M7"}]
        set bterm [lindex [lmap b [$block getBTerms] { if {[$b getSigType] in {POWER GROUND}} continue; set b }] 10]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        place_pin -pin_name [$bterm getName] -layer $layer -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] -force_to_die_boundary
    }
    scan_chains {
        # One flop taken out of its chain.
        foreach inst [$block getInsts] {
            if {[string match SDFH* [[$inst getMaster] getName]]} { [$inst findITerm SI] disconnect; break }
        }
    }
    default { error "no such fault: $fault" }
}

write_db $::env(FAULT_DB)
