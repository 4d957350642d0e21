# OWN REGION
# Global placement keeps the top's own cells in the region above C0. Left free, it spreads about half of
# them over the channels and edge strips, hundreds of microns from the units they talk to. Buffers and
# repairs still use the channels once the guide is removed. The strip between the bank and the notch
# floor is left out of the guide: it is the output slice's own (below).
lassign $settings(core) core_x core_y core_right core_top
lassign $settings(notch) notch_x notch_y
set bank_top [expr {$tile(bank,y) + $tile(bank_height)}]
create_blockage -region [list $core_x $core_y $core_right $bank_top] -max_density 5
create_blockage -region [list $core_x $bank_top $notch_x $settings(own_region_y)] -max_density 5

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc fence_box {fence x0 y0 x1 y1} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    odb::dbBox_create $fence [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# OUTPUT SLICE
# The slice stands between the bank's stream pins on the bank's top edge and the m_bits pins on the
# notch floor, in the strip between them. Under the guide above, the strip held too few of its cells,
# and global placement left the rest over the bank, whence legalization took 11 of its registers to
# the channel below the bank, 154 um from the others; their clock came 40 ps after the rest, against
# a port skew budget of 45 ps (run record r98). Without the guide over the strip, other logic filled
# it (2,687 cells) and the top lost 700 ps at placement (r98b). The slice's registers and the logic
# between them, the bank's pins and the ports are fenced into the strip for global placement alone.
# That logic is found through nets of few pins, up to a few gates from a register.
proc sequential_master {name} { regexp {^(DFF|SDF|ICG|DLL|DHL|ASYNC)} $name }
set slice_cells [dict create]
set frontier {}
foreach inst [$block getInsts] {
    if {[string match $settings(slice_pattern) [$inst getName]]} {
        dict set slice_cells [$inst getName] 1
        lappend frontier $inst
    }
}
for {set depth 0} {$depth < $settings(slice_depth) && [llength $frontier]} {incr depth} {
    set next {}
    foreach inst $frontier {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getITerms]] > $settings(slice_net_pins)} continue
            foreach other [$net getITerms] {
                set cell [$other getInst]
                set master [$cell getMaster]
                if {[dict exists $slice_cells [$cell getName]] || [$master isBlock] || [$cell isFixed]} continue
                if {[sequential_master [$master getName]]} continue
                dict set slice_cells [$cell getName] 1
                lappend next $cell
            }
        }
    }
    set frontier $next
}
set slice_fence [odb::dbRegion_create $block slice_fence]
$slice_fence setRegionType EXCLUSIVE
fence_box $slice_fence $notch_x $bank_top $core_right $notch_y
set slice_group [odb::dbGroup_create $slice_fence slice_fence]
foreach name [dict keys $slice_cells] { $slice_group addInst [$block findInst $name] }
puts "PLACE GUIDES: [dict size $slice_cells] cells of the output slice fenced into the strip above the bank"

# BROADCAST CONTROL REGISTERS
# The registers that drive all of C1 to C3 (the sequencer's mode, parameter selects and valid, the
# core reset) reach them from the top's region over about 600 um, across C0 and the bank, in one
# cycle. With the partitions held within the specification's 30 ps of the registers that face them,
# they missed setup by up to 104 ps at sign-off, while their inputs keep 200 ps or more (r101d). They
# join the slice in the strip above the bank for global placement, so that the span across C0 falls
# on their inputs.
set far_clusters {u_cluster_1 u_cluster_2 u_cluster_3}
set broadcast {}
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || [dict exists $slice_cells [$inst getName]]} continue
    set reached {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        # Synthesis leaves at most an inverter or a buffer between these registers and the pins.
        set nets [list [$iterm getNet]]
        foreach load [[$iterm getNet] getITerms] {
            set cell [$load getInst]
            if {[$load isInputSignal] && [regexp {^(BUF|INV)} [[$cell getMaster] getName]]} { lappend nets [[$cell findITerm Y] getNet] }
        }
        foreach net $nets {
            foreach load [$net getITerms] {
                set name [[$load getInst] getName]
                if {$name in $far_clusters && $name ni $reached} { lappend reached $name }
            }
        }
    }
    if {[llength $reached] == [llength $far_clusters]} { lappend broadcast $inst }
}
set broadcast_group [odb::dbGroup_create $slice_fence broadcast_fence]
foreach inst $broadcast { $broadcast_group addInst $inst }
puts "PLACE GUIDES: [llength $broadcast] registers that drive C1 to C3 fenced into the strip above the bank"

# L-SHAPED FENCE
# The notch has no rows, yet global placement left about 600 cells over it, which legalization then
# scattered, some 340 um away (run record r96). For global placement alone, the top's cells are fenced
# into the L, but for the slice's strip and the cells fenced into it. The fence stops two rows short of the die's top, because the
# placer refuses a fence that leaves its top level no free row.
set fence [odb::dbRegion_create $block tile_fence]
$fence setRegionType EXCLUSIVE
fence_box $fence $core_x $core_y $core_right $bank_top
fence_box $fence $core_x $bank_top $notch_x $notch_y
fence_box $fence $core_x $notch_y $notch_x [expr {$core_top - $tile(grid_y)}]
set fenced [odb::dbGroup_create $fence tile_fence]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [dict exists $slice_cells [$inst getName]] || $inst in $broadcast} continue
    $fenced addInst $inst
}

# M7 COMB OVER C0
source $flow/$level/spans.tcl
