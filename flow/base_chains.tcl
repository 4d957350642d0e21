# BASE CHAINS
# The chains are joined in the base revision's order ahead of global placement, so that the placer
# sees them. The scan stitch stage makes the same connections again and adds the output gates.
set block [ord::get_db_block]
set channel [open $::env(SCAN_ORDER)]
set joined 0
while {[gets $channel line] >= 0} {
    set index [lindex $line 0]
    set port [$block findBTerm "scan_in\[$index\]"]
    set previous [$port getNet]
    if {$previous eq "NULL" || $previous eq ""} {
        set previous [odb::dbNet_create $block scan_in_$index]
        $port connect $previous
    }
    foreach name [lrange $line 1 end] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || $inst eq ""} { error "chain $index: no instance $name" }
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL" || $previous eq ""} {
            set previous [odb::dbNet_create $block [$inst getName]_scan_q]
            [$inst findITerm QN] connect $previous
        }
        incr joined
    }
}
close $channel
puts "BASE CHAINS: $joined flops joined in the base order"
