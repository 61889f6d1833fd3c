# KIT CELLS
# The same file serves both kits. The kit is told by the libraries that are loaded.
set ihp [llength [get_lib_cells -quiet */sg13g2_buf_4]]
if {$ihp} {
    set driver sg13g2_buf_4
} else {
    set driver sky130_fd_sc_hd__buf_4
}

# CLOCKS
set shift_period 50.0
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The sky130 SRAM has a typical view only, so its own delays are derated by 10%.
if {!$ihp} {
    set sram_cell [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
    set_timing_derate -early -cell_delay 0.90 $sram_cell
    set_timing_derate -late -cell_delay 1.10 $sram_cell
}

# MODE
# Scan shift: every flip-flop loads its scan input, every clock gate is open
# and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets released while it shifts, because in test mode
# they reach the flip-flops directly and would clear the chains.
set_case_analysis 1 [get_ports {rst_core_n rst_ring_n}]

# BOUNDARY
set_driving_cell -lib_cell $driver [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival ring_clk]
set port_budget 10.0

# Chains 0 to 6 and the streams on clk_core
set core_inputs [get_ports {mic*_data* mic*_valid rcv_ready scan_en test_mode rst_core_n rst_ring_n}]
set core_outputs [get_ports {mic*_ready rcv_data* rcv_valid}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $port_budget $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_input_delay {*}$core -max $port_budget $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max $port_budget $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_output_delay {*}$core -max $port_budget $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# Chain 7 and the register ring on ring_clk
set ring_inputs [get_ports {ring_in* scan_in[7]}]
set ring_outputs [get_ports {ring_out* scan_out[7]}]
set_input_delay {*}$ring -max $port_budget $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max $port_budget $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# CROSSINGS
# No chain mixes the two clocks, and the tester runs them without a fixed
# phase. Paths between them are the functional handshake, which shift does
# not use, so they keep the functional bound and hold is not checked.
if {![info exists crossing_bound]} {
    set crossing_bound 12.8
}
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]

# SLEW
# The sky130 SRAM view limits the slew on its address and mask pins to
# 0.04 ns, which no cell can drive, and its constraint tables are flat in
# slew. The timer takes a slew limit only for the whole design, so that limit
# is the one that holds those pins.
set_max_transition 0.75 [current_design]
