source flow/setup.tcl
read_db $::env(LAYOUT_DIR)/route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block [ord::get_db_block]
set reports $::env(LAYOUT_DIR)/reports

# CELLS LOCKED
# Every cell keeps its place, so that legalization moves only the gates
# that grow, and gets its own status back afterwards.
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

# CLOCK GATES
global_route -start_incremental

# Each gate of the target table takes its next drive strength. Its clock
# nets lose their wires, so that the router draws them again to the new pins.
set table [open $::env(TARGET_TABLE)]
gets $table header
if {$header ne "gate\tcell\tnew_cell\tslew_ns\tregisters"} {
    error "eco3: unknown header in $::env(TARGET_TABLE)"
}
set resized 0
while {[gets $table line] >= 0} {
    lassign [split $line \t] name cell new_cell
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
        error "eco3: no $cell named $name"
    }
    if {![replace_cell $name $new_cell]} {
        error "eco3: $name did not take $new_cell"
    }
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    incr resized
}
close $table
puts "eco3: $resized clock gates resized"

# LEGALIZATION AND ROUTING
detailed_placement -report_file_name $reports/eco3_unplaced.rpt
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/eco3_congestion.rpt

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}

detailed_route -output_drc $reports/eco3_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITER) -verbose 1
check_antennas -report_file $reports/eco3_antennas.rpt

write_db $::env(LAYOUT_DIR)/route_eco.odb
write_def $::env(LAYOUT_DIR)/route_eco.def
