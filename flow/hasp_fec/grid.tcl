# TOP GRID
# The top adds M7 over everything and M8/M9 for its power. M7 joins the partitions' M6 pins.
# The via pitches between M6 and M7 and between M8 and M9 keep the cut spacing of the deck.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {lane_cluster message_bank} -halo $settings(halo)
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
