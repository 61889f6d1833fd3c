source flow/setup.tcl
read_def $::env(LAYOUT_DEF)

# The patch's own nets in one colour and the 1.1 nets that it taps in
# another, over the cells, with all other routing hidden.
set block [ord::get_db_block]
set new_nets {}
foreach net [$block getNets] {
    if {[string match rcv_clip* [$net getName]]} {
        lappend new_nets [$net getName]
    }
}
set tapped {}
set handle [open $::env(PATCH_REPORT)]
while {[gets $handle line] >= 0} {
    if {[regexp {^join \S+\s+to (\S+)$} $line -> name] && ![string match rcv_clip* $name]} {
        lappend tapped $name
    }
}
close $handle
if {[llength $new_nets] == 0 || [llength $tapped] == 0} {
    error "eco12_picture: no patch nets found"
}

set view {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name $new_nets {
        select -type Net -name $name -highlight 0
    }
    foreach name [lsort -unique $tapped] {
        select -type Net -name $name -highlight 1
    }
    save_image -area {440 800 1200 1020} -width 1800 $::env(PICTURE)
}
gui::show $view false
