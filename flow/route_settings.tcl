# CLOCK TREE
set settings(port_buffer)    BUFx2_ASAP7_75t_R
set settings(control_fanout) 16        ;# scan enable and test enable trees
set settings(control_span)   40.0      ;# um, half perimeter of a group of sinks
set settings(control_upper_fanout) 6
set settings(control_buffers) {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set settings(control_inverter) INVx4_ASAP7_75t_R
set settings(control_grid)   4.0       ;# um, cells of the map of rows between partitions
set settings(control_repeater_span) 100.0  ;# um
set settings(control_span_buffer) BUFx24_ASAP7_75t_R
# Sign-off's extraction puts the coupling of a span over a partition at its far end, so a control
# span keeps its neighbours beyond the reach of the extraction rules' coupling tables.
set settings(control_span_spacing) {M7 0.288}
set settings(max_skew)       30
set settings(macro_clock_buffer) BUFx12f_ASAP7_75t_R
set settings(macro_clock_delay) 95     ;# buffer and wire at the slow corner, first guess
set settings(macro_clock_delay_per_um) 0.25
set settings(macro_clock_tries) 6
set settings(hold_margin)    15        ;# sign-off read a port path 10 ps worse than the flow

# ECO
# Output ports whose slew on the flow's extracted wires is over this get their driver moved to the
# pin: 90% of the SDC's 80 ps output limit, since sign-off read the bank's ports up to 10 ps apart
# from the flow (r96l).
set settings(eco_output_slew) 72
