# CLOCK TREE
set settings(port_buffer)    BUFx2_ASAP7_75t_R
set settings(control_fanout) 16        ;# scan enable and test enable trees
set settings(control_span)   40.0      ;# um, half perimeter of a group of sinks
set settings(control_upper_fanout) 6
set settings(control_buffers) {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set settings(control_inverter) INVx4_ASAP7_75t_R
set settings(max_skew)       30
set settings(macro_clock_buffer) BUFx12f_ASAP7_75t_R
set settings(macro_clock_delay) 95     ;# buffer and wire at the slow corner, first guess
set settings(macro_clock_delay_per_um) 0.25
set settings(macro_clock_tries) 6
set settings(hold_margin)    15        ;# sign-off read a port path 10 ps worse than the flow
