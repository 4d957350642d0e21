# FLOORPLAN
set settings(die)            [list 0 0 $tile(bank_width) $tile(bank_height)]
# One row free at the north and south edges keeps the rails inside the die.
set settings(core)           [list 0.108 0.27 [expr {$tile(bank_width) - 0.108}] [expr {$tile(bank_height) - 0.27}]]
# The pairs spread over the whole width, and the gaps between them hold cells in place of the
# strips at the ends of a packed row, next to the macros whose data they carry.
set settings(pair_gap)       13.6      ;# between mirrored pairs
set settings(halo)           2.0
set settings(pin_halo)       5.0
# Rows of cells between the pin halos of each mirrored pair, west to east. The floorplan check holds
# a pair's pin channel to two pin halos, so these are 0.
set settings(pair_channels)  {0 0 0 0 0 0}
set settings(row_offset)     -2.0      ;# macro row below the centre of the bank
set settings(tap_distance)   25

# PINS
set settings(pin_layer)      M5
set settings(pin_pitch)      0.144     ;# three M5 tracks
set settings(pin_start)      1.020     ;# on an M5 track
# The sequencer, load and stream pins spread along the notch floor at six M5 tracks, which halves
# the crowding of the north band under them.
set settings(north_pin_pitch) 0.288

# POWER GRID
set settings(grid_pins)      M6

# ROUTING LAYERS
set settings(signal_layers)  M2-M6
set settings(clock_layers)   M4-M6

# SCAN
set settings(scan_chains)    {clk {0 1 2 3 4 5}}

# PLACEMENT
set settings(place_density)  0.56
set settings(setup_margin)   0
set settings(stream_gap)     4.992
# Revision B's bank global-routes 43,521 gcell edges over a capacity reduced by a quarter, none short of
# raw tracks, and the detours cost its paths along the bands; with a reserve of 0.15 detailed routing still
# ends clean, at -130.5 ps in place of -141.4 ps and -4.0 ps of hold in place of -38.9 ps (run record r103).
set settings(layer_adjustment) [expr {$tile(revision) eq "b" ? 0.15 : 0.25}]
set settings(scan_out_gate) AND2x2_ASAP7_75t_R
set settings(band_guides)    {north 130 260 40}  ;# band, x from, x to, highest density in percent
