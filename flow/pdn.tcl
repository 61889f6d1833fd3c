# SUPPLY NETS
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# STANDARD-CELL GRID
# met1 rails and met4 straps over the cells, and met5 straps across the
# whole block as the chip's grid would draw them. met5 runs out to the west
# and east edges, where the supply pins are.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer $::env(SUPPLY_LAYER) -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers [list met4 $::env(SUPPLY_LAYER)]

# MACRO GRIDS
# The SRAMs bring their supply ring up on met4 (vccd1, vssd1), which met5
# crosses. The north row's grid takes the strip as its halo, which keeps the
# met4 straps out of the strip, since it has no cells and carries the port-1
# tie wires. The south strip gets no met4 straps without a halo. A halo on
# the mirrored south row is turned with the macro and cut the straps over
# the rows above it instead, leaving their rails unfed for 480 um.
set north_box [[find_macro [lindex $north_row 0]] getBBox]
set north_strip [expr {($die_y1 - [$north_box yMax]) / double($dbu)}]
foreach {name row halo} [list north $north_row [list 0 0 0 $north_strip] south $south_row {0 0 0 0}] {
    set instances [lmap key $row { [find_macro $key] getName }]
    define_pdn_grid -name $name -voltage_domains CORE -macro -instances $instances -halo $halo -grid_over_boundary
    add_pdn_connect -grid $name -layers [list met4 $::env(SUPPLY_LAYER)]
}

pdngen

# SUPPLY PINS
# Pins cover only the ends of the met5 straps at the west and east edges,
# so that the grid is fed there as it will be by the chip.
set pin_length [expr {round($::env(SUPPLY_PIN_LENGTH) * $dbu)}]
set supply_layer [[$db getTech] findLayer $::env(SUPPLY_LAYER)]
foreach name {VPWR VGND} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $supply_layer} continue
            set y0 [$wire yMin]
            set y1 [$wire yMax]
            foreach {x0 x1} [list 0 $pin_length [expr {$die_x1 - $pin_length}] $die_x1] {
                if {[$wire xMin] <= $x0 && [$wire xMax] >= $x1} {
                    set pin [odb::dbBPin_create $bterm]
                    odb::dbBox_create $pin $supply_layer $x0 $y0 $x1 $y1
                    $pin setPlacementStatus FIRM
                }
            }
        }
    }
    if {![llength [$bterm getBPins]]} {
        error "grid: no $::env(SUPPLY_LAYER) strap of $name reaches the die edge"
    }
}
