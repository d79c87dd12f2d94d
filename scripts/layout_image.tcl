# ============================================================================
# layout_image.tcl
# Small picture of a placed or routed layout
# ============================================================================

foreach lef [list $::env(FLOW_TECH_LEF) $::env(FLOW_CELL_LEF) {*}$::env(FLOW_SRAM_LEFS)] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Instances/*" visible true
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
