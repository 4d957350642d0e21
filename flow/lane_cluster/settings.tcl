# FLOORPLAN
set settings(die)            [list 0 0 $tile(cluster_width) $tile(cluster_height)]
# One row free at the north and south edges keeps the rails inside the die.
set settings(core)           [list 0.108 0.27 [expr {$tile(cluster_width) - 0.108}] [expr {$tile(cluster_height) - 0.27}]]
set settings(halo)           2.0
set settings(pin_halo)       5.0
set settings(tap_distance)   25
set settings(metric_row_gap) 40.0      ;# logic between the two rows of metric macros

# PINS
set settings(pin_layer)      M5
set settings(pin_pitch)      0.144     ;# three M5 tracks
set settings(pin_start)      1.020     ;# on an M5 track

# POWER GRID
set settings(grid_pins)      M6

# ROUTING LAYERS
set settings(signal_layers)  M2-M6
set settings(clock_layers)   M4-M6

# SCAN
set settings(scan_chains)    {clk {0 1 2 3 4 5}}

# PLACEMENT
set settings(place_density)  0.72
set settings(setup_margin)   0
set settings(layer_adjustment) 0.25
set settings(scan_out_gate) AND2x2_ASAP7_75t_R
set settings(wire_band)      30.0      ;# above the metric macros
set settings(wire_band_density) 25        ;# percent
