# DESIGN
# Typical cells and wires, where sign-off bounds the clock slew at the
# registers.
foreach lib $::env(LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# TARGETS
# Every clock gate that drives register clock pins straight, whose slew there
# is over the limit, moves up one drive strength. A gate at its largest size
# stays, unless it is over sign-off's bound.
set larger {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set limit $::env(CLOCK_SLEW_LIMIT)
set table [open $::env(TARGET_TABLE) w]
puts $table "gate\tcell\tnew_cell\tslew_ns\tregisters"
set gates 0
set targets 0
foreach gate [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"] {
    incr gates
    set name [get_full_name $gate]
    set net [get_nets -of_objects [get_pins $name/GCLK]]
    set worst 0.0
    set registers 0
    foreach pin [get_pins -of_objects [get_nets [get_full_name $net]]] {
        if {![get_property $pin is_register_clock]} continue
        incr registers
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "eco3_targets: no slew at [get_full_name $pin]"
        }
        set worst [expr {max($worst, $slew)}]
    }
    if {$worst <= $limit} continue
    set cell [get_property $gate ref_name]
    if {![dict exists $larger $cell]} {
        if {$worst > $::env(CLOCK_SLEW_BOUND)} {
            error "eco3_targets: $name ($cell) is over sign-off's bound at its largest size"
        }
        puts [format "eco3_targets: %s is at its largest size, %.1f ps" $name [expr {$worst * 1000}]]
        continue
    }
    puts $table [format "%s\t%s\t%s\t%.4f\t%d" $name $cell [dict get $larger $cell] $worst $registers]
    incr targets
}
close $table
if {!$gates} {
    error "eco3_targets: no clock gates found"
}
puts "eco3_targets: $targets of $gates clock gates over [expr {$limit * 1000}] ps at their registers"
