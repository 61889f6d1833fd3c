# CLOCKS
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The sky130 SRAM has a typical view only, so its own delays are derated by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# MODE
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets released while it shifts, because in test mode
# they reach the flip-flops directly and would clear the chains.
set_case_analysis 1 [get_ports {rst_core_n rst_ring_n}]

# BOUNDARY
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the clock edge at the wrapper's own clock port,
# as in the functional wrapper constraints.

# Chains 0 to 6 and the streams on clk_core
set_input_delay -clock clk_core -max 10.0 [get_ports {mic*_data* mic*_valid rcv_ready scan_en test_mode rst_core_n rst_ring_n}]
set_input_delay -clock clk_core -min 0.0 [get_ports {mic*_data* mic*_valid rcv_ready scan_en test_mode rst_core_n rst_ring_n}]
set_input_delay -clock clk_core -max 10.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock clk_core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay -clock clk_core -max 10.0 [get_ports {mic*_ready rcv_data* rcv_valid}]
set_output_delay -clock clk_core -min 0.0 [get_ports {mic*_ready rcv_data* rcv_valid}]
set_output_delay -clock clk_core -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock clk_core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Chain 7 and the register ring on ring_clk
set_input_delay -clock ring_clk -max 10.0 [get_ports {ring_in* scan_in[7]}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_in* scan_in[7]}]
set_output_delay -clock ring_clk -max 10.0 [get_ports {ring_out* scan_out[7]}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {ring_out* scan_out[7]}]

# CROSSINGS
# Shift uses no path between the two clocks, which keep the functional
# bound, and hold is not checked because the tester gives them no fixed phase.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ring_clk]
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]

# SLEW
set_max_transition 0.75 [current_design]
