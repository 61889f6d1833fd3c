source flow/setup.tcl
read_db $::env(LAYOUT_DIR)/$::env(LAYOUT_STAGE).odb

# SUPPLY PINS
# The layout pins each met5 strap only at its ends. The abstract makes every
# strap a pin over its whole length, so that the chip's grid can join it
# anywhere, and takes the straps and their vias out of the wiring, so that
# met5 is not obstructed between them. This session writes no database.
set block [ord::get_db_block]
set supply_layer [[[ord::get_db] getTech] findLayer $::env(SUPPLY_LAYER)]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set bterm [$block findBTerm [$net getName]]
    foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
    }
    set straps 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[$via getTopLayer] eq $supply_layer} {
                    odb::dbSBox_destroy $box
                }
                continue
            }
            if {[$box getTechLayer] ne $supply_layer} continue
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $supply_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            $pin setPlacementStatus FIRM
            odb::dbSBox_destroy $box
            incr straps
        }
    }
    if {!$straps} {
        error "abstract: [$net getName] has no $::env(SUPPLY_LAYER) strap"
    }
    puts "abstract: [$net getName] gets $straps $::env(SUPPLY_LAYER) straps as pins"
}

# ABSTRACT
# Every layer that the block routes on is obstructed over the whole block.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
