# LIBRARIES
foreach lef $::env(REFERENCE_LEFS) {
    read_lef $lef
}
foreach lib $::env(REFERENCE_LIBS) {
    read_liberty $lib
}

# DESIGN
read_verilog $::env(REFERENCE_IN)
link_design hap
read_sdc $::env(REFERENCE_SDC)
set_dont_use $::env(REFERENCE_DONT_USE)

# BUFFERS
# gatesyn leaves asynchronous reset nets and clock-gate enables to layout
# whatever the fanout limit, and scan_en reaches the gates only after
# synthesis. The core reset is then one gate on 984 clears, which fails
# recovery by 18 ns. The reference is never laid out, so these nets are
# buffered here on the unplaced netlist, to the fanout, slew and load limits
# with ideal clocks. scan_en and test_mode are held by case analysis and are
# buffered only under -case_ports.
repair_design -case_ports
report_check_types -max_fanout -max_slew -max_capacitance -violators

# RESULTS
write_verilog $::env(REFERENCE_OUT)
