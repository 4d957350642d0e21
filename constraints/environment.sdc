# DERATES
# 5% on-chip variation on cells and wires, early and late.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their delays carry 10% each way.
set typical_only [get_lib_cells -quiet */fake*]
if {[llength $typical_only]} {
    set_timing_derate -early 0.90 -cell_delay $typical_only
    set_timing_derate -late  1.10 -cell_delay $typical_only
}

# DRIVERS AND LOADS
# Every input, clocks included, is driven as by an x4 buffer. Outputs see a repeater's input and
# up to 20 um of wire, as on the other side of a channel. A partition's timing views are written
# without the drivers, because the view would count the driver into every arc and the top puts
# its own cells there.
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# OUTPUT SLEW
# A limit at the outputs, so that repair sizes the port drivers for the wire beyond the edge.
set_max_transition 80 [all_outputs]
