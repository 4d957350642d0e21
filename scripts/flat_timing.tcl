package require json

set here [file dirname [file normalize [info script]]]

set top     $::env(FLAT_TOP)
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set side    $::env(FLAT_DELAY)
set check   [expr {$side eq "max" ? "setup" : "hold"}]
set reports $::env(FLAT_REPORTS)
file mkdir $reports
set summary [open $reports/summary.txt w]
set failures [dict create timing {} skew {}]

proc say {text} {
    puts $text
    puts $::summary $text
}

proc fail {verdicts reason} {
    foreach verdict $verdicts { dict lappend ::failures $verdict $reason }
    say "FAIL $verdicts: $reason"
}

proc finish {status} {
    dict for {verdict reasons} $::failures {
        set out [open $::reports/$verdict.verdict w]
        if {[llength $reasons]} {
            puts $out "FAIL [join $reasons {; }]"
        } else {
            puts $out PASS
        }
        close $out
        say "flat $verdict, $::mode $::check at $::corner: [expr {[llength $reasons] ? "FAIL" : "PASS"}]"
    }
    close $::summary
    exit $status
}

proc stop {reason} {
    fail {timing skew} $reason
    finish 1
}

proc ps {seconds} { format %+.1f [expr {$seconds * 1e12}] }

# A check that stops half-way fails, with the reason.
if {[catch {

    # INPUTS
    # Each level's sign-off run folder holds its final netlist, its extracted parasitics and its report.
    set runs $::env(FLAT_RUNS)
    if {![dict exists $runs $top]} { stop "no run folder for $top" }
    dict for {level folder} $runs {
        foreach file [list layout/final.v parasitics/$corner.spef] {
            if {![file readable $folder/$file]} { fail {timing skew} "$level: $folder/$file is missing" }
        }
        if {![file readable $folder/report.json]} { fail timing "$level: $folder/report.json is missing" }
    }
    foreach file [concat $::env(FLAT_LIBERTY) $::env(FLAT_SDC)] {
        if {![file readable $file]} { stop "$file is missing" }
    }

    # CELLS AND NETLISTS
    set started [clock seconds]
    foreach lib $::env(FLAT_LIBERTY) {
        if {[catch {read_liberty $lib} error]} { stop "reading $lib: $error" }
    }
    dict for {level folder} $runs {
        if {[catch {read_verilog $folder/layout/final.v} error]} { stop "reading the netlist of $level: $error" }
    }
    if {[catch {link_design -no_black_boxes $top} linked] || !$linked} { stop "$top does not link (its missing cells are listed above)" }

    # Every instance of a lower level gets that level's parasitics under its own path.
    set partitions [dict create]
    foreach instance [get_cells *] {
        set cell [get_property $instance ref_name]
        if {$cell ne $top && [dict exists $runs $cell]} { dict set partitions [get_full_name $instance] $cell }
    }
    foreach level [dict keys $runs] {
        if {$level ne $top && $level ni [dict values $partitions]} { fail {timing skew} "$top has no instance of $level" }
    }
    say "$top: [sta::network_leaf_instance_count] cells, partitions [dict keys $partitions]"

    # PARASITICS
    # With every file at hand, the partitions' parasitics are joined to the top's at their pins. A
    # missing file leaves the rest read apart, so that the count below shows what is missing.
    set spefs [list $top [dict get $runs $top]/parasitics/$corner.spef]
    dict for {instance level} $partitions { lappend spefs $instance [dict get $runs $level]/parasitics/$corner.spef }
    set present [lmap {instance spef} $spefs { file readable $spef }]
    if {[dict size $partitions] && 0 ni $present} {
        set stitched $reports/stitched.spef
        set parts [concat {*}[lmap {instance spef} [lrange $spefs 2 end] { list --partition $instance $spef }]]
        if {[catch {exec $::env(FLAT_PYTHON) $here/stitch_spef.py --top [lindex $spefs 1] {*}$parts --output $stitched} text]} {
            stop "joining the parasitics: $text"
        }
        say $text
        if {[catch {read_spef -reduce $stitched} error]} { fail {timing skew} "reading $stitched: $error" }
        file delete $stitched
    } else {
        foreach {instance spef} $spefs {
            if {![file readable $spef]} continue
            set path [expr {$instance eq $top ? {} : [list -path $instance]}]
            if {[catch {read_spef {*}$path $spef} error]} { fail {timing skew} "reading $spef: $error" }
        }
    }
    say "read in [expr {[clock seconds] - $started}] s"

    # A driver whose net has no other pin (an unused adder output, say) needs no parasitics.
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {[regexp -all {Found \d+ (partially )?unannotated drivers} $text] != 2} {
        stop "report_parasitic_annotation gave no counts"
    }
    set unannotated {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [[sta::top_instance] find_pin $name] }
        if {$pin in {"" NULL}} { stop "unannotated driver $name is neither a pin nor a port" }
        set net [$pin net]
        if {$net eq "NULL"} continue
        set connected 0
        set pins [$net connected_pin_iterator]
        while {[$pins has_next]} {
            set other [$pins next]
            if {[$other is_leaf] || [$other is_top_level_port]} { incr connected }
        }
        $pins finish
        if {$connected > 1} { lappend unannotated $name }
    }
    set limit $::env(FLAT_UNANNOTATED_LIMIT)
    say "loaded nets without full parasitics: [llength $unannotated] (at most $limit)"
    foreach name [lrange $unannotated 0 19] { say "    $name" }
    if {[llength $unannotated] > $limit} {
        fail {timing skew} "[llength $unannotated] loaded nets without full parasitics, over $limit"
    }

    # CONSTRAINTS
    # The top's port budgets are counted from the mean arrival of the built tree, as at sign-off.
    set ::clock_tree_built 1
    foreach sdc $::env(FLAT_SDC) {
        if {[catch {read_sdc $sdc} error]} { stop "reading $sdc: $error" }
    }
    set_propagated_clock [all_clocks]

    # SLACK BY LEVEL
    proc level_of {name} {
        set instance [lindex [split $name /] 0]
        if {[dict exists $::partitions $instance]} { return $instance }
        return $::top
    }

    set started [clock seconds]
    set worst [dict create]
    set negative [dict create]
    set violations [dict create]
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_$side]
        if {$slack eq "INF" || $slack eq "Inf" || $slack eq ""} continue
        set where [level_of [get_full_name $pin]]
        if {![dict exists $worst $where]} {
            dict set worst $where $slack
            dict set violations $where 0
            dict set negative $where 0.0
        }
        if {$slack < [dict get $worst $where]} { dict set worst $where $slack }
        if {$slack < 0} {
            dict incr violations $where
            dict set negative $where [expr {[dict get $negative $where] + $slack}]
        }
    }
    say "timed [sta::endpoint_count] endpoints in [expr {[clock seconds] - $started}] s"
    if {![dict size $worst]} { stop "no endpoint has a $check slack" }

    set figure ${check}_slack_${mode}_${corner}_ns
    say ""
    say [format "%-14s %-16s %11s %9s %10s %11s %11s" Level Instance "Flat (ps)" Violating "TNS (ps)" "Own (ps)" "Flat - own"]
    foreach where [lsort [dict keys $worst]] {
        set level [expr {$where eq $top ? $top : [dict get $partitions $where]}]
        set flat [dict get $worst $where]
        set own ""
        set report [dict get $runs $level]/report.json
        if {[file readable $report]} {
            set channel [open $report]
            set figures [dict get [json::json2dict [read $channel]] figures]
            close $channel
            if {[dict exists $figures $figure]} {
                set own [expr {[dict get $figures $figure] * 1000.0}]
            } else {
                fail timing "$level: $report has no $figure"
            }
        }
        if {$own eq ""} {
            set compared [list none ""]
        } else {
            set compared [list [format %+.1f $own] [format %+.1f [expr {$flat - $own}]]]
        }
        say [format "%-14s %-16s %+11.1f %9d %+10.1f %11s %11s" $level [expr {$where eq $top ? "(own logic)" : $where}] \
            $flat [dict get $violations $where] [dict get $negative $where] {*}$compared]
    }
    set wns [tcl::mathfunc::min {*}[dict values $worst]]
    say ""
    say "worst $check slack [format %+.1f $wns] ps, [tcl::mathop::+ 0 {*}[dict values $violations]] violating endpoints"
    if {$wns < 0} { fail timing "worst $check slack [format %+.1f $wns] ps" }

    # WORST PATHS
    set count $::env(FLAT_PATHS)
    report_checks -path_delay $side -group_path_count $count -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $reports/worst_paths.rpt
    if {![file size $reports/worst_paths.rpt]} { stop "no path in the report of the worst paths" }
    say ""
    say [format "%10s  %-52s %s" "Slack (ps)" Startpoint Endpoint]
    foreach end [lrange [find_timing_paths -path_delay $side -group_path_count $count -sort_by_slack] 0 $count-1] {
        say [format "%10s  %-52s %s" [ps [$end slack]] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]]]
    }

    # SKEW AT PORT REGISTERS ACROSS LEVELS
    if {![dict size $partitions]} {
        fail skew "$top has no partition, so no path crosses a level"
        finish 0
    }

    # Nets inside a partition that carry one of its ports, named as the path's pins see them.
    set boundary [dict create]
    dict for {instance level} $partitions {
        foreach pin [get_pins $instance/*] {
            set inside [[$pin term] net]
            if {$inside ne "NULL"} { dict set boundary [get_full_name $inside] [list $instance [$pin port_name]] }
        }
    }

    proc interface_of {port} {
        regsub {^c[0-9]+_} $port {} port
        regsub {\[.*$} $port {} port
        join [lrange [split $port _] 0 1] _
    }

    # Path ends are gone once the timer searches again, so everything is taken from them first.
    set started [clock seconds]
    set crossings [dict create]
    set ends [find_timing_paths -through [get_pins [lmap instance [dict keys $partitions] { string cat $instance /* }]] \
        -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    say "[llength $ends] path ends through partition pins in [expr {[clock seconds] - $started}] s"
    foreach end $ends {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        if {[$start is_top_level_port] || [$finish is_top_level_port]} continue
        # The path's pins run back from the endpoint, through the startpoint into the clock tree.
        set ports {}
        foreach pin [[$end path] pins] {
            set net [$pin net]
            if {$net ne "NULL" && [dict exists $boundary [get_full_name $net]]} { lappend ports [dict get $boundary [get_full_name $net]] }
            if {$pin eq $start} break
        }
        if {![llength $ports]} continue
        set launch_clock [get_pins -of_objects [$start instance] -filter "is_clock==1"]
        set capture_clock [[$end target_clk_path] pin]
        dict set crossings "[get_full_name $start] [get_full_name $finish]" [list $ports $launch_clock $capture_clock [$end slack]]
    }
    say ""
    say "[dict size $crossings] register paths cross a level, found in [expr {[clock seconds] - $started}] s"
    if {![dict size $crossings]} {
        fail skew "no register path crosses a level"
        finish 0
    }

    # A register's clock arrival is taken midway between early and late, so that on-chip variation
    # is not counted as skew.
    proc arrival {pin} {
        expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
    }

    set limit $::env(FLAT_SKEW_LIMIT)
    set table [open $reports/skew_paths.tsv w]
    puts $table "interface\tlaunch clock pin\tcapture clock pin\tlaunch arrival (ps)\tcapture arrival (ps)\tskew (ps)\tslack (ps)"
    set interfaces [dict create]
    set over 0
    dict for {key crossing} $crossings {
        lassign $crossing ports launch_clock capture_clock slack
        set launch [arrival $launch_clock]
        set capture [arrival $capture_clock]
        set skew [expr {$capture - $launch}]
        lassign [lindex $ports 0] capture_instance capture_port
        lassign [lindex $ports end] launch_instance launch_port
        set from [level_of [get_full_name $launch_clock]]
        set to [level_of [get_full_name $capture_clock]]
        set port [expr {$to eq $top ? $launch_port : $capture_port}]
        set name "$from to $to [interface_of $port]"
        puts $table [join [list $name [get_full_name $launch_clock] [get_full_name $capture_clock] \
            [format %.1f $launch] [format %.1f $capture] [format %+.1f $skew] [ps $slack]] \t]
        dict lappend interfaces $name [list $skew $launch $capture]
        if {abs($skew) > $limit} { incr over }
    }
    close $table

    say [format "%-40s %6s %12s %12s %12s %12s" Interface Paths "Worst (ps)" "Least (ps)" "Most (ps)" "Spread (ps)"]
    set worst_skew 0.0
    foreach name [lsort [dict keys $interfaces]] {
        set skews [lmap item [dict get $interfaces $name] { lindex $item 0 }]
        set arrivals [concat {*}[lmap item [dict get $interfaces $name] { lrange $item 1 2 }]]
        set least [tcl::mathfunc::min {*}$skews]
        set most [tcl::mathfunc::max {*}$skews]
        set extreme [expr {abs($least) > abs($most) ? $least : $most}]
        if {abs($extreme) > abs($worst_skew)} { set worst_skew $extreme }
        say [format "%-40s %6d %+12.1f %+12.1f %+12.1f %12.1f" $name [llength $skews] $extreme $least $most \
            [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    }
    say ""
    say "worst skew between port registers across levels [format %+.1f $worst_skew] ps (at most $limit)"
    if {$over} { fail skew "$over register paths across levels have more than $limit ps of skew, worst [format %+.1f $worst_skew] ps" }

    finish 0

} error]} { stop "the session stopped: $error" }
