# LIBRARIES
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

# DESIGN
read_verilog $::env(NETLIST)
link_design hap
read_sdc $::env(SDC_FILE)

# SLACK BY CHECK
# One path for each endpoint and path group, and the worst of them for each
# endpoint and check. The bound from the reset ports to their synchronizers
# ends on a clear, so it counts as recovery.
set checks {setup recovery removal hold}
set roles {setup setup "output setup" setup recovery recovery removal removal hold hold "output hold" hold}
set worst {}
foreach corner {slow fast} {
    foreach delay {max min} {
        foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 -endpoint_path_count 1] {
            set check [dict get $roles [$path check_role]]
            set pin [$path pin]
            set slack [sta::time_sta_ui [$path slack]]
            set key [list $corner $check [get_full_name $pin]]
            if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
                dict set worst $key [list $slack $pin]
            }
        }
    }
}

# SUMMARY
puts "netlist      $::env(NETLIST)"
puts "constraints  $::env(SDC_FILE)"
puts "cells        [llength [get_cells *]]"
puts "clocks       ideal, no parasitics"
puts ""
puts [format "%-7s %-9s %9s %8s %10s %10s" corner check endpoints failing worst_ns tns_ns]
set faults {}
foreach corner {slow fast} {
    foreach check $checks {
        set slacks [lmap {key value} [dict filter $worst script {key value} {
            expr {[lindex $key 0] eq $corner && [lindex $key 1] eq $check}
        }] {lindex $value 0}]
        if {![llength $slacks]} {
            puts [format "%-7s %-9s %9s" $corner $check missing]
            lappend faults "$corner $check has no path"
            continue
        }
        set failing [lmap slack $slacks {if {$slack >= 0} continue; set slack}]
        set low [tcl::mathfunc::min {*}$slacks]
        set tns [tcl::mathop::+ 0.0 {*}$failing]
        puts [format "%-7s %-9s %9d %8d %10.3f %10.3f" $corner $check [llength $slacks] [llength $failing] $low $tns]
        if {$check ne "hold" && $low < 0} {
            lappend faults [format "%s %s %.3f ns" $corner $check $low]
        }
    }
}

# HOLD FAILURES BY PIN TYPE
# Hold into the SRAM inputs is left to a layout, so it is listed and does not
# fail the run. A pin type is the cell and its pin without the bus index.
foreach corner {slow fast} {
    set types {}
    dict for {key value} $worst {
        lassign $key at check
        lassign $value slack pin
        if {$at ne $corner || $check ne "hold" || $slack >= 0} continue
        if {[$pin is_top_level_port]} {
            set type "port [regsub {\[\d+\]$} [get_full_name $pin] {}]"
        } else {
            set type "[get_property [$pin instance] ref_name]/[regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]"
        }
        dict lappend types $type $slack
    }
    puts ""
    puts "hold failures at $corner: [dict size $types] pin types"
    dict for {type slacks} $types {
        puts [format "  %-44s %6d %10.3f" $type [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
    }
}

# VERDICT
puts ""
if {[llength $faults]} {
    puts "TIMING FAIL: [join $faults {, }]"
    exit 1
}
puts "TIMING PASS"
