source [file join [file dirname [info script]] load.tcl]
read_stage 9_eco
set ::clock_tree_built 1
read_timing
read_shift_mode

# FILL
# Every row is filled, as the layout checks want; the fill cells carry only the rails.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# FINAL DATABASE
# The database, DEF and netlist are written before extraction, which drops the router's patches.
write_db $build/10_final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build/final.v
write_sdc $build/final.sdc

# TIMING ON EXTRACTED WIRES
extract_parasitics -for_timing
report_stage 10_final extracted
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    >> $build/reports/10_final.txt
