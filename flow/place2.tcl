source flow/setup.tcl
read_db $::env(LAYOUT_DIR)/floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(LAYOUT_DIR)/reports

# GLOBAL PLACEMENT
# The pins keep the places of 1.2. A first pass with the pins left free
# gives the cells' spread as in 1.x, and the timed pass follows.
global_placement -skip_io -density $::env(PLACE_DENSITY)
source flow/pins_fixed.tcl

set options {}
if {$::env(GPL_TIMING_DRIVEN)} {
    lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
    lappend options -routability_driven
}
global_placement {*}$options -density $::env(PLACE_DENSITY)
write_db $::env(LAYOUT_DIR)/global.odb
write_def $::env(LAYOUT_DIR)/global.def

# SCAN
source flow/scan_stitch.tcl
write_db $::env(LAYOUT_DIR)/scan.odb
write_def $::env(LAYOUT_DIR)/scan.def

# REPAIR
# Every input and output gets a buffer at its pin, also where it meets
# logic straight away (mic0_valid), so that the port sees one known load.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
# A tie cell beside some cells breaks the n-well spacing rule, so it keeps
# one site free on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

set report [open $reports/place.rpt w]
puts $report [format "setup wns  %.3f ns" [sta::worst_slack -max]]
puts $report [format "setup tns  %.3f ns" [sta::total_negative_slack -max]]
puts $report [format "hold wns   %.3f ns" [sta::worst_slack -min]]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr cells
}
puts $report [format "cells      %d, %.0f um2 without taps" $cells $cell_area]
with_output_to_variable area_text { report_design_area }
puts $report $area_text
close $report

# CHECKS
# The flow stops on an unconstrained endpoint, an illegal macro or a supply
# that does not reach every cell.
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    error "placement: unconstrained endpoints"
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] \
            || [$box xMin] % 5 || [$box yMin] % 5} {
        error "placement: macro [$inst getName] is not fixed on the grid inside the core"
    }
    foreach other $macros {
        set near [$other getBBox]
        if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] \
                && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            error "placement: macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "placement: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
check_power_grid -net VPWR
check_power_grid -net VGND

write_db $::env(LAYOUT_DIR)/placed.odb
write_def $::env(LAYOUT_DIR)/placed.def
write_verilog $::env(LAYOUT_DIR)/placed.v
