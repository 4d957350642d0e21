# CLUSTER INTERFACES
# Cluster N's ports lie on the edge that faces it, in the cluster's own order and at its x offset.
set names [port_names]
foreach cluster {0 1 2 3} {
    set own [lsearch -all -inline -regexp $names "^c${cluster}_(post|msg)_"]
    set order [bank_interface_order [lmap name $own { cluster_side_name $name }]]
    set byname [dict create]
    foreach name $own { dict set byname [cluster_side_name $name] $name }
    set edge [expr {$tile(cluster$cluster,orient) eq "MX" ? "top" : "bottom"}]
    set offset [expr {$tile(cluster$cluster,x) - $tile(bank,x)}]
    place_row [lmap name $order { dict get $byname $name }] $edge [expr {$offset + $settings(pin_start)}] $settings(pin_pitch) $settings(pin_layer)
}

# SEQUENCER AND LOAD PATH
# North edge, between cluster 0 and the notch floor, where the top's wires come down past cluster 0.
set other [lsearch -all -inline -not -regexp $names {^(c[0-3]_(post|msg)_|m_bits_)}]
set x [expr {$tile(cluster_width) + $settings(pin_start)}]
set x [place_row $other top $x $settings(north_pin_pitch) $settings(pin_layer)]

# OUTPUT STREAM
# Under the notch floor, where the top's m_bits pins stand at the same x.
set stream [lsearch -all -inline -regexp $names {^m_bits_}]
set x [expr {max($x, $tile(notch_x) - $tile(bank,x)) + $settings(stream_gap)}]
place_row $stream top $x $settings(pin_pitch) $settings(pin_layer)
