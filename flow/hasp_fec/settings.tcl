# FLOORPLAN
set settings(die)            [list 0 0 $tile(die_width) $tile(die_height)]
# One row free at the north and south edges keeps the rails inside the die.
set settings(core)           [list 0.108 0.27 [expr {$tile(die_width) - 0.108}] [expr {$tile(die_height) - 0.27}]]
set settings(notch)          [list $tile(notch_x) $tile(notch_floor) $tile(die_width) $tile(die_height)]
set settings(own_region_y)   [expr {$tile(cluster0,y) + $tile(cluster_height) + $tile(channel)}]
set settings(halo)           2.0
set settings(pin_halo)       5.0
set settings(tap_distance)   25
set settings(fifo_x)         15.12     ;# room for the link-side input registers at the west pins
# The FIFO, and with it the west pins, keep their places in every revision; the late revision's
# region grows at its south end.
set settings(fifo_region_y)  [expr {$settings(own_region_y) + $tile(bank_drop)}]

# PINS
set settings(pin_layer)      M5
set settings(side_pin_layer) M4
set settings(pin_pitch)      0.144     ;# three M5 tracks
set settings(side_pin_pitch) 0.192     ;# four M4 tracks
set settings(pin_start)      1.020

# POWER GRID
set settings(grid_pins)      {}

# ROUTING LAYERS
set settings(signal_layers)  M2-M7
set settings(clock_layers)   M4-M7
set settings(layer_adjustment) 0.25

# SCAN
set settings(scan_chains)    {clk {30} link_clk {31}}

# PLACEMENT
set settings(place_density)  0.60
set settings(slice_pattern)  u_bits_slice.*  ;# the output slice's registers, fenced with their logic
set settings(slice_depth)    4         ;# gates from a register
set settings(slice_net_pins) 16        ;# a net with more pins is not followed
set settings(setup_margin)   0
set settings(scan_out_gate) AND2x2_ASAP7_75t_R
