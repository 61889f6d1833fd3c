# DESIGN
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
set unresolved [lmap instance [get_cells -hierarchical *] {
    if {[get_property $instance is_hierarchical] || [$instance liberty_cell] ne "NULL"} continue
    get_full_name $instance
}]
if {[llength $unresolved]} {
    error "read_port_slacks: [llength $unresolved] instances have no cell in the libraries, such as [lindex $unresolved 0]"
}
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
}

# CONSTRAINTS
# A hand-off file may hold SDC commands alone. Each command's first word is
# checked before the file is read, and source is taken away, so that no
# helper can be read behind it.
set plain [expr {[info exists ::env(PLAIN_SDC)] && $::env(PLAIN_SDC)}]
if {$plain} {
    set allowed {create_clock set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell
        set_load set_input_delay set_output_delay set_max_delay set_false_path set_max_transition}
    set input [open $::env(SDC)]
    set command ""
    set number 0
    foreach line [split [read $input] \n] {
        incr number
        append command $line \n
        if {![info complete $command]} continue
        set text [string trim $command]
        set command ""
        if {$text eq "" || [string index $text 0] eq "#"} continue
        regexp {^\S+} $text word
        if {$word ni $allowed} {
            error "read_port_slacks: $::env(SDC) line $number: $word is not a plain SDC command"
        }
    }
    close $input
    rename source {}
    proc source {args} {
        error "read_port_slacks: the constraints source [lindex $args end]"
    }
}
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $::env(SDC)
if {$plain && ([llength [info commands at_mean_arrival]] || [namespace exists ::clock_arrival])} {
    error "read_port_slacks: the port-budget helper is loaded"
}
if {$::env(CLOCK_TREE)} {
    set_propagated_clock [all_clocks]
}

# The wires are read again after the constraints, as sign-off does. Once the
# helper has asked for an arrival, the timer keeps each net's reduced model,
# which a later load does not reach.
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
}

# CHECKS
# Two findings of check_setup are accepted. The asynchronous inputs (the
# resets) have no input delay, because their paths are bounded by a maximum
# delay instead, and a register clock pin that is tied off (the SRAMs'
# unused second port) has no clock. Every other finding fails.
sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
puts $setup_report
set finding ""
foreach line [split $setup_report \n] {
    set item [string trim $line]
    if {[string match "Warning:*" $line]} {
        set finding $line
        if {![regexp {input ports missing set_input_delay|unclocked register/latch pins} $line]} {
            error "read_port_slacks: check_setup: $line"
        }
    } elseif {[string match "*missing set_input_delay*" $finding]} {
        if {$item ni $::env(ASYNC_INPUTS)} {
            error "read_port_slacks: check_setup: $item has no input delay"
        }
    } elseif {[sta::pin_sim_logic_value [get_pins $item]] ni {0 1}} {
        error "read_port_slacks: check_setup: $item has no clock and is not tied off"
    }
}

# PORT SLACKS
# The worst setup and hold slack of the paths from each input and to each
# output, or none where no path is timed (a port held by case analysis).
# Clock inputs are left out, since every path of their clock passes them.
proc port_slack {port side} {
    set end [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set slacks [lmap path [find_timing_paths $end $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        sta::time_sta_ui [$path slack]
    }]
    if {![llength $slacks]} {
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
foreach row $rows {
    puts $output [join $row \t]
}
foreach line [split $setup_report \n] {
    puts $output "check_setup\t$line"
}
close $output

# COMPARISON
# The hand-off file must give every port the slack that the committed
# constraints give it, within the bound, and the same setup findings.
if {![info exists ::env(COMPARE_WITH)]} {
    puts "read_port_slacks: $::env(SDC) at $::env(CORNER), [llength $rows] ports to $::env(PORT_SLACKS)"
    exit 0
}
set bound $::env(BOUND_NS)
set input [open $::env(COMPARE_WITH)]
set reference {}
set reference_setup {}
foreach line [split [string trim [read $input]] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "check_setup"} {
        lappend reference_setup [lindex $fields 1]
    } elseif {[llength $fields] == 3} {
        dict set reference [lindex $fields 0] [lrange $fields 1 2]
    } else {
        error "read_port_slacks: $::env(COMPARE_WITH): cannot read '$line'"
    }
}
close $input

set faults {}
if {[join $reference_setup \n] ne $setup_report} {
    lappend faults "check_setup differs from the committed constraints'"
}
if {[llength $rows] != [dict size $reference]} {
    lappend faults "[llength $rows] ports against [dict size $reference]"
}
set worst {max 0.0 min 0.0}
set timed 0
foreach row $rows {
    lassign $row name slack(max) slack(min)
    if {![dict exists $reference $name]} {
        lappend faults "$name is not among the committed constraints' ports"
        continue
    }
    lassign [dict get $reference $name] committed(max) committed(min)
    foreach side {max min} {
        if {$slack($side) eq "none" || $committed($side) eq "none"} {
            if {$slack($side) ne $committed($side)} {
                lappend faults "$name $side slack $slack($side) against $committed($side)"
            }
            continue
        }
        incr timed
        set gap [expr {abs($slack($side) - $committed($side))}]
        if {$gap > [dict get $worst $side]} {
            dict set worst $side $gap
        }
        if {$gap > $bound} {
            lappend faults [format "%s %s slack %.4f against %.4f" $name $side $slack($side) $committed($side)]
        }
    }
}
set setup_lines [expr {$setup_report eq "" ? 0 : [llength [split $setup_report \n]]}]
set lowest {}
foreach side {max min} index {1 2} {
    set slacks [lmap row $rows { set value [lindex $row $index]; if {$value eq "none"} continue; set value }]
    lappend lowest [tcl::mathfunc::min {*}$slacks]
}
puts [format "read_port_slacks: %s at %s, %d ports, %d slacks, worst %.3f / %.3f ns, largest gap %.2f / %.2f ps (bound %.1f ps), check_setup %d lines as committed" \
    $::env(SDC) $::env(CORNER) [llength $rows] $timed {*}$lowest [expr {[dict get $worst max] * 1000}] [expr {[dict get $worst min] * 1000}] \
    [expr {$bound * 1000}] $setup_lines]
if {[llength $faults]} {
    error "read_port_slacks: [llength $faults] faults: [join [lrange $faults 0 9] {; }]"
}
