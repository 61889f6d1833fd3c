# CLOCKS
# Release 3.0 runs clk_core at 98.304 MHz, and the held words of the ring
# window are bounded to one core period as before.
set core_period 10.17
set crossing_bound 10.17
source [file join [file dirname [file normalize [info script]]] hap_func.sdc]
