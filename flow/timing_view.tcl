source flow/setup.tcl
read_db $::env(LAYOUT_DIR)/$::env(LAYOUT_STAGE).odb
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# SLACK
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# VIEW
write_timing_model -library_name hap_$::env(VIEW_CORNER) -cell_name hap $::env(VIEW_LIB)
