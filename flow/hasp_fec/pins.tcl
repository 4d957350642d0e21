set names [port_names]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# WEST EDGE
# The LLR stream, its clock and its reset, centred on the input FIFO.
set west [concat link_clk link_rst_n [lsearch -all -inline -regexp $names {^s_llr_}]]
set fifo_boxes [lmap name [find_macros fakeregfile_64x64] { [$block findInst $name] getBBox }]
set fifo_middle [expr {([tcl::mathfunc::min {*}[lmap box $fifo_boxes { $box yMin }]] + \
                        [tcl::mathfunc::max {*}[lmap box $fifo_boxes { $box yMax }]]) / 2.0 / $dbu}]
set y0 [expr {round(($fifo_middle - [llength $west] * $settings(side_pin_pitch) / 2) / 0.048) * 0.048 + 0.012}]
place_column $west left $y0 $settings(side_pin_pitch) $settings(side_pin_layer)

# SOUTH EDGE
# Each partition's scan ports lie under it (C0's under C1, the bank's under C2, the top's under
# C3), and the clock, reset and test controls in the gap between C1 and C2.
set under {1 {0 1} 2 {2 4} 3 {3 5}}
dict for {cluster groups} $under {
    set ports {}
    foreach group $groups {
        for {set chain [expr {6 * $group}]} {$chain < min(6 * $group + 6, 32)} {incr chain} {
            lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
        }
    }
    place_row $ports bottom [expr {$tile(cluster$cluster,x) + $settings(pin_start)}] $settings(pin_pitch) $settings(pin_layer)
}
set gap_x [expr {$tile(cluster1,x) + $tile(cluster_width) + $tile(cluster_gap) / 2 - 2 * $settings(pin_pitch)}]
place_row {clk rst_n scan_en test_mode} bottom [expr {round($gap_x / 0.048) * 0.048 + 0.012}] $settings(pin_pitch) $settings(pin_layer)

# NOTCH FLOOR
# The decoded bits stand on the notch floor straight above the bank's own stream pins, their
# top edge 0.144 um below the keep-out, which as a wide shape needs 0.072 um on M5.
set bank [$block findInst [lindex [find_macros message_bank] 0]]
foreach name [lsearch -all -inline -regexp $names {^m_bits_}] {
    set box [[$bank findITerm $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer $settings(pin_layer) -location [list $x [expr {$tile(notch_floor) - 0.288}]] -pin_size {0.024 0.288}
}
