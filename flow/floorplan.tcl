source [file join [file dirname [info script]] load.tcl]
source $flow/macro_procs.tcl
source $flow/pin_procs.tcl

read_verilog $build/1_synth.v
link_design $level

# DIE AND ROWS
initialize_floorplan -die_area $settings(die) -core_area $settings(core) -site asap7sc7p5t
source $::env(MAKE_TRACKS)
read_timing

# MACROS
source $flow/$level/macros.tcl

# KEEP-OUTS
if {[file exists $flow/$level/keepouts.tcl]} { source $flow/$level/keepouts.tcl }

# ROWS AROUND MACROS AND TAPS
tapcell -distance $settings(tap_distance) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $settings(halo) -halo_width_y $settings(halo)
pin_side_blockages [list fakeram7_64x256 fakeram_256x64 fakeram_256x128 fakeregfile_64x64] $settings(halo) $settings(pin_halo) $::env(TAP_CELL)

# PINS
source $flow/$level/pins.tcl

# POWER GRID
source $flow/grid.tcl

stage_hook floorplan
write_stage 2_floorplan
report_stage 2_floorplan
