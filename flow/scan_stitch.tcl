source [file join [file dirname [info script]] load.tcl]
read_stage 4_global_place

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

# CLOCK ROOTS
# The port that a flop's clock comes from, through buffers, inverters and clock gates.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set input ""
        foreach candidate {CLK A} {
            set found [$cell findITerm $candidate]
            if {$found ne "NULL" && $found ne ""} { set input $found; break }
        }
        if {$input eq ""} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SCAN FLOPS BY DOMAIN
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $settings(scan_chains) $root]} { error "scan flop [$inst getName] is clocked from '$root', which has no chain" }
    dict lappend domains $root $inst
}

# CHAIN ORDER
# A domain's flops are cut into as many horizontal bands as it has chains, and each band is
# walked in rows of about 5 um, alternately east and west, so that chain wires stay short.
proc order_band {insts row_dbu} {
    set rows [dict create]
    foreach inst $insts {
        lassign [location $inst] x y
        dict lappend rows [expr {$y / $row_dbu}] [list $x $inst]
    }
    set order {}
    set east 1
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 0 [dict get $rows $row]]
        if {!$east} { set sorted [lreverse $sorted] }
        foreach entry $sorted { lappend order [lindex $entry 1] }
        set east [expr {!$east}]
    }
    return $order
}

proc connect_port {name net} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL" && $old ne ""} {
        $bterm disconnect
        # The RTL ties scan outputs low; the tie cell goes once nothing else reads it.
        foreach iterm [$old getITerms] {
            set cell [$iterm getInst]
            if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $cell
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
    $bterm connect $net
}

# BASE ORDER
# A later revision of a frozen netlist keeps the base revision's chains flop for flop, given one
# list a line (index, then flops), because the frozen netlist check allows no rewired chain.
set base_order [dict create]
if {[info exists ::env(SCAN_ORDER)]} {
    set channel [open $::env(SCAN_ORDER)]
    while {[gets $channel line] >= 0} { dict set base_order [lindex $line 0] [lrange $line 1 end] }
    close $channel
}

set chain_report {}
dict for {root insts} $domains {
    set chains [dict get $settings(scan_chains) $root]
    set by_y [lsort -integer -index 0 [lmap inst $insts { list [lindex [location $inst] 1] $inst }]]
    set count [llength $chains]
    set size [expr {int(ceil(double([llength $by_y]) / $count))}]
    set stitched 0
    set members [dict create]
    foreach inst $insts { dict set members [$inst getName] 1 }
    for {set k 0} {$k < $count} {incr k} {
        set index [lindex $chains $k]
        if {[dict size $base_order]} {
            if {![dict exists $base_order $index]} { error "no base order for chain $index" }
            set chain {}
            foreach name [dict get $base_order $index] {
                if {![dict exists $members $name]} { error "chain $index: $name is no scan flop of $root" }
                dict unset members $name
                lappend chain [$block findInst $name]
            }
            incr stitched [llength $chain]
            if {$k == $count - 1 && $stitched != [llength $insts]} {
                error "the base order holds $stitched of the [llength $insts] scan flops of $root"
            }
        } else {
            set band [lmap entry [lrange $by_y [expr {$k * $size}] [expr {($k + 1) * $size - 1}]] { lindex $entry 1 }]
            set chain [order_band $band [expr {5 * $dbu}]]

            # A chain must not end on the first stage of a synchronizer: the last flop that is not
            # one moves to the end.
            for {set last [expr {[llength $chain] - 1}]} {$last >= 0} {incr last -1} {
                if {![string match *first_stage* [[lindex $chain $last] getName]]} break
            }
            if {$last >= 0} { set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]] }
        }

        set input_name "scan_in\[$index\]"
        set input [[$block findBTerm $input_name] getNet]
        if {$input eq "NULL" || $input eq ""} {
            set input [odb::dbNet_create $block scan_in_$index]
            [$block findBTerm $input_name] connect $input
        }
        set previous $input
        foreach inst $chain {
            set si [$inst findITerm SI]
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL" || $previous eq ""} {
                set previous [odb::dbNet_create $block [$inst getName]_scan_q]
                [$inst findITerm QN] connect $previous
            }
        }

        # The interface holds scan outputs low in functional operation, so each chain leaves
        # through an AND with the scan enable, placed at its port.
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster $settings(scan_out_gate)] scan_out_gate_$index]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $scan_enable
        set output [odb::dbNet_create $block scan_out_net_$index]
        [$gate findITerm Y] connect $output
        set port [$block findBTerm "scan_out\[$index\]"]
        set pin_box [[lindex [$port getBPins] 0] getBBox]
        $gate setLocation [expr {min(max([$pin_box xMin], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - 2000)}] \
                          [expr {min(max([$pin_box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - 1000)}]
        $gate setPlacementStatus PLACED
        connect_port "scan_out\[$index\]" $output
        lappend chain_report [format "chain %2d  %-10s %5d flops" $index $root [llength $chain]]
    }
}
global_connect
file mkdir $build/reports
set report [open $build/reports/scan_chains.txt w]
puts $report [join $chain_report \n]
close $report
puts "SCAN STITCH:\n[join $chain_report \n]"

stage_hook scan_stitch
write_stage 5_scan_stitch
