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
global_connect
puts "SCAN SWAP: $swapped flops swapped to SDFH, $kept other flops left as they are"

stage_hook scan_swap
write_stage 3_scan_swap
