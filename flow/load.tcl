set level   $::env(LEVEL)
set build   $::env(LEVEL_DIR)
set flow    [file dirname [info script]]

source $flow/tile.tcl
source $flow/$level/settings.tcl
source $flow/route_settings.tcl
if {[file exists $flow/$level/route_settings.tcl]} { source $flow/$level/route_settings.tcl }

foreach lef $::env(TECH_LEF) { read_lef -tech $lef }
foreach lef $::env(CELL_LEFS) { read_lef -library $lef }
foreach lef $::env(MACRO_LEFS) { read_lef -library $lef }
if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) { read_lef -library $lef }
}

# CORNERS
proc block_libs {corner} {
    if {![info exists ::env(BLOCK_LIBS)]} { return {} }
    lmap lib $::env(BLOCK_LIBS) { string map [list _slow.lib _$corner.lib] $lib }
}

# Stages behind the clock tree repair hold at the fast corner too. The SRAMs have one view, which
# serves both corners.
if {[info exists ::env(HOLD_LIB_FILES)]} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) { read_liberty -corner slow $lib }
    foreach lib $::env(HOLD_LIB_FILES) { read_liberty -corner fast $lib }
    foreach corner {slow fast} {
        foreach lib $::env(MACRO_LIB_FILES) { read_liberty -corner $corner $lib }
    }
    # A hardened block has a view for each corner, written beside the slow one.
    foreach lib [block_libs slow] { read_liberty -corner slow $lib }
    foreach lib [block_libs fast] { read_liberty -corner fast $lib }
} else {
    foreach lib $::env(LIB_FILES) { read_liberty $lib }
    foreach lib $::env(MACRO_LIB_FILES) { read_liberty $lib }
    if {[info exists ::env(BLOCK_LIBS)]} {
        foreach lib $::env(BLOCK_LIBS) { read_liberty $lib }
    }
}

set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(THREADS)

proc stage_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        source $::env(FLOW_HOOKS)/$name.tcl
    }
}

proc read_stage {name} {
    read_db $::build/$name.odb
}

proc write_stage {name} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
}

# TIMING SETUP
proc read_timing {} {
    read_sdc $::env(SDC_FILE)
    source $::env(SET_RC_TCL)
    # The kit gives M8 and M9 no resistance, which stops the power analysis of a grid that uses
    # them; these are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_routing_layers -signal $::settings(signal_layers) -clock $::settings(clock_layers)
    stage_hook timing
    # Clock trunks run on M5, whose resistance is well under the kit's average for clock wires.
    set_wire_rc -clock -layer M5
}

# SHIFT MODE
# Stages behind the clock tree time the shift mode beside the functional one, because the
# functional constraints leave the scan paths out and their hold must be repaired too. The first
# named mode replaces the default one, so the functional constraints are read again under it.
proc read_shift_mode {} {
    if {![info exists ::env(SHIFT_SDC_FILE)] || ![info exists ::env(HOLD_LIB_FILES)]} return
    read_sdc -mode func $::env(SDC_FILE)
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    define_scene shift_slow -mode shift -liberty [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES) [block_libs slow]]
    define_scene shift_fast -mode shift -liberty [concat $::env(HOLD_LIB_FILES) $::env(MACRO_LIB_FILES) [block_libs fast]]
    set_mode func
}

# Wires are estimated from placement, or from global routes; extracted ones are read beforehand.
proc report_stage {name {wires placement}} {
    set report $::build/reports/$name.txt
    file mkdir [file dirname $report]
    if {$wires ne "extracted"} { estimate_parasitics -$wires }
    report_design_area > $report
    report_worst_slack -max -digits 1 >> $report
    report_tns -digits 1 >> $report
    if {[info exists ::clock_tree_built]} {
        report_worst_slack -min -digits 1 >> $report
        report_tns -min -digits 1 >> $report
        report_clock_skew -digits 1 >> $report
    }
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    set channel [open $report]
    set lines [lsearch -all -inline -regexp [split [read $channel] \n] {^(Design area|worst slack|tns)}]
    close $channel
    puts "[string toupper $name]: [join $lines {, }]"
}
