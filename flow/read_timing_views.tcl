# NETLIST
foreach lib $::env(NETLIST_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]

set pin_file [open $::env(ABSTRACT_PINS)]
set abstract_pins [lsort [split [string trim [read $pin_file]] \n]]
close $pin_file
set faults {}
if {$abstract_pins ne $ports} {
    lappend faults "the abstract's pins differ from the netlist's [llength $ports] ports"
}

# VIEWS
# Each view must name its library after its file, hold one cell with the
# netlist's ports, and time the same ports as the other corners.
set untimed_by_view {}
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
    set library [file rootname [file tail $lib]]
    set cell [get_lib_cells -quiet $library/$::env(DESIGN_NAME)]
    if {$cell eq ""} {
        lappend faults "$lib holds no cell $library/$::env(DESIGN_NAME)"
        continue
    }
    set pins {}
    foreach pin [get_lib_pins $library/$::env(DESIGN_NAME)/*] {
        if {![$pin is_bus]} {
            lappend pins [get_name $pin]
        }
    }
    if {[lsort $pins] ne $ports} {
        lappend faults "$library: pins differ from the netlist's ports"
    }
    set roles {}
    set timed {}
    foreach arcs [concat {*}[get_timing_edges -of_objects $cell]] {
        dict incr roles [$arcs role]
        lappend timed [[$arcs to] name]
    }
    foreach role {setup hold {Reg Clk to Q} {max clock tree path} {min clock tree path}} {
        if {![dict exists $roles $role]} {
            lappend faults "$library: no $role arc"
        }
    }
    set untimed {}
    foreach port $ports {
        if {$port ni $timed} {
            lappend untimed $port
        }
    }
    dict set untimed_by_view $library $untimed
    puts "read_timing_views: $library [llength $pins] pins, [dict size $roles] arc kinds,\
        [tcl::mathop::+ {*}[dict values $roles]] arcs, untimed: $untimed"
}
if {[dict size $untimed_by_view] != [llength $::env(VIEW_LIBS)] || ![dict size $untimed_by_view]} {
    lappend faults "[dict size $untimed_by_view] of [llength $::env(VIEW_LIBS)] views read"
} elseif {[llength [lsort -unique [dict values $untimed_by_view]]] > 1} {
    lappend faults "the corners time different ports"
}

if {[llength $faults]} {
    error "read_timing_views: [join $faults {; }]"
}
