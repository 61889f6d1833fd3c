source flow/setup.tcl
read_db $::env(LAYOUT_DIR)/$::env(LAYOUT_STAGE).odb

extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
