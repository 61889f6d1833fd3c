# CROSSINGS
# Shift mode keeps its 50 ns clocks, and the crossing bound is the 3.0 one.
set crossing_bound 10.17
source [file join [file dirname [file normalize [info script]]] hap_shift.sdc]
