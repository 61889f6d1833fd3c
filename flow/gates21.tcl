source flow/setup.tcl
read_db $::env(LAYOUT_DIR)/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# INPUT BUFFER GATE
# The input buffer's registers sit at the west edge beside the microphone
# pins. Its module gate is fixed beside the clock trunk, which rises from
# the clk_core pin to the middle of the core between the two rows of
# memories, so that the free clock ends there and only the gated clock runs
# west. The gate's OR goes beside it.
set pin [$block findBTerm clk_core]
set pin_box [$pin getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]


# Each cell goes to the first free spot west of the trunk in the row
# nearest the middle, on the rows' site grid and clear of taps.
proc place_beside_trunk {block name x y} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "gates: no instance $name"
    }
    set width [[$inst getMaster] getWidth]
    foreach row [lsort -command [list row_distance $y] [$block getRows]] {
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set row_y [$box yMin]
        for {set step 0} {$step < 200} {incr step} {
            set left [expr {[$box xMin] + (($x - [$box xMin]) / $site - $step) * $site - $width}]
            if {$left < [$box xMin]} break
            $inst setLocation $left $row_y
            $inst setOrient [$row getOrient]
            $inst setPlacementStatus PLACED
            if {![overlaps_other $block $inst]} {
                $inst setPlacementStatus FIRM
                return [list $left $row_y]
            }
            $inst setPlacementStatus UNPLACED
        }
    }
    error "gates: no free site for $name"
}

proc row_distance {y first second} {
    set a [expr {abs([[$first getBBox] yMin] - $y)}]
    set b [expr {abs([[$second getBBox] yMin] - $y)}]
    expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}
}

proc overlaps_other {block inst} {
    set box [$inst getBBox]
    foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced]} continue
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] \
                && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            return 1
        }
    }
    foreach blockage [$block getBlockages] {
        set near [$blockage getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] \
                && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            return 1
        }
    }
    return 0
}

set report [open $::env(LAYOUT_DIR)/reports/gates.rpt w]
foreach name {u_cg_in_buf.u_cell u_cg_in_buf_or.u_cell} {
    lassign [place_beside_trunk $block $name $trunk_x $middle_y] x y
    puts $report [format "%-24s fixed at (%.2f, %.2f) um, trunk at x %.2f um" $name \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$trunk_x / double($dbu)}]]
}
close $report

write_db $::env(LAYOUT_DIR)/floorplan.odb
