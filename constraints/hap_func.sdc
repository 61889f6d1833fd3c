# KIT CELLS
# The same file serves both kits. The kit is told by the libraries that are loaded.
set ihp [llength [get_lib_cells -quiet */sg13g2_buf_4]]
if {$ihp} {
    set driver sg13g2_buf_4
} else {
    set driver sky130_fd_sc_hd__buf_4
}

# CLOCKS
# A faster grade sets the core period and crossing bound before it reads this file.
if {![info exists core_period]} {
    set core_period 12.82
}
set ring_period 80.0
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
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
# Functional mode: scan shift off and the reset synchronizers in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# BOUNDARY
set_driving_cell -lib_cell $driver [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival ring_clk]

# Microphones
set_input_delay {*}$core -max 5.8 [get_ports {mic*_data* mic*_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {mic*_data* mic*_valid}]
set_output_delay {*}$core -max 5.8 [get_ports mic*_ready]
set_output_delay {*}$core -min 0.0 [get_ports mic*_ready]

# Receiver
set_input_delay {*}$core -max 5.1 [get_ports rcv_ready]
set_input_delay {*}$core -min 0.0 [get_ports rcv_ready]
set_output_delay {*}$core -max 5.1 [get_ports {rcv_data* rcv_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {rcv_data* rcv_valid}]

# Register ring
set_input_delay {*}$ring -max 36.0 [get_ports ring_in*]
set_input_delay {*}$ring -min 0.0 [get_ports ring_in*]
set_output_delay {*}$ring -max 36.0 [get_ports ring_out*]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out*]

# Test ports, half the period of their chain's clock
set core_half [expr {0.5 * $core_period}]
set ring_half [expr {0.5 * $ring_period}]
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $core_half [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max $core_half $core_scan
set_input_delay {*}$core -min 0.0 $core_scan
set_output_delay {*}$core -max $core_half $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max $ring_half [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max $ring_half [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]

# CROSSINGS
# clk_core and ring_clk are asynchronous. Registers cross only through the
# ring window's handshake, whose command, address and data are held stable
# while req and ack pass two-stage synchronizers. The bound keeps the held
# words and the first synchronizer stage within one core period of their
# launch, and hold is not checked because the two edges have no fixed phase.
if {![info exists crossing_bound]} {
    set crossing_bound 12.8
}
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks ring_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk_core]

# Resets
# Both resets assert asynchronously and are released through a two-stage
# synchronizer in their own domain, so they get no input delay. The wire to
# the synchronizers is bounded instead, and removal is not checked.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# SLEW
# The sky130 SRAM view limits the slew on its address and mask pins to
# 0.04 ns, which no cell can drive, and its constraint tables are flat in
# slew. The timer takes a slew limit only for the whole design, so that limit
# is the one that holds those pins.
set_max_transition 0.75 [current_design]
