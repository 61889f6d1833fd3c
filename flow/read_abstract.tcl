read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT_LEF)

set tech [[ord::get_db] getTech]
set supply_layer $::env(SUPPLY_LAYER)
set signal_layers {}
set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level >= $low && $level <= $high} {
        lappend signal_layers [$layer getName]
    }
}
set faults {}

# MACRO
set master [[ord::get_db] findMaster $::env(DESIGN_NAME)]
if {$master eq "NULL"} {
    error "read_abstract: $::env(ABSTRACT_LEF) holds no macro $::env(DESIGN_NAME)"
}
if {[$master getType] ne "BLOCK"} {
    lappend faults "class [$master getType], not BLOCK"
}
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]

# PINS
# Signal pins lie on the routing layers, supply pins on the supply layer
# alone.
set signal_pins {}
set supply_pins {}
set supply_shapes 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            incr shapes
        }
    }
    set layers [lsort -unique $layers]
    if {[$mterm getSigType] in {POWER GROUND}} {
        if {$layers ne [list $supply_layer]} {
            lappend faults "supply pin $name on {$layers}"
        }
        incr supply_shapes $shapes
        lappend supply_pins $name
    } else {
        if {!$shapes} {
            lappend faults "pin $name has no shape"
        }
        foreach layer $layers {
            if {$layer ni $signal_layers} {
                lappend faults "pin $name on $layer"
            }
        }
        lappend signal_pins $name
    }
}
if {[llength $supply_pins] != 2} {
    lappend faults "supply pins {$supply_pins}, expected a power and a ground pin"
}

# OBSTRUCTIONS
# Each routing layer must be closed over the whole block, and the supply
# layer must stay open between the straps.
set covered {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer eq $supply_layer} {
        lappend faults "obstruction on $supply_layer"
    }
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend covered $layer
    }
}
foreach layer $signal_layers {
    if {$layer ni $covered} {
        lappend faults "$layer not obstructed over the whole block"
    }
}

set pin_file [open $::env(ABSTRACT_PINS) w]
puts $pin_file [join [lsort $signal_pins] \n]
close $pin_file

puts [format "read_abstract: %s %.2f x %.2f um, %d signal pins, supply %s with %d shapes on %s, obstructed %s" \
    [$master getName] [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
    [llength $signal_pins] [join [lsort $supply_pins] /] $supply_shapes $supply_layer [join $signal_layers ,]]
if {[llength $faults]} {
    error "read_abstract: [join $faults {; }]"
}
