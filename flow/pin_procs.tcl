# PIN HELPERS
# A cluster's bank interface (post_* and msg_* ports) and the bank's ports for that cluster
# (cN_post_* and cN_msg_*) are placed in the same order, at the same x offset from the
# cluster's west edge, so that every wire crosses the channel straight.

# The cluster's name of the bank's port for one cluster: c2_post_out[5] becomes post_in[5].
proc cluster_side_name {bank_name} {
    regsub {^c[0-3]_} $bank_name {} name
    if {[regsub {^(post|msg)_in} $name {\1_OUT} name] == 0} { regsub {^(post|msg)_out} $name {\1_in} name }
    string map {_OUT _out} $name
}

proc is_bank_interface {name} { regexp {^(post|msg)_(in|out)} $name }

# The data bits lane by lane (eight bits of each of the four buses), then the sidebands, so that
# the data stay aligned whatever sidebands either side has.
proc bank_interface_order {names {lane_bits 8}} {
    set buses {post_in post_out msg_in msg_out}
    set keyed {}
    foreach name $names {
        if {[regexp {^(post_in|post_out|msg_in|msg_out)\[(\d+)\]$} $name -> bus bit]} {
            lappend keyed [list [format "0 %04d %d %04d" [expr {$bit / $lane_bits}] [lsearch $buses $bus] $bit] $name]
        } else {
            lappend keyed [list "1 $name" $name]
        }
    }
    lmap entry [lsort -dictionary -index 0 $keyed] { lindex $entry 1 }
}

proc port_names {} {
    lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        $bterm getName
    }]
}

# Places the pins in order along a horizontal edge (top or bottom), one every pitch microns from x0.
proc place_row {names edge x0 pitch layer} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set y [expr {$edge eq "top" ? double([$die yMax]) / $dbu : double([$die yMin]) / $dbu}]
    set x $x0
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    return $x
}

# Places the pins in order up a vertical edge (left or right), one every pitch microns from y0.
proc place_column {names edge y0 pitch layer} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set x [expr {$edge eq "right" ? double([$die xMax]) / $dbu : double([$die xMin]) / $dbu}]
    set y $y0
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
    return $y
}
