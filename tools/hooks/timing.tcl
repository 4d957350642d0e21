# Extraction follows the kit's extraction rules, with M7's coupling scaled. Sign-off's extractor
# makes a straight segment one resistor and puts the segment's whole coupling capacitance at its
# far end. A span over a partition is a single M7 segment of 150 to 600 um, so sign-off read its
# wire delay about 1.4 times, and up to 1.9 times, what this tool's distributed network gave. With
# M7's coupling 1.75 times the rules' own, the two agree on these spans to a few percent (r91a).
# Partitions route below M7, so only the top sees the change. The copy is written afresh into the
# level's build folder at each stage.
set rules $::build/rcx_patterns.spans.rules
set source [open $::env(PLATFORM_DIR)/rcx_patterns.rules]
set copy [open $rules.tmp w]
set scaled 0
while {[gets $source line] >= 0} {
    if {[regexp {^Metal (\d+) (\S+)} $line -> metal table]} { set scaled [expr {$metal == 7 && $table ne "RESOVER"}] }
    if {$scaled && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
        lset line 1 [expr {[lindex $line 1] * 1.75}]
    }
    puts $copy $line
}
close $source
close $copy
file rename -force $rules.tmp $rules
set_extraction_rules_file $rules
