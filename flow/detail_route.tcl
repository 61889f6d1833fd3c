source flow/setup.tcl
read_db $::env(LAYOUT_DIR)/groute.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set reports $::env(LAYOUT_DIR)/reports

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITER) -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

write_db $::env(LAYOUT_DIR)/route.odb
write_def $::env(LAYOUT_DIR)/route.def
