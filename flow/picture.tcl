source flow/settings.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$table_master.lef
read_lef $sram_views/lef/$capture_master.lef
read_def $::env(PNR_DIR)/place.def

# A DEF has no core outline, and the viewer would draw the bounding box of the
# rows through the notch; the die's own outline is drawn in its place.
set block [ord::get_db_block]
$block setCoreArea [$block getDieAreaPolygon]

# The view needs the window's display controls, so it is drawn inside a hidden
# window.
gui::show {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 800 $::env(PNR_DIR)/placed.png
} false
