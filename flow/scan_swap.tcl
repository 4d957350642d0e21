source [file join [file dirname [info script]] load.tcl]
read_stage 2_floorplan

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and threshold, which keeps D, CLK and QN and
# stores the same value while SE is low. Flops with an asynchronous reset (only in the reset
# synchronizers) have no scan twin and stay out of the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavour]} {
        if {[regexp {^DFF} $master]} { incr kept }
        continue
    }

    # The twin has two more pins, so the cell is made anew under the same name and nets.
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && $net ne "" && [$iterm getSigType] ni {POWER GROUND}} { lappend nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
    foreach {pin net} $nets { [$twin findITerm $pin] connect $net }
    [$twin findITerm SE] connect $scan_enable
    incr swapped
}
puts "SCAN SWAP: $swapped flops swapped to SDFH, $kept other flops left as they are"

# CLOCK GATES IN TEST
# Synthesis ties SE low on the clock gates that it infers, so in shift the flops behind them would
# be clocked only while their functional enable is high. Every such SE joins the test enable
# (test_mode | scan_en) that the clock_gate wrapper gives its own cell.
proc tied_low {net} {
    if {$net eq "NULL" || $net eq ""} { return 1 }
    if {[llength [$net getBTerms]]} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [string match TIELO* [[[$iterm getInst] getMaster] getName]] }
    }
    return 1
}

proc port_net {name} { [[ord::get_db_block] findBTerm $name] getNet }

proc is_test_enable {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inputs {}
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal]} { lappend inputs [$input getNet] }
        }
        return [expr {[llength $inputs] == 2 && [port_net scan_en] in $inputs && [port_net test_mode] in $inputs
                      && [string match OR2* [[[$iterm getInst] getMaster] getName]]}]
    }
    return 0
}

set test_enable ""
set tied {}
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {[tied_low $net]} {
        lappend tied $pin
    } elseif {[is_test_enable $net]} {
        set test_enable $net
    } else {
        error "clock gate [$inst getName] has SE on [$net getName], which is neither tied low nor the test enable"
    }
}

if {$test_enable eq ""} {
    set gate [odb::dbInst_create $block [$db findMaster OR2x2_ASAP7_75t_R] clock_gate_test_or]
    [$gate findITerm A] connect [port_net test_mode]
    [$gate findITerm B] connect [port_net scan_en]
    set test_enable [odb::dbNet_create $block clock_gate_test_enable]
    [$gate findITerm Y] connect $test_enable
}

set ties {}
foreach pin $tied {
    set old [$pin getNet]
    $pin disconnect
    $pin connect $test_enable
    if {$old ne "NULL" && $old ne ""} { dict set ties [$old getName] $old }
}

# A tie cell goes once nothing else reads its net.
dict for {name net} $ties {
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
        odb::dbNet_destroy $net
    }
}
global_connect
puts "SCAN SWAP: $gates clock gates, [llength $tied] of them with SE tied low, now on [$test_enable getName]"

stage_hook scan_swap
write_stage 3_scan_swap
