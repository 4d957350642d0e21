set level      $::env(LEVEL)
set out        $::env(OUT_DIR)
set sdc        $::env(SDC_FILE)

# LIBRARIES
# Standard cells come first, so that their ps and fF set the units; the macros' ns views follow.
foreach lib $::env(LIB_FILES) { read_liberty $lib }
foreach lib $::env(MACRO_LIB_FILES) { read_liberty $lib }
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(LEF_FILES)]} {
    foreach lef $::env(LEF_FILES) { read_lef $lef }
}
set_thread_count $::env(THREADS)

# SOURCES
set blackboxes {}
if {[info exists ::env(BLACKBOXES)]} { set blackboxes $::env(BLACKBOXES) }
set options [list -top $level]
foreach box $blackboxes { lappend options -blackbox $box }
read_rtl {*}$options {*}$::env(RTL_FILES)

# REGISTERS
# Every register of the source keeps its own cell, polarity and name, so that the
# equivalence check and sign-off's register checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATING
set_clock_gating -cells $::env(CLOCK_GATE_CELL)

# LEAKAGE PRICE
# Raises the price of the leakiest threshold so that SLVT stays a minority.
set_layout_estimate -figures [list leak_price $::env(LEAK_PRICE)]

read_sdc -read_dir /opt/signoff $sdc

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

write_netlist $out/1_synth.v
write_register_record $out/1_synth.registers.tsv
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
write_reference $out/reference.v
