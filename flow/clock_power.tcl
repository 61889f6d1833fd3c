source flow/setup.tcl
read_db $::env(LAYOUT_DIR)/spares.odb
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(LAYOUT_DIR)/reports

# CLOCK TREE
# One tree for each clock port, as in 1.x, with leaf clusters of up to 30
# sinks. Fewer and fuller leaves take a third of the free branch's buffers
# out of the part of the tree that runs between frames, within the clock
# slew limit.
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) {*}$::env(HAP2_CTS_ARGS)

# PORT BUDGETS
# The port delays count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set stage cts_unrepaired
source flow/stage_report.tcl

# REPAIR
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
estimate_parasitics -placement
set stage cts
source flow/stage_report.tcl
set clock_report_file $reports/cts_clocks.rpt
source flow/clock_report.tcl

write_db $::env(LAYOUT_DIR)/cts.odb
write_def $::env(LAYOUT_DIR)/cts.def
