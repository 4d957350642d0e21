# CLOCK TREE
set settings(port_buffer)    BUFx2_ASAP7_75t_R
set settings(max_skew)       30
set settings(macro_clock_buffer) BUFx12f_ASAP7_75t_R
set settings(macro_clock_delay) 95     ;# buffer and wire at the slow corner, first guess
set settings(macro_clock_delay_per_um) 0.25
set settings(macro_clock_tries) 6
set settings(hold_margin)    10        ;# flat timing at the top reads hold a few ps worse
