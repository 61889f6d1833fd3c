# Placement of 3.0: the functional constraints, and each gate's clock pin
# ahead of the registers by its lead in layout 2.1-1, since placement has no tree.
source [file join [file dirname [file normalize [info script]]] hap3_func.sdc]
source [file join [file dirname [file normalize [info script]]] hap3_gates.sdc]
