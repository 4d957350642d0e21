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

# TOP GRID
# The top adds M7 over everything and M8/M9 for its power. M7 joins the partitions' M6 pins.
# The via pitches between M6 and M7 and between M8 and M9 keep the cut spacing of the deck.
if {[info exists settings(top_grid)]} {
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
    add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
    add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
    add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {lane_cluster message_bank} -halo $settings(halo)
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

# SRAM GRIDS
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fake.*} -halo $settings(halo)
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
