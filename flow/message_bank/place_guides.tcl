# BAND GUIDES
# The write side of the bank (return bus, write registers, load queue and slots, scatter network)
# gathers in the north band east of the sequencer and load pins, where the return bus also runs.
# Cells there are held to a lower density, so that the band keeps room for the bus. The guides
# steer global placement only.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_bottom 1e9
set row_top 0
foreach name [concat [find_macros fakeram_256x128] [find_macros fakeram_256x64]] {
    set box [[$block findInst $name] getBBox]
    set row_bottom [expr {min($row_bottom, double([$box yMin]) / $dbu)}]
    set row_top [expr {max($row_top, double([$box yMax]) / $dbu)}]
}
lassign $settings(core) core_x core_y core_right core_top
foreach {band x0 x1 density} $settings(band_guides) {
    if {$band eq "north"} {
        create_blockage -region [list $x0 [expr {$row_top + $settings(halo)}] $x1 $core_top] -max_density $density
    } else {
        create_blockage -region [list $x0 $core_y $x1 [expr {$row_bottom - $settings(halo)}]] -max_density $density
    }
}

# OUTPUT PORT REGISTERS
# The output registers of the cluster buses and of the stream are held right behind their pins for
# global placement, in eight rows along the edge. A port path has only what the port budget leaves
# of the cycle, while the register's own input has a whole cycle to cross the bank. Placed freely,
# cluster 2's message registers stood beside its check macros, 123 um from their pins, and the
# stream register, which also takes m_bits_tready, the bank's tightest input, stood in the macro
# row 50 to 120 um from its pins.
proc port_register {net {depth 0}} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} { return $inst }
        if {[regexp {^(BUF|INV)} $master] && $depth < 2} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return [port_register [$input getNet] [expr {$depth + 1}]] }
            }
        }
    }
    return ""
}
set row_height 0.27
set lanes [dict create]
foreach bterm [$block getBTerms] {
    if {![regexp {^(c[0-3]_(post|msg)_out\[|m_bits_t(data\[|last$|valid$))} [$bterm getName]]} continue
    set register [port_register [$bterm getNet]]
    if {$register eq ""} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set north [expr {[$box yMin] > [[$block getDieArea] yMax] / 2}]
    dict lappend lanes $north [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] $register]
}
set held 0
dict for {north entries} $lanes {
    set entries [lsort -real -index 0 $entries]
    set width [lindex [master_size [[[lindex $entries 0 1] getMaster] getName]] 0]
    set rows 8
    set index 0
    foreach entry $entries {
        lassign $entry x register
        set row [expr {$index % $rows}]
        set x [expr {floor(($x - $width / 2) / 0.054) * 0.054}]
        if {$north} {
            set y [expr {floor(([lindex $settings(core) 3] - $row_height) / $row_height) * $row_height - $row * $row_height}]
        } else {
            set y [expr {[lindex $settings(core) 1] + ($row + 1) * $row_height}]
        }
        set orient [expr {round($y / $row_height) % 2 ? "R0" : "MX"}]
        place_inst -name [$register getName] -location [list $x $y] -orientation $orient -status FIRM
        incr index
        incr held
    }
}
puts "GUIDES: $held output port registers held behind their pins"
