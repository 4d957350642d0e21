# TOP GRID
# The top adds M7 over everything and M8/M9 for its power. M7 joins the partitions' M6 pins.
# The via pitches between M6 and M7 and between M8 and M9 keep the cut spacing of the deck.
# M8 and M9 straps are as wide as the deck allows (2 um) at the spacing of wide metal (1 um), since
# the mesh between the bumps sets most of the drop over the partitions.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# CHANNEL STRAPS
# The M6 straps of the core grid stop at the partitions' halos, which leaves one pair or none in a
# channel, and row ends there reach M7 only over long M2 rails. One more M6 pair goes into the
# channel between the bank and C0 (under the notch floor too) and into the halo above C0, where it
# serves the row ends beside the strips from the first row on. It stands as far from the core pairs
# as the band allows.
proc channel_straps {low high} {
    set core_y [lindex $::settings(core) 1]
    set best {}
    set clearance 0
    for {set centre [expr {$low + 0.336}]} {$centre <= $high - 0.336} {set centre [expr {$centre + 0.054}]} {
        set phase [expr {fmod($centre - 0.192 - $core_y - 0.513, 5.4)}]
        set distance [expr {min(abs($phase), abs(5.4 - abs($phase)))}]
        if {$distance > $clearance} {
            set best $centre
            set clearance $distance
        }
    }
    if {$best eq "" || $clearance < 0.768} return
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -number_of_straps 1 \
        -offset [expr {$best - 0.192 - $core_y}]
}
set bank_top [expr {$tile(bank,y) + $tile(bank_height)}]
set cluster0_top [expr {$tile(cluster0,y) + $tile(cluster_height)}]
channel_straps $bank_top [expr {$tile(cluster0,y) - $settings(halo)}]
channel_straps [expr {$cluster0_top + 0.27}] [expr {$cluster0_top + $settings(halo)}]

# SRAM GRIDS
# The top's SRAMs draw up to 7 mW in 234 um2. Denser M5 straps over them, and M7 straps that join
# their M6 to M8, keep the current off the thin core straps.
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 0.5
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

# PARTITIONS
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {lane_cluster message_bank} -halo $settings(halo)
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
