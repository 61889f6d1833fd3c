# DESIGN
set start [clock milliseconds]

# A session times the wrapper either with the block's timing view
# (VIEW_LIB) or with its netlist and parasitics (NETLIST, SPEF). The
# corner's cell and SRAM libraries are read in both, since the boundary
# driver and the SRAM derate name their cells.
set with_view [info exists ::env(VIEW_LIB)]
if {$with_view == [info exists ::env(NETLIST)]} {
    error "wrap_port_slacks: give either VIEW_LIB or NETLIST"
}
foreach lib $::env(LIBS) {
    read_liberty $lib
}
if {$with_view} {
    read_liberty $::env(VIEW_LIB)
    set side view
} else {
    read_verilog $::env(NETLIST)
    set side flat
}
read_verilog $::env(WRAPPER)
link_design $::env(WRAPPER_NAME)

set block [get_cells $::env(BLOCK_INSTANCE)]
set unresolved [lmap instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical] || [$instance liberty_cell] ne "NULL"} continue
    get_full_name $instance
}]
if {[llength $unresolved]} {
    error "wrap_port_slacks: [llength $unresolved] instances have no cell in the libraries, such as [lindex $unresolved 0]"
}
if {$with_view} {
    set view_library [file rootname [file tail $::env(VIEW_LIB)]]
    set block_cell [get_full_name [get_lib_cells -of_objects $block]]
    if {$block_cell ne "$view_library/$::env(DESIGN_NAME)"} {
        error "wrap_port_slacks: $::env(BLOCK_INSTANCE) is $block_cell, not the view's cell"
    }
} else {
    if {![get_property $block is_hierarchical]} {
        error "wrap_port_slacks: $::env(BLOCK_INSTANCE) is not the block's netlist"
    }

    # The SPEF names the block's instances and nets under the wrapper's
    # instance path already, and every driver that has a wire must have
    # all of its loads on it.
    sta::redirect_string_begin
    read_spef $::env(SPEF)
    report_parasitic_annotation
    set spef_report [string trim [sta::redirect_string_end]]
    puts $spef_report
    if {![regexp {Found 0 partially unannotated drivers} $spef_report]
        || [llength [lsearch -all -regexp [split $spef_report \n] {^(Warning|Error)}]]} {
        error "wrap_port_slacks: $::env(SPEF) does not annotate the wrapper"
    }
}

# CONSTRAINTS
# The wrapper constraints are plain SDC. A warning while they are read (a
# query that matches nothing) fails the session, because it would drop a
# derate or a budget on one side only.
sta::redirect_string_begin
read_sdc $::env(SDC)
set sdc_report [string trim [sta::redirect_string_end]]
if {$sdc_report ne ""} {
    puts $sdc_report
    error "wrap_port_slacks: reading $::env(SDC) gave messages"
}
set_propagated_clock [all_clocks]

# CHECKS
# The resets have no input delay, since a maximum delay bounds them, and a
# register clock pin that is tied off (the SRAMs' unused second port) has no
# clock. With a view, the pins that it leaves without arcs are unconstrained
# endpoints, and the comparison finds them as ports timed on one side only.
# Every other finding of check_setup fails.
sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
puts $setup_report
set finding ""
foreach line [split $setup_report \n] {
    set item [string trim $line]
    if {[string match "Warning:*" $line]} {
        set finding $line
        set accepted {input ports missing set_input_delay|unclocked register/latch pins}
        if {$with_view} {
            append accepted {|unconstrained endpoints}
        }
        if {![regexp $accepted $line]} {
            error "wrap_port_slacks: check_setup: $line"
        }
    } elseif {[string match "*missing set_input_delay*" $finding]} {
        if {$item ni $::env(ASYNC_INPUTS)} {
            error "wrap_port_slacks: check_setup: $item has no input delay"
        }
    } elseif {[string match "*unconstrained endpoints*" $finding]} {
        continue
    } elseif {[sta::pin_sim_logic_value [get_pins $item]] ni {0 1}} {
        error "wrap_port_slacks: check_setup: $item has no clock and is not tied off"
    }
}

# PORT SLACKS
# Each port bit gets its worst setup and hold slack over the paths from an
# input or to an output, or none where no path is timed. Clock inputs are
# left out, since every path of their clock passes them. A maximum delay
# also ends where case analysis stops a path (the reset bypass mux in
# functional mode). Such an end reaches no register and no port, and a view
# has none, so it is left out.
proc port_slack {port side} {
    set end [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set limit 200
    set paths [find_timing_paths $end $port -path_delay $side -group_path_count $limit -endpoint_path_count 1]
    set slacks {}
    foreach path $paths {
        set pin [[$path vertex] pin]
        if {[$path is_path_delay] && [$path target_clk] eq "NULL" && ![$pin is_top_level_port]} continue
        lappend slacks [sta::time_sta_ui [$path slack]]
    }
    if {![llength $slacks]} {
        if {[llength $paths] >= $limit} {
            error "wrap_port_slacks: the first $limit paths of [get_full_name $port] end inside the block"
        }
        return none
    }
    return [format %.6f [tcl::mathfunc::min {*}$slacks]]
}

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set rows {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] ni {input output} || $name in $clock_ports} continue
    lappend rows [list $name [port_slack $port max] [port_slack $port min]]
}
set rows [lsort -index 0 $rows]

set output [open $::env(PORT_SLACKS) w]
puts $output "side\t$side"
puts $output "corner\t$::env(CORNER)"
puts $output "mode\t$::env(MODE)"
foreach row $rows {
    puts $output "port\t[join $row \t]"
}
puts $output "ports\t[llength $rows]"
close $output

set timed [lmap row $rows { if {[lindex $row 1] eq "none"} continue; lindex $row 1 }]
set held [lmap row $rows { if {[lindex $row 2] eq "none"} continue; lindex $row 2 }]
puts [format "wrap_port_slacks: %s %s at %s, %d ports, worst setup %s, worst hold %s ns, %.0f s" $side $::env(MODE) $::env(CORNER) \
    [llength $rows] [expr {[llength $timed] ? [format %.3f [tcl::mathfunc::min {*}$timed]] : "none"}] \
    [expr {[llength $held] ? [format %.3f [tcl::mathfunc::min {*}$held]] : "none"}] \
    [expr {([clock milliseconds] - $start) / 1000.0}]]
