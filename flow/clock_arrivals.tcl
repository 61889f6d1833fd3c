# DESIGN
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(SPEF)

# CONSTRAINTS
# The port budgets of the constraints ask for clock arrivals while they are
# read, so the wires are loaded before them and again after, as sign-off
# does.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set table [open $::env(CLOCK_TABLE) w]
set written 0
set untimed 0

# CLOCK PINS
# Arrivals and slews of the rising clock edge at every register, clock gate
# and SRAM clock pin, at nominal delay. The constraints' 5% OCV is taken off
# here, because these figures compare trees and not paths.
if {$::env(MODE) eq "func"} {
    unset_timing_derate
    puts $table "pin\tarrival_ns\tslew_ns"
    foreach pin [get_pins -quiet {*/CLK */clk0 */clk1}] {
        set arrival [get_property $pin arrival_max_rise]
        set slew [get_property $pin slew_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            incr untimed
            continue
        }
        puts $table [format "%s\t%.4f\t%.4f" [get_full_name $pin] $arrival $slew]
        incr written
    }
}

# SCAN INPUTS
# In shift mode each scan input has one driver, the flip-flop before it in
# its chain, so the pin's worst hold slack is that of the hop.
if {$::env(MODE) eq "shift"} {
    puts $table "pin\thold_slack_ns"
    foreach pin [get_pins -quiet */SCD] {
        set slack [get_property $pin slack_min]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            incr untimed
            continue
        }
        puts $table [format "%s\t%.4f" [get_full_name $pin] $slack]
        incr written
    }
}
close $table

if {!$written} {
    error "clock_arrivals: no timed pin in mode $::env(MODE)"
}
puts "clock_arrivals: $::env(MODE) at $::env(CORNER), $written pins written to $::env(CLOCK_TABLE), $untimed untimed"
