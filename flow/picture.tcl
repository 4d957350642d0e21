foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
if {[info exists ::env(BLOCK_LEFS)]} { foreach lef $::env(BLOCK_LEFS) { read_lef $lef } }
read_def $::env(PICTURE_DEF)
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
