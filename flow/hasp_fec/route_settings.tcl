# CLOCK TREE
set settings(partition_clock_buffer)    BUFx12f_ASAP7_75t_R
set settings(partition_clock_inverter)  INVx13_ASAP7_75t_R
# SLVT delay buffers: a cluster's insertion delay grows 1.73 times from FF to SS and the top's
# registers' mean 1.55 times, so the feed must grow less than either. RVT BUFx2 (about 2.0 times)
# left the clusters 20 to 43 ps late at SS and 25 to 41 ps early at FF once routed (r101a).
set settings(partition_delay_buffer)    BUFx2_ASAP7_75t_SL
set settings(partition_clock_offset)    1.5     ;# um from the pin into the channel
set settings(partition_tap_radius)      600.0   ;# um
set settings(partition_repeater_span)   80.0    ;# um
# Delay buffers' worth, at the slow corner, that each partition's feed keeps ahead of its driver,
# so that the ECO stage can set the pin again on extracted wires both ways: the taps came up to
# 67 ps later once routed than on estimated wires, and the registers' mean 56 ps earlier (r98u).
set settings(partition_delay_reserve)   100.0   ;# ps
# Every partition's registers are clocked this much after the top's registers that face them at SS,
# and with them at FF. The sequencer's controls into C3 run about 600 um from the top's region and
# missed setup by up to 162 ps where the partitions came 30 ps early (r101c). Half the specification's
# 30 ps budget between port registers across levels is spent here; the bank shares the lag, so the
# buses between it and the clusters stay balanced.
set settings(partition_clock_lag)       15.0    ;# ps, at SS
set settings(long_clock_span)           100.0   ;# um
set settings(long_span_buffer)          BUFx24_ASAP7_75t_R
set settings(long_span_inverter)        CKINVDCx20_ASAP7_75t_R
# The output slice's registers are the tile's clk port registers.
set settings(port_register_pattern)      u_bits_slice.*
set settings(port_register_clock_buffer) BUFx24_ASAP7_75t_SL
set settings(port_register_levels)       6
set settings(port_register_fanout)       24
set settings(port_register_leaf_buffer)  BUFx12f_ASAP7_75t_SL
set settings(port_register_delay_buffer) BUFx4_ASAP7_75t_SL
set settings(port_register_delays)       12      ;# delay buffers at most
set settings(port_register_span)         40.0    ;# um, half perimeter of a leaf's sinks

# SPANS ACROSS C0
set settings(span_driver)           BUFx24_ASAP7_75t_R
set settings(span_receiver)         BUFx8_ASAP7_75t_R    ;# 0.8 fF on the span's far end, against 2.2 for a BUFx12f
set settings(span_row_reach)      6.0     ;# um from C0's edge, for the buffers at its ends
set settings(span_shift_sites)      20      ;# sites aside from a span's track, at most
set settings(span_gcell)            0.57    ;# um, the global router's gcell at the top
set settings(clock_span_spacing)    {M1:M6 *2}
set settings(span_clock_clearance)  0.6     ;# um each side of a clock span's pins kept free of spans
# The comb over C0 keeps every span's neighbours at least 0.16 um off on M7, and a rule that asks
# for more finds no track in it. On M7 the enable trees' spans stand on kept tracks with both
# neighbours blocked (below), so the rule leaves M7 alone.
set settings(control_span_spacing)  {M1:M6 *1}
# Shares of the free tracks over C0, left to right, that are kept for the clock nets across it and
# the enable trees' spans, each with its neighbours blocked: three clock nets and two trees crossed
# in the builds of run record r98.
set settings(span_kept_shares)      {0.15 0.25 0.35 0.45 0.55 0.65 0.75 0.85}

# GLOBAL ROUTE
# Over C0, M7 has only the comb's free tracks, one in three, and the spans need four in five of
# them. With the common share held back, a gcell kept three of its five free tracks and global
# route overflowed on 34,300 M7 edges over C0. M7 carries under a tenth of the top's wire elsewhere.
set settings(layer_adjustments)     {M7 0.0}
# Global route ends with a few spans stepping between two neighbouring tracks over C0, where no
# layer runs across, while each of them has a free track of its own; detailed routing keeps them
# straight.
set settings(allow_congestion)      1
# A span's wire may be this much longer than the distance between its buffers (their pins stand up to
# a gcell apart across, and up to 1.2 um from C0's edges).
set settings(span_length_slack)     4.0     ;# um

# ECO
# Useful skew on the routed top. The sequencer's parameter registers for C1 to C3 sit by the
# clusters, 600 um of wire from the logic that feeds them, with 390 ps or more to spare on their
# outputs; the core reset register drives C3 from the top's region. The flow read them at -56 and
# -64 ps, sign-off at -20.1 and -10.4 ps (r96m, r96o).
set settings(eco_skew_target)      15      ;# ps of setup aimed at
set settings(eco_skew_buffer)      BUFx2_ASAP7_75t_R
set settings(eco_skew_drive_buffer) BUFx8_ASAP7_75t_R   ;# last of a chain on a leaf that a clock gate drives
set settings(eco_skew_step)        20      ;# ps a delay buffer gives at least, at SS
set settings(eco_skew_step_max)    30      ;# ps it gives at most, at SS
set settings(eco_skew_step_fast)   15      ;# ps it gives at most, at FF
set settings(eco_skew_most)        4       ;# buffers on one leaf, or up a register's tree
set settings(eco_skew_reach)       60.0    ;# um from a register to a tree buffer it may be fed above
set settings(eco_skew_margin)      30      ;# ps of setup kept on the other side
set settings(eco_skew_hold_margin) 15      ;# ps of hold kept on the other side, as the flow's hold margin
# The specification's budget for skew between port registers across levels (Clocking), which bounds
# useful skew at a register that faces a partition.
set settings(eco_level_skew)       30      ;# ps
set settings(eco_partition_most)   8       ;# delay buffers added at most ahead of a partition's feed
# The enable trees' buffers: sign-off read 7 to 10 ps more slew than the flow at the same pins (r98j).
set settings(eco_tree_slew)        300     ;# ps at SS on a tree buffer's input, over which its driver is made the largest
set settings(eco_tree_driver)      BUFx24_ASAP7_75t_R
# The port registers' clock after routing, against sign-off's 45.45 ps of port skew and 60 ps of
# clock slew at TT (about 73 ps at SS).
set settings(eco_port_root)        clkbuf_port_registers
set settings(eco_port_gain)        3       ;# ps that a change of the port registers' delay must gain
set settings(eco_port_pad_setup)   120     ;# ps of setup that an input after the port registers needs to take hold buffers
# Inputs from the tile's ports into the port registers keep this much setup, hold allowing: flat timing
# reads the ports against the whole tile's mean, which the clusters' lag puts later than the top's own;
# m_bits_tready into the slice read +68.2 ps in the flow and -35.3 ps flat (r98k, r98o).
set settings(eco_port_input_setup) 130     ;# ps
set settings(eco_port_most)        8       ;# delay buffers added at most
set settings(eco_port_step)        25      ;# ps a delay buffer ahead of the root gives at SS, without a chain to measure
set settings(eco_clock_slew)       65      ;# ps at SS, over which a port leaf is split
set settings(eco_hold_step)        10      ;# ps a hold buffer on a scan input gives at least, at FF
