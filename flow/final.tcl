source flow/setup.tcl
# A layout with an ECO after routing names its own routed database.
if {[info exists ::env(ROUTED_DB)]} {
    read_db $::env(ROUTED_DB)
} else {
    read_db $::env(LAYOUT_DIR)/route.odb
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(LAYOUT_DIR)/reports

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which would drop the
# router's patches.
write_db $::env(LAYOUT_DIR)/final.odb
write_def $::env(LAYOUT_DIR)/final.def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $::env(LAYOUT_DIR)/final.v

# EXTRACTION
# Each corner gets the wires of its own rules, maximum at slow and minimum
# at fast.
foreach corner $::env(CORNERS) {
    extract_parasitics -ext_model_file $::env([string toupper $corner]_RC_RULES)
    write_spef $::env(LAYOUT_DIR)/final_$corner.spef
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(LAYOUT_DIR)/final_$corner.spef
}

# TIMING
set stage final
source flow/stage_report.tcl
set clock_report_file $reports/final_clocks.rpt
source flow/clock_report.tcl
