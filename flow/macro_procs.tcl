# MACRO HELPERS

# Instances of one macro master, in name order (dictionary order keeps g_x[10] after g_x[9]).
proc find_macros {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
    }
    return [lsort -dictionary $found]
}

proc master_size {master} {
    set cell [[ord::get_db] findMaster $master]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]
}

# Places a macro with its lower left corner near {x y}: x on the site grid, and y so that the
# pins, which are horizontal M4 shapes, sit on M4 tracks. The macro moves up onto the tracks,
# or down where that would leave the core.
proc place_on_grid {name x y orient} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set pin_y ""
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set box [$iterm getBBox]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        break
    }
    set track [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
    set step [expr {[lindex $track 1] - [lindex $track 0]}]
    set offset [expr {($pin_y - [lindex $track 0]) % $step}]
    if {$offset == 0} { return }
    set shift [expr {$step - $offset}]
    if {[[$inst getBBox] yMax] + $shift > [[$block getCoreArea] yMax]} { set shift [expr {-$offset}] }
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x [expr {$y + double($shift) / $dbu}]] -orientation $orient -exact
}

# The side of the placed instance on which its signal pins lie: west, east, south or north.
proc pin_side {inst} {
    set box [$inst getBBox]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$iterm getBBox]
        lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
        lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
    }
    set gaps [dict create \
        west  [expr {[tcl::mathfunc::min {*}$xs] - [$box xMin]}] \
        east  [expr {[$box xMax] - [tcl::mathfunc::max {*}$xs]}] \
        south [expr {[tcl::mathfunc::min {*}$ys] - [$box yMin]}] \
        north [expr {[$box yMax] - [tcl::mathfunc::max {*}$ys]}]]
    lindex [lsort -integer -index 1 [lmap {side gap} $gaps {list $side $gap}]] 0 0
}

# The wider halo on the pin side is a placement blockage beyond the rows that tapcell cut. It is
# kept free through placement, and the clock tree stage lifts it for the SRAMs' hold buffers.
# The blockage stops short of the endcaps that tapcell put at the ends of the cut rows, with two
# sites to spare for the rows' snapping to the site grid.
proc pin_side_blockages {masters halo pin_halo endcap} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set inner [expr {$halo + double([[[ord::get_db] findMaster $endcap] getWidth]) / $dbu + 0.108}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        set box [$inst getBBox]
        set x0 [expr {double([$box xMin]) / $dbu}]
        set y0 [expr {double([$box yMin]) / $dbu}]
        set x1 [expr {double([$box xMax]) / $dbu}]
        set y1 [expr {double([$box yMax]) / $dbu}]
        switch [pin_side $inst] {
            west  { set region [list [expr {$x0 - $pin_halo}] [expr {$y0 - $halo}] [expr {$x0 - $inner}] [expr {$y1 + $halo}]] }
            east  { set region [list [expr {$x1 + $inner}] [expr {$y0 - $halo}] [expr {$x1 + $pin_halo}] [expr {$y1 + $halo}]] }
            south { set region [list [expr {$x0 - $halo}] [expr {$y0 - $pin_halo}] [expr {$x1 + $halo}] [expr {$y0 - $inner}]] }
            north { set region [list [expr {$x0 - $halo}] [expr {$y1 + $inner}] [expr {$x1 + $halo}] [expr {$y1 + $pin_halo}]] }
        }
        set lx [expr {max([lindex $region 0], double([$core xMin]) / $dbu)}]
        set ly [expr {max([lindex $region 1], double([$core yMin]) / $dbu)}]
        set ux [expr {min([lindex $region 2], double([$core xMax]) / $dbu)}]
        set uy [expr {min([lindex $region 3], double([$core yMax]) / $dbu)}]
        if {$ux > $lx && $uy > $ly} { create_blockage -region [list $lx $ly $ux $uy] }
    }
}
