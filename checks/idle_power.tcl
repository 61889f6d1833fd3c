read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(SDC_FILE)

# PARASITICS
# Wires are estimated only when asked for by name. A missing SPEF stops the
# run here, so that an estimate is never taken for the extracted figure.
if {$::env(POWER_WIRES) eq "estimate-placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "PARASITICS estimated from placement"
} elseif {$::env(POWER_WIRES) eq "extracted" && [file isfile $::env(POWER_SPEF)]} {
    read_spef $::env(POWER_SPEF)
    puts "PARASITICS $::env(POWER_SPEF)"
} else {
    puts "no extraction: POWER_WIRES $::env(POWER_WIRES), POWER_SPEF '$::env(POWER_SPEF)'"
    exit 1
}

# CELLS
set cells [open $::env(POWER_OUT)/cells.tsv w]
foreach cell [get_cells *] {
    puts $cells "[get_full_name $cell]\t[get_property $cell ref_name]"
}
close $cells

# WINDOWS
# The simulator records activity by net, so each net's figures are set on
# every pin of the net. Lines are name, transitions per ns and duty, by tabs.
foreach window {busy idle} {
    set table [open $::env(POWER_ACTIVITY_[string toupper $window])]
    set nets 0
    set pins 0
    set missing 0
    while {[gets $table line] >= 0} {
        lassign [split $line "\t"] name density duty
        set net [get_nets -quiet $name]
        if {[llength $net] != 1} {
            incr missing
            if {$missing <= 10} {
                puts "UNMATCHED $window $name"
            }
            continue
        }
        set net_pins [get_pins -quiet -of_objects $net]
        set net_ports [get_ports -quiet -of_objects $net -filter {direction == input}]
        if {[llength $net_pins]} {
            set_power_activity -pins $net_pins -density $density -duty $duty
        }
        if {[llength $net_ports]} {
            set_power_activity -input_ports $net_ports -density $density -duty $duty
        }
        incr nets
        incr pins [llength $net_pins]
    }
    close $table
    puts "ACTIVITY $window nets $nets pins $pins missing $missing"
    puts "WINDOW $window"
    report_power -digits 6
    report_power -instances [get_cells *] -digits 6 > $::env(POWER_OUT)/$window.instances
}
