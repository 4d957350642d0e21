# PINS ON THE NORTH EDGE
# Every pin faces the bank: the bank interface first, lane by lane, then clock, reset, scan,
# control and status, which the top brings in through the channel.
set facing {}
set other {}
foreach name [port_names] {
    if {[is_bank_interface $name]} { lappend facing $name } else { lappend other $name }
}
set x [place_row [bank_interface_order $facing] top $settings(pin_start) $settings(pin_pitch) $settings(pin_layer)]
place_row $other top [expr {$x + $settings(pin_pitch)}] $settings(pin_pitch) $settings(pin_layer)
