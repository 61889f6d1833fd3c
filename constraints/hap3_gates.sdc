# Release 3.0, synthesis and placement only: the early clock of the clock gates.
# Each gate's clock pin gets the lead over the registers' mean that it had in
# layout 2.1-1 at the slow corner (the plan record of release 3.0), since the enables are
# built for that clock and placement has no tree. The clock tree stage and
# every later one time the real tree.
set_clock_latency -2.06 [get_pins u_cg_in_buf.u_cell/CLK]
set_clock_latency -1.22 [get_pins u_cg_out_buf.u_cell/CLK]
set_clock_latency -1.23 [get_pins u_cg_seq.u_cell/CLK]
set_clock_latency -2.84 [get_pins u_cg_mem.u_cell/CLK]
set_clock_latency -1.33 [get_pins u_regs.u_cg_regs.u_cell/CLK]
set_clock_latency -2.17 [get_pins u_cg_fbank.u_cell/CLK]
set_clock_latency -2.54 [get_pins u_cg_chain.u_cell/CLK]
