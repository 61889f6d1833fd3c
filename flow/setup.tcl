# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
# From the clock tree on, setup and hold are timed at the slow and fast
# corners together, each with its own cells and the SRAM's typical view.
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

# MACROS
# Each memory is found by its wrapper's instance name (u_mem_coef and so on)
# among the block instances.
proc find_macro {key} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match -nocase "*mem_${key}*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] macros match mem_$key, expected one"
    }
    return [lindex $found 0]
}

# CONSTRAINTS
# The layout times the functional constraints with scan_en and test_mode
# left free, so that the scan paths get hold repair too. Both ports are
# static in every mode that sign-off times, so no path starts at them.
proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_false_path -from [get_ports {scan_en test_mode}]
}
