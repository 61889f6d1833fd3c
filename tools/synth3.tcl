# gatesyn tools/synth3.tcl KIT FILE_LIST OUT_DIR [NAME=VALUE ..]
# Release 3.0: the 2.1 script (tools/synth21.tcl) at the 10.17 ns clock of
# constraints/hap3_func.sdc, with the gates' early clock of constraints/hap3_gates.sdc.
lassign $argv kit file_list out_dir
set overrides [lrange $argv 3 end]
set pdk $env(PDK_ROOT)

set_thread_count 8

# LIBRARIES
# The macro's Liberty goes last, since the first file sets the units.
switch -- $kit {
    sky130 {
        set cells $pdk/sky130A/libs.ref/sky130_fd_sc_hd
        read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
        read_liberty $pdk/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
        read_lef -tech $cells/techlef/sky130_fd_sc_hd__nom.tlef
        set clock_gate sky130_fd_sc_hd__sdlclkp_1
        set_dont_use {sky130_fd_sc_hd__dlclkp_* sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}
    }
    ihp {
        set cells $pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell
        read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        read_liberty $pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
        read_lef -tech $cells/lef/sg13g2_tech.lef
        set clock_gate sg13g2_slgcp_1
        set_dont_use {sg13g2_lgcp_* sg13g2_sighold sg13g2_dfrbp_2}

        # The library bars its test-enabled gate, which the wrappers and the
        # inferred gates both need.
        unset_dont_use $clock_gate
    }
    default {
        error "unknown kit $kit"
    }
}

# RULES
# Registers keep their names and polarity, and none is joined or dropped as
# constant, so that the netlist pairs with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Only the test-enabled gate is inferred, so that every gate opens in shift.
set_clock_gating -cells $clock_gate

# SOURCES
set sources {}
set includes {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    regsub {//.*$} $line {} line
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.*?)\+?$} $line -> folder]} {
        lappend includes $folder
    } else {
        lappend sources $line
    }
}
close $list

set options [list -top hap]
foreach folder $includes {
    lappend options -include $folder
}
foreach setting $overrides {
    lappend options -parameter $setting
}
read_rtl {*}$options {*}$sources

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/hap3_func.sdc

# The reset ports are timed here as inputs of their own clocks, in place of
# their bound. Behind a bounded input, synthesis takes every clear that the
# test-mode bypass reaches as untimed, and with it every enable that such
# registers drive, so it would infer no clock gate at all.
unset_path_exceptions -from [get_ports {rst_core_n rst_ring_n}]
unset_path_exceptions -hold -from [get_ports {rst_core_n rst_ring_n}]
set_input_delay -clock clk_core [expr {0.3 * 10.17}] [get_ports rst_core_n]
set_input_delay -clock ring_clk [expr {0.5 * 80.0}] [get_ports rst_ring_n]

# At 10.17 ns the 2.1 margin (a late derate of 1.10) costs 39,000 um2 of
# cells over 2.1, more than the fixed core holds (the plan record of release 3.0), so
# synthesis aims at the sign-off derate and layout repairs the rest. Half a
# period on the core reset made its tree the latest path and relaxed every
# other one, so the reset arrives at 0.3 of the period here.
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The IHP reference is never laid out, so its buffer trees are built here to
# the library's fanout and load limits and kept (hand_over 0). Its slew limit
# stays the constraints' 0.75 ns, tighter than the library's 2.5 ns. Reset
# trees and clock-gate enables are still left to layout, so
# buffer_reference.tcl buffers those after the test-enable move.
if {$kit eq "ihp"} {
    set_max_fanout 8 [current_design]
    set_max_capacitance 0.3 [current_design]
    set_layout_estimate -figures {hand_over 0 pin_trees 8}
}

# RELEASE 2.1 AND 3.0
# The clock pins of the module and unit gates arrive well ahead of the
# registers behind them, so their enables are built for that clock
# (constraints/hap3_gates.sdc). The spare ORs ahead of the module gates have
# an input tied low, which a metal-only change may reconnect, so they are
# kept as they are.
read_sdc constraints/hap3_gates.sdc
set spare_ors [get_cells -hierarchical {*u_cg_*_or.u_cell}]
if {[llength $spare_ors] != 5} {
    error "expected the 5 spare ORs of the module gates, found [llength $spare_ors]"
}
set_dont_touch $spare_ors

# BUILD
file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages
write_hints $out_dir/stages

# RESULTS
write_netlist $out_dir/synth_raw.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_checks -path_count 100 -format end > $out_dir/synth_endpoints.rpt
report_checks -path_count 10 > $out_dir/synth_paths.rpt
