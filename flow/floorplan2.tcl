source flow/setup.tcl

# NETLIST
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE OUTLINE
# The outline is that of 1.2, given in sites and rows, so that the abstract
# of this layout equals the one that the chip was built with.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set sites $::env(CORE_SITES)
set rows $::env(CORE_ROWS)
set margin_x [expr {int(ceil($::env(CORE_MARGIN) * $dbu / double($site_width))) * $site_width}]
set margin_y [expr {int(ceil($::env(CORE_MARGIN) * $dbu / double($row_height))) * $row_height}]

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $sites * $site_width}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$die_x1 / double($dbu)}] [expr {$die_y1 / double($dbu)}]] \
    -core_area [list [expr {$core_x0 / double($dbu)}] [expr {$core_y0 / double($dbu)}] \
                    [expr {$core_x1 / double($dbu)}] [expr {$core_y1 / double($dbu)}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# MACROS
# West to east along the data flow: analysis (COEF, FBST), canceller lane 0
# (TAPS_A, DLY_A), lane 1 (TAPS_B, DLY_B) and the band chain (CURVE, BAND).
# The north row keeps R0 and the south row is mirrored, so that port 0 of
# every macro faces the middle band.
set north_row {coef taps_a taps_b curve}
set south_row {fbst dly_a dly_b band}

# The spare width is shared equally by the three channels and the two
# outer gaps, which also serve the address pins on each macro's west edge.
set row_width 0
foreach key $north_row {
    set row_width [expr {$row_width + [[[find_macro $key] getMaster] getWidth]}]
}
set gap [expr {($core_x1 - $core_x0 - $row_width) / 5 / $site_width * $site_width}]
if {$gap < $::env(MACRO_CHANNEL_MIN) * $dbu} {
    error "floorplan: channels of [expr {$gap / double($dbu)}] um, less than $::env(MACRO_CHANNEL_MIN) um"
}

# A macro's top edge sits 0.8 um above a multiple of 6.9 um, where its pins
# met the routing grid cleanly. The rows move away from the core edge to
# reach it, so each strip is at least MACRO_EDGE_INSET wide.
set inset [expr {round($::env(MACRO_EDGE_INSET) * $dbu)}]
set top_pitch 6900
set top_offset 800

set x [expr {$core_x0 + $gap}]
foreach key $north_row {
    set inst [find_macro $key]
    set height [[$inst getMaster] getHeight]
    set top [expr {$core_y1 - $inset}]
    set top [expr {($top - $top_offset) / $top_pitch * $top_pitch + $top_offset}]
    $inst setOrient R0
    $inst setLocation $x [expr {$top - $height}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + $gap}]
}

set x [expr {$core_x0 + $gap}]
foreach key $south_row {
    set inst [find_macro $key]
    set height [[$inst getMaster] getHeight]
    set top [expr {$core_y0 + $inset + $height}]
    set top [expr {($top - $top_offset + $top_pitch - 1) / $top_pitch * $top_pitch + $top_offset}]
    $inst setOrient MX
    $inst setLocation $x [expr {$top - $height}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + $gap}]
}

# STRIPS
# No cell goes between a macro row and the core edge. The strip carries the
# tie wires of port 1, whose clk1 and addr1[0] sit on the macro's outer edge.
# Its rows are cut too, so that it gets no taps and no rails to feed them.
proc cut_strip {x0 y0 x1 y1} {
    odb::dbBlockage_create $::block $x0 $y0 $x1 $y1
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set y [$box yMin]
        set orient [$row getOrient]
        set left [expr {($x0 - [$box xMin]) / $site_width}]
        set right_x [expr {[$box xMin] + (($x1 - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
        set right [expr {([$box xMax] - $right_x) / $site_width}]
        set row_x [$box xMin]
        odb::dbRow_destroy $row
        if {$left > 0} {
            odb::dbRow_create $::block ${name}_west $site $row_x $y $orient HORIZONTAL $left $site_width
        }
        if {$right > 0} {
            odb::dbRow_create $::block ${name}_east $site $right_x $y $orient HORIZONTAL $right $site_width
        }
    }
}

foreach key $north_row {
    set box [[find_macro $key] getBBox]
    cut_strip [$box xMin] [$box yMax] [$box xMax] $core_y1
}
foreach key $south_row {
    set box [[find_macro $key] getBBox]
    cut_strip [$box xMin] $core_y0 [$box xMax] [$box yMin]
}

# TAPS
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)

# SCAN
source flow/scan_swap.tcl

# FENCES
source flow/fences.tcl

# GRID
source $::env(PDN_TCL)

# PINS
source flow/pins.tcl

# REPORT
set report [open $::env(LAYOUT_DIR)/reports/floorplan.rpt w]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_WELLTAP"} {
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
}
set core_um2 [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts $report [format "die        %.2f x %.2f um" [expr {$die_x1 / double($dbu)}] [expr {$die_y1 / double($dbu)}]]
puts $report [format "core       %.2f x %.2f um at (%.2f, %.2f)" [expr {($core_x1 - $core_x0) / double($dbu)}] \
    [expr {($core_y1 - $core_y0) / double($dbu)}] [expr {$core_x0 / double($dbu)}] [expr {$core_y0 / double($dbu)}]]
puts $report [format "cells      %.0f um2 synthesized, macros %.0f um2" $cell_area $macro_area]
puts $report [format "start      %.1f %% of the core" [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / $core_um2}]]
puts $report [format "after scan %.1f %% of the core" [expr {100.0 * $used / $core_um2}]]
puts $report [format "channels   %.2f um" [expr {$gap / double($dbu)}]]
foreach key [concat $north_row $south_row] {
    set inst [find_macro $key]
    set box [$inst getBBox]
    puts $report [format "%-8s %-28s %s  (%.2f, %.2f) - (%.2f, %.2f)" [string toupper $key] [$inst getName] \
        [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $report

write_db $::env(LAYOUT_DIR)/floorplan.odb
write_def $::env(LAYOUT_DIR)/floorplan.def
