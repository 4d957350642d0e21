# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# A partition exports its M6 straps as pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins $settings(grid_pins)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRIDS
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fake.*} -halo $settings(halo)
add_pdn_connect -grid sram -layers {M4 M5}

# LEVEL GRID
# A level adds its own straps and connections here, ahead of the grid's build.
if {[file exists $flow/$level/grid.tcl]} { source $flow/$level/grid.tcl }

pdngen
