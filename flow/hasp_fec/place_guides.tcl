# OWN REGION
# Global placement keeps the top's own cells in the region above C0. Left free, it spreads about half of
# them over the channels and edge strips, hundreds of microns from the units they talk to. Buffers and
# repairs still use the channels once the guide is removed.
lassign $settings(core) core_x core_y core_right core_top
create_blockage -region [list $core_x $core_y $core_right $settings(own_region_y)] -max_density 5

# M7 COMB OVER C0
source $flow/$level/spans.tcl
