# CLOCK TREE
set settings(partition_clock_buffer)    BUFx12f_ASAP7_75t_R
set settings(partition_clock_inverter)  INVx13_ASAP7_75t_R
set settings(partition_delay_buffer)    BUFx2_ASAP7_75t_R
set settings(partition_clock_offset)    1.5     ;# um from the pin into the channel
set settings(partition_tap_radius)      600.0   ;# um
set settings(partition_repeater_span)   80.0    ;# um
set settings(partition_clock_tolerance) 5.0     ;# ps
set settings(long_clock_span)           100.0   ;# um
set settings(long_span_buffer)          BUFx24_ASAP7_75t_R
set settings(long_span_inverter)        CKINVDCx20_ASAP7_75t_R
# The partitions are clocked this much after the top's registers. Every wire between the top's
# region and a partition crosses C0, and for C1 to C3 the bank too. Balanced exactly, the wires into
# the clusters missed by up to 170 ps at global route while those out of them had 120 ps or more to
# spare; at 100 ps the routed top had 70 ps left into the clusters and missed 100 ps out of the bank.
# The clusters share one lag, so the buses between them keep their balance.
set settings(partition_clock_lag)       50.0    ;# ps
# The bank is clocked at the mean instead. Its outputs into the sequencer's credit registers missed
# setup by up to 59.9 ps at a lag of 50 ps (r80d), while every wire from the sequencer and the
# clusters into the bank had 84 ps or more to spare and its outputs into the clusters kept 73 ps of
# hold.
set settings(partition_clock_lag,message_bank) 0.0  ;# ps
# The output slice's registers are the tile's clk port registers.
set settings(port_register_pattern)      u_bits_slice.*
set settings(port_register_clock_buffer) BUFx24_ASAP7_75t_R
set settings(port_register_levels)       6
set settings(port_register_fanout)       24
set settings(port_register_leaf_buffer)  BUFx12f_ASAP7_75t_R
