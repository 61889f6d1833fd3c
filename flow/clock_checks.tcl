# DESIGN
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(SPEF)

# CONSTRAINTS
# Loaded as in clock_arrivals.tcl, but the constraints' OCV and the SRAM's
# own derate stay on, since these figures are slacks as sign-off sees them.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set table [open $::env(CHECK_TABLE) w]
puts $table "check\tobject\tslack_ns\tendpoint"
set written 0

# CLOCK GATING CHECKS
# Setup and hold of the enable at the GATE pin of each named gate.
foreach gate $::env(GATES) {
    set pin [get_pins -quiet $gate/GATE]
    if {![llength $pin]} {
        error "clock_checks: no pin $gate/GATE"
    }
    foreach {property check} {slack_max gate_setup slack_min gate_hold} {
        set slack [get_property $pin $property]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            error "clock_checks: $gate/GATE has no timed $check"
        }
        puts $table [format "%s\t%s\t%.4f\t%s" $check $gate $slack [get_full_name $pin]]
        incr written
    }
}

# HALF-CYCLE READ PATHS
# Read data leaves a macro after the falling edge, so the worst path through
# its dout0 pins must end at the wrapper's own read register.
set macros [get_cells -quiet -filter "ref_name == $::env(SRAM_CELL)" *]
if {![llength $macros]} {
    error "clock_checks: no instance of $::env(SRAM_CELL)"
}
foreach macro $macros {
    set name [get_full_name $macro]
    set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
    foreach {delay check} {max read_setup min read_hold} {
        set ends [find_timing_paths -through [get_pins $name/dout0*] -path_delay $delay]
        if {![llength $ends]} {
            error "clock_checks: no $check path through $name/dout0"
        }
        set end [lindex $ends 0]
        set endpoint [get_full_name [get_property $end endpoint]]
        if {![string match "$wrapper.rdata*" $endpoint]} {
            error "clock_checks: the worst $check path through $name/dout0 ends at $endpoint"
        }
        set slack [get_property $end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            error "clock_checks: $check through $name/dout0 is not timed"
        }
        puts $table [format "%s\t%s\t%.4f\t%s" $check $wrapper $slack $endpoint]
        incr written
    }
}
close $table

puts "clock_checks: $::env(CORNER), $written checks written to $::env(CHECK_TABLE)"
