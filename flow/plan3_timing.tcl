# DESIGN
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(SPEF)

# CONSTRAINTS
# Port delays count from the mean arrival of the routed tree, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ENDPOINTS
# Every endpoint within the margin, its worst path only, with the start and
# end clocks and the pin that ends it.
set margin $::env(MARGIN)
set table [open $::env(ENDPOINT_TABLE) w]
puts $table "side\tslack_ns\tendpoint\tstartpoint\tstart_clock\tend_clock"
set written 0
foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max $margin -sort_by_slack]
    foreach end $ends {
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            error "plan3_timing: an untimed path within the margin"
        }
        set start_clock [get_property $end startpoint_clock]
        set end_clock [get_property $end endpoint_clock]
        puts $table [format "%s\t%.4f\t%s\t%s\t%s\t%s" $side $slack \
            [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
            [expr {$start_clock in {"" NULL} ? "-" : [get_name $start_clock]}] \
            [expr {$end_clock in {"" NULL} ? "-" : [get_name $end_clock]}]]
        incr written
    }
}
close $table

# WORST PATHS
# The paths that the class table picked, read in full.
if {[info exists ::env(PATH_LIST)] && [file exists $::env(PATH_LIST)]} {
    set list [open $::env(PATH_LIST)]
    set report [open $::env(PATH_REPORT) w]
    close $report
    while {[gets $list line] >= 0} {
        lassign [split $line "\t"] class side endpoint
        set pin [get_pins -quiet $endpoint]
        if {![llength $pin]} {
            set pin [get_ports -quiet $endpoint]
        }
        if {![llength $pin]} {
            error "plan3_timing: no endpoint $endpoint"
        }
        set report [open $::env(PATH_REPORT) a]
        puts $report "CLASS $class"
        close $report
        report_checks -path_delay $side -to $pin -format full_clock_expanded \
            -fields {capacitance slew input_pins fanout} -digits 3 >> $::env(PATH_REPORT)
    }
    close $list
}

puts "plan3_timing: $::env(MODE) $::env(CORNER), $written endpoints within $margin ns"

# GATE LEADS
# The clock pin of each named gate against the mean of the registers.
if {[info exists ::env(GATES)] && $::env(GATES) ne ""} {
    set mean [mean_clock_arrival clk_core]
    set leads [open $::env(GATE_TABLE) w]
    puts $leads "gate\tclock_pin_ns\tregister_mean_ns\tlead_ns"
    foreach gate $::env(GATES) {
        set arrival [get_property [get_pins $gate/CLK] arrival_max_rise]
        if {![string is double -strict $arrival]} {
            error "plan3_timing: no clock arrival at $gate/CLK"
        }
        puts $leads [format "%s\t%.4f\t%.4f\t%.4f" $gate $arrival $mean [expr {$mean - $arrival}]]
    }
    close $leads
}
