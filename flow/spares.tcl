source flow/setup.tcl
read_db $::env(LAYOUT_DIR)/placed.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(LAYOUT_DIR)/reports
set library sky130_fd_sc_hd

# START CELLS LOCKED
# The placed cells keep their places, and legalization moves only the
# spares.
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

# REGISTERS
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set registers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend registers [list [$inst getName] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLUSTER SITES
# One cluster sits at the centre of the registers of each tile of the core
# that holds enough of them, and the register block, the ring node and the
# frame sequencer get one more each, at the centre of their own registers.
set tiles_x $::env(SPARE_TILES_X)
set tiles_y $::env(SPARE_TILES_Y)
set tile_width [expr {($core_x1 - $core_x0) / double($tiles_x)}]
set tile_height [expr {($core_y1 - $core_y0) / double($tiles_y)}]
set tile_sums {}
foreach register $registers {
    lassign $register name x y
    set column [expr {min($tiles_x - 1, int(($x - $core_x0) / $tile_width))}]
    set row [expr {min($tiles_y - 1, int(($y - $core_y0) / $tile_height))}]
    dict update tile_sums "$row $column" sum {
        if {![info exists sum]} { set sum {0 0 0} }
        lassign $sum count sum_x sum_y
        set sum [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    }
}
# The tiles with the most registers get a cluster each, as many as 1.1 has,
# so that the number of clusters does not follow the placement.
set ranked {}
foreach key [dict keys $tile_sums] {
    lappend ranked [list $key [lindex [dict get $tile_sums $key] 0]]
}
set ranked [lsort -integer -decreasing -index 1 [lsort -dictionary -index 0 $ranked]]
set chosen [lmap entry [lrange $ranked 0 [expr {$::env(SPARE_TILE_CLUSTERS) - 1}]] { lindex $entry 0 }]
if {[llength $chosen] != $::env(SPARE_TILE_CLUSTERS)} {
    error "spares: [llength $chosen] tiles hold registers, $::env(SPARE_TILE_CLUSTERS) clusters asked for"
}
set sites {}
foreach key [lsort -dictionary $chosen] {
    lassign [dict get $tile_sums $key] count sum_x sum_y
    lappend sites [list "tile $key" [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}
foreach unit $::env(SPARE_UNITS) {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach register $registers {
        lassign $register name x y
        if {[string first "$unit." $name] != 0} continue
        incr count
        incr sum_x $x
        incr sum_y $y
    }
    if {!$count} {
        error "spares: no registers in $unit"
    }
    lappend sites [list $unit [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
}

# SPARE CELLS
# Inputs go to the cluster's tie cell and outputs stay open. The flip-flops'
# clock pins are tied low as well, so they are no sinks of any tree.
set cluster_cells {
    sdfrtp sdfrtp_1
    sdfxtp_0 sdfxtp_1
    sdfxtp_1 sdfxtp_1
    mux2 mux2_1
    nand2 nand2_1
    nor2 nor2_1
    and2 and2_1
    or2 or2_1
    xor2 xor2_1
    xnor2 xnor2_1
    a21oi a21oi_1
    o21ai o21ai_1
    inv_0 inv_1
    inv_1 inv_1
    buf buf_2
}
set spare_logic {}
set spare_flops {}
set clusters [open $reports/spare_clusters.tsv w]
puts $clusters "cluster\tx_um\ty_um\tbasis\tregisters"
set number 0
foreach site $sites {
    lassign $site basis x y count
    set cluster [format "c%02d" $number]
    incr number
    puts $clusters [format "%s\t%.1f\t%.1f\t%s\t%d" $cluster [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $basis $count]

    set tie [odb::dbInst_create $block [[ord::get_db] findMaster ${library}__conb_1] spare_${cluster}_tie]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    set low [odb::dbNet_create $block spare_${cluster}_lo]
    [$tie findITerm LO] connect $low
    lappend spare_logic $tie

    foreach {kind cell} $cluster_cells {
        set master [[ord::get_db] findMaster ${library}__$cell]
        set inst [odb::dbInst_create $block $master spare_${cluster}_$kind]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $low
            }
        }
        if {[$master isSequential]} {
            lappend spare_flops $inst
        } else {
            lappend spare_logic $inst
        }
    }
}
close $clusters
puts "spares: [llength $sites] clusters, [llength $spare_logic] logic and tie cells, [llength $spare_flops] flip-flops"

# LEGALIZATION
set_placement_padding -masters ${library}__conb_1 -left 1 -right 1
detailed_placement -report_file_name $reports/spares_unplaced.rpt
check_placement -verbose
global_connect

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}

# The logic spares and their ties are kept from every later repair. The
# flip-flops are left free, because a kept flip-flop stops the tree builder.
set_dont_touch [lmap inst $spare_logic { $inst getName }]

write_db $::env(LAYOUT_DIR)/spares.odb
write_def $::env(LAYOUT_DIR)/spares.def
