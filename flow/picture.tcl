source flow/setup.tcl
read_def $::env(LAYOUT_DEF)

# Cells, macros, fences and blockages, with the supply grid and the
# routing hidden.
set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Misc/Regions" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Blockages/*" visible true
    gui::set_display_controls "Shape Types/Pins" visible true
    save_image -width 1600 $::env(PICTURE)
}
gui::show $view false
