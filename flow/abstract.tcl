source [file join [file dirname [info script]] load.tcl]
set stage 6_detail_place
if {[info exists ::env(ABSTRACT_STAGE)]} { set stage $::env(ABSTRACT_STAGE) }
read_stage $stage

# VIEWS FOR THE TOP
# The LEF blocks every layer that the partition uses over its whole area, with its pins and supply
# pins cut out. Each corner's timing view comes from a session of its own. A routed partition is
# timed on extracted wires through its built clock tree. A placed one is timed on estimated wires
# under ideal clocks, so the top's figures that rest on it are estimates until it is routed.
set routed [expr {$stage in {9_detail_route 9_eco 10_final}}]
if {$routed} { set ::clock_tree_built 1 }
set ::env(TIMING_VIEW) 1
read_timing

# The functional constraints hold scan_en low, which leaves the scan outputs constant and out of
# the view. Both test controls are set free, so that the top times its chains in shift mode.
unset_case_analysis [get_ports {scan_en test_mode}]
if {$routed} {
    extract_parasitics -for_timing
} else {
    estimate_parasitics -placement
}

set corner slow
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
}
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}

# L OUTLINE
# The top's LEF keeps its bounding box as SIZE, so the notch must be free on every layer for the
# neighbour that sits in it. The technology LEF defines no OVERLAP layer, so the outline is drawn
# on each blocked layer instead: the blockage over the whole box becomes the L-shaped polygon.
if {$corner eq "slow" && [info exists settings(notch)]} {
    lassign $settings(notch) notch_x notch_y die_width die_height
    set channel [open $build/$level.lef]
    set text [read $channel]
    close $channel
    set obstructions [string first "\n  OBS" $text]
    if {$obstructions < 0} { error "no obstructions in $build/$level.lef" }
    set outline [format "POLYGON 0 0 %s 0 %s %s %s %s %s %s 0 %s ;" \
        $die_width $die_width $notch_y $notch_x $notch_y $notch_x $die_height $die_height]
    set box [format {RECT\s+0\s+0\s+%s\s+%s\s*;} [expr {$die_width}] [expr {$die_height}]]
    set tail [string range $text $obstructions end]
    set count [regsub -all $box $tail $outline tail]
    if {$count == 0} { error "no obstruction over the whole die in $build/$level.lef" }
    set channel [open $build/$level.lef w]
    puts -nonewline $channel "[string range $text 0 [expr {$obstructions - 1}]]$tail"
    close $channel
    puts "ABSTRACT: $count layers blocked over the L alone"
}
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib

# CLOCK INSERTION
# The mean arrival at the partition's registers behind its clock pin, in ps, which the top's clock
# tree feeds ahead. It is zero under the ideal clocks of a placed partition.
set insertion [open $build/${level}_$corner.insertion w]
puts $insertion [format %.1f [mean_clock_arrival clk]]
close $insertion
