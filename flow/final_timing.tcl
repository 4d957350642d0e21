set build $::env(LEVEL_DIR)
set mode  $::env(TIMING_MODE)
source [file join [file dirname [info script]] parasitics.tcl]

# LIBRARIES
foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
}

# CORNERS
# The SRAMs have one view, which serves both corners. A hardened block has a view for each corner.
set libraries(slow) [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)]
set libraries(fast) [concat $::env(HOLD_LIB_FILES) $::env(MACRO_LIB_FILES)]
if {[info exists ::env(BLOCK_LIBS)]} {
    foreach lib $::env(BLOCK_LIBS) {
        lappend libraries(slow) $lib
        lappend libraries(fast) [string map {_slow.lib _fast.lib} $lib]
    }
}
foreach lib [lsort -unique [concat $libraries(slow) $libraries(fast)]] { read_liberty $lib }
read_def $build/final.def
set_thread_count $::env(THREADS)

# PARASITICS
# The functional session extracts the routed wires, and the shift session reads its SPEF.
if {$mode eq "func"} {
    read_extracted_parasitics $build/final.spef extracted
} else {
    read_spef -name extracted $build/final.spef
}

# SCENES
# Each mode is timed in a session of its own, with both corners defined before the constraints
# are read. In one session, scenes added behind the first timing query gave wrong slacks, and a
# second named mode took no constraints.
foreach corner {slow fast} {
    define_scene $corner -liberty $libraries($corner) -spef extracted
}

# CONSTRAINTS
# The port budgets count from the registers' mean clock arrival, so the constraints are read
# behind the parasitics.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)

# REPORT
# The functional session writes the report and the shift session adds to it. The slack gate
# takes the worst of the modes.
set report $build/reports/10_final_timing.txt
file mkdir [file dirname $report]
if {$mode eq "func"} {
    close [open $report w]
}
set channel [open $report a]
puts $channel "MODE $mode"
close $channel
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
set channel [open $report a]
foreach scene [sta::scenes] {
    puts $channel [format "scene %-5s %-4s setup %8s hold %8s" $mode $scene \
        [sta::format_time [sta::worst_slack_scene $scene max] 1] [sta::format_time [sta::worst_slack_scene $scene min] 1]]
}
close $channel
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set channel [open $report]
set lines [lsearch -all -inline -regexp [split [read $channel] \n] {^(MODE|worst slack|tns|scene)}]
close $channel
puts "10_FINAL_TIMING: [join $lines {, }]"
