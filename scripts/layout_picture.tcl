# usage: openroad -gui -exit scripts/layout_picture.tcl with PICTURE_DB and PICTURE_PNG set
# (QT_QPA_PLATFORM=offscreen for a machine without a display)

read_db $::env(PICTURE_DB)

# cells and macros over the straps, signal routing hidden
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M5 M6 M7} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Scale bar" visible true

if {[info exists ::env(PICTURE_HEATMAP)]} {
  gui::set_display_controls "Heat Maps/$::env(PICTURE_HEATMAP)" visible true
}

gui::fit
save_image -width 1400 $::env(PICTURE_PNG)
