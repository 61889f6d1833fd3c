source flow/setup.tcl
read_db $::env(LAYOUT_DIR)/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(LAYOUT_DIR)/reports

# GLOBAL ROUTE
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
set stage groute_unrepaired
source flow/stage_report.tcl

# REPAIR
# Repairs on the routed estimate, with the changed nets routed again. Slew
# and load keep 10% of their limits in hand, since the extracted wires of
# long nets read above the estimate.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

# ANTENNAS
# The SRAM's input pins carry a gate area in the layout's copy of its LEF,
# so that long nets into the macros are repaired too. Diodes alone are used,
# since a load gate would leave a cell with an open output in the netlist.
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN) -diode_only
check_antennas -report_file $reports/groute_antennas.rpt

# TIMING
estimate_parasitics -global_routing
set stage groute
source flow/stage_report.tcl
set clock_report_file $reports/groute_clocks.rpt
source flow/clock_report.tcl

write_db $::env(LAYOUT_DIR)/groute.odb
write_def $::env(LAYOUT_DIR)/groute.def
