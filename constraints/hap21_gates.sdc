# Release 2.1, synthesis only: the early clock of the clock gates.
# In the 2.0 layout the unit and memory gates' clock pins arrive about 2 ns
# before the registers' mean at the slow corner, and the 2.1 module gates
# stand at the same place in the tree, one gate ahead of the registers. Their
# enables are built from registers or ports for that clock, so synthesis
# times them with the gates' clock pins 2.0 ns early. The layout times the
# real tree.
set hap21_gate_clock_pins [get_pins {u_cg_seq.u_cell/CLK u_cg_in_buf.u_cell/CLK u_cg_out_buf.u_cell/CLK
    u_cg_mem.u_cell/CLK u_regs.u_cg_regs.u_cell/CLK u_cg_fbank.u_cell/CLK u_cg_chain.u_cell/CLK}]
set_clock_latency -2.0 $hap21_gate_clock_pins
