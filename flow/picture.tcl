source flow/settings.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
set image [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "$::env(PNR_DIR)/placed.png"}]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$table_master.lef
read_lef $sram_views/lef/$capture_master.lef
read_def $::env(PNR_DIR)/$stage.def

# A DEF has no core outline, and the viewer would draw the bounding box of the
# rows through the notch; the die's own outline is drawn in its place.
set block [ord::get_db_block]
$block setCoreArea [$block getDieAreaPolygon]

# The view needs the window's display controls, so it is drawn inside a hidden
# window. A routed stage shows its signal wires, without the grid and the fill.
set routed [expr {[lsearch -exact {cts grt place floorplan pdn} $stage] < 0}]
gui::show {
    if {$::routed} {
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
        gui::set_display_controls "Instances/Physical/*" visible false
        gui::set_display_controls "Layers/TopMetal1" visible false
        gui::set_display_controls "Layers/TopVia1" visible false
    } else {
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Shape Types/Routing/*" visible false
    }
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Blockages/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -width 800 $::image
} false
