# CLOCKS
create_clock -name clk_core -period 12.82 [get_ports clk_core]
create_clock -name ring_clk -period 80.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
# The derates are global, as in the block's own constraints. With a timing
# view they reach only its clock-to-output arcs, which the view gives at
# nominal delay, and never its setup and hold arcs, which already hold the
# derated paths inside the block. A cell check derate would count those twice.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The sky130 SRAM has a typical view only, so its own delays are derated by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# MODE
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# BOUNDARY
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets count from the clock edge at the wrapper's own clock port.
# A timing view has no register clock pin to refer to, and the budgets of
# the block's own constraints, which count from a register inside it, can
# therefore not be given to both sides.

# Microphones
set_input_delay -clock clk_core -max 5.8 [get_ports {mic*_data* mic*_valid}]
set_input_delay -clock clk_core -min 0.0 [get_ports {mic*_data* mic*_valid}]
set_output_delay -clock clk_core -max 5.8 [get_ports mic*_ready]
set_output_delay -clock clk_core -min 0.0 [get_ports mic*_ready]

# Receiver
set_input_delay -clock clk_core -max 5.1 [get_ports rcv_ready]
set_input_delay -clock clk_core -min 0.0 [get_ports rcv_ready]
set_output_delay -clock clk_core -max 5.1 [get_ports {rcv_data* rcv_valid}]
set_output_delay -clock clk_core -min 0.0 [get_ports {rcv_data* rcv_valid}]

# Register ring
set_input_delay -clock ring_clk -max 36.0 [get_ports ring_in*]
set_input_delay -clock ring_clk -min 0.0 [get_ports ring_in*]
set_output_delay -clock ring_clk -max 36.0 [get_ports ring_out*]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out*]

# Test ports, half the period of their chain's clock
set_input_delay -clock clk_core -max 6.41 [get_ports {scan_en test_mode}]
set_input_delay -clock clk_core -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay -clock clk_core -max 6.41 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay -clock clk_core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay -clock clk_core -max 6.41 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock clk_core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock ring_clk -max 40.0 [get_ports {scan_in[7]}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {scan_in[7]}]
set_output_delay -clock ring_clk -max 40.0 [get_ports {scan_out[7]}]
set_output_delay -clock ring_clk -min 0.0 [get_ports {scan_out[7]}]

# CROSSINGS
# clk_core and ring_clk are asynchronous and cross only through the ring
# window's handshake, whose held words are bounded to one core period.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ring_clk]
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]

# Resets
# Both resets are released through two-stage synchronizers, so they get no
# input delay and their wires are bounded instead. The bound keeps the clock
# latency, unlike the block's own, because a view's reset arc holds the
# insertion delay to the synchronizers and cannot leave it out.
set_max_delay 12.8 -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# SLEW
set_max_transition 0.75 [current_design]
