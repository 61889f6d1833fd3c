source flow/setup.tcl
read_db $::env(LAYOUT_DIR)/$::env(LAYOUT_STAGE).odb

# The tree stage keeps its database and DEF only. Its netlist, without the
# tap cells, is written for the idle estimate.
write_verilog $::env(LAYOUT_DIR)/$::env(LAYOUT_STAGE).v
