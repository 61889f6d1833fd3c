# PIN REGIONS
# Microphones enter on the west edge and the receiver leaves on the east
# edge, both within the middle band. The ring comes in on the north edge in
# the channel between TAPS_A and TAPS_B, where its node is placed, and clock,
# resets and test come in on the south edge between DLY_A and DLY_B, the
# centre of the clock tree.
set pin_block [ord::get_db_block]
set pin_dbu [$pin_block getDbUnitsPerMicron]
set band_y0 [expr {[[[find_macro fbst] getBBox] yMax] / double($pin_dbu)}]
set band_y1 [expr {[[[find_macro coef] getBBox] yMin] / double($pin_dbu)}]
set ring_x0 [expr {[[[find_macro taps_a] getBBox] xMax] / double($pin_dbu)}]
set ring_x1 [expr {[[[find_macro taps_b] getBBox] xMin] / double($pin_dbu)}]
set test_x0 [expr {[[[find_macro dly_a] getBBox] xMax] / double($pin_dbu)}]
set test_x1 [expr {[[[find_macro dly_b] getBBox] xMin] / double($pin_dbu)}]

set pin_sides [list \
    left:$band_y0-$band_y1 {mic*} \
    right:$band_y0-$band_y1 {rcv*} \
    top:$ring_x0-$ring_x1 {ring_* rst_ring_n} \
    bottom:$test_x0-$test_x1 {clk_core rst_core_n scan_* test_mode}]

set placed_ports {}
foreach {region patterns} $pin_sides {
    set names [lmap port [get_ports $patterns] { get_full_name $port }]
    set_io_pin_constraint -pin_names $names -region $region
    lappend placed_ports {*}$names
}
foreach bterm [$pin_block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_ports} {
        error "pins: [$bterm getName] has no edge"
    }
}

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
