# Spans across C0 at the top: each span net is held to the distance between its two buffers and a
# few microns more, which the layout tool's routers keep to as far as they can. Without it, global
# route took some spans to a free track up to 35 um aside and back, on M6 at both ends of the span's
# own wire, and their receivers broke the slew limit (r96o, run record r97). The clock nets and the
# enable trees' spans across C0, which stand on kept tracks under a rule of their own, are held so too:
# without it, global route took the test enable's span 15 um aside (r98g).
if {$::level eq "hasp_fec" && [info exists ::settings(span_length_slack)]} {
    set spans 0
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        set ruled [expr {$rule ne "NULL" && [$rule getName] in {clock_span control_span}}]
        if {![string match span_net_* [$net getName]] && !$ruled} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set reach [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        set_net_routing -max_length [expr {$reach + $::settings(span_length_slack)}] [get_nets [$net getName]]
        incr spans
    }
    puts "SPANS: $spans span nets held to their buffers' distance and $::settings(span_length_slack) um"
}
