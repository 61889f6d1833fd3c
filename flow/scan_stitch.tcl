# SCAN CHAINS
# Chains 0 to 6 share the clk_core flip-flops and chain 7 takes the ring_clk
# ones. Each clock's flip-flops are ordered along a serpentine through
# columns of the die and cut into equal runs, so that every hop is short.
set core_chains 7
set column_width [expr {round($::env(SCAN_COLUMN_WIDTH) * $dbu)}]

proc serpentine {insts column_width} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set column [expr {$x / $column_width}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# CLOCK DOMAINS
# Gated branches count as their clock's, since every gate is open in shift.
set scan_clock {}
foreach clock {clk_core ring_clk} {
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || ![string match *__s*df* [[$inst getMaster] getName]]} continue
        if {[dict exists $scan_clock $inst]} {
            error "scan: [$inst getName] is clocked by both clocks"
        }
        dict set scan_clock $inst $clock
    }
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $scan_clock $inst]} {
        error "scan: [$inst getName] is clocked by neither clk_core nor ring_clk"
    }
}

set core_flops [serpentine [dict keys [dict filter $scan_clock value clk_core]] $column_width]
set ring_flops [serpentine [dict keys [dict filter $scan_clock value ring_clk]] $column_width]

set chains {}
set count [llength $core_flops]
for {set i 0} {$i < $core_chains} {incr i} {
    set first [expr {$i * $count / $core_chains}]
    set last [expr {($i + 1) * $count / $core_chains - 1}]
    lappend chains [lrange $core_flops $first $last]
}
lappend chains $ring_flops

# SYNCHRONIZERS
# A chain must not end on a synchronizer's first stage, whose output would
# then be sampled straight at scan_out. Trailing first stages move ahead of
# the chain's last other flip-flop.
proc first_stage {inst} {
    regexp {\.stage1_q\$} [$inst getName]
}

set ordered {}
foreach chain $chains {
    set tail {}
    while {[llength $chain] && [first_stage [lindex $chain end]]} {
        set tail [linsert $tail 0 [lindex $chain end]]
        set chain [lrange $chain 0 end-1]
    }
    if {![llength $chain]} {
        error "scan: a chain holds only synchronizer first stages"
    }
    lappend ordered [linsert $chain end-1 {*}$tail]
}
set chains $ordered

# STITCHING
# Each scan input takes the previous flip-flop's Q. The scan outputs keep
# the buffers that synthesis put on their tie, which now take the last Q
# through a gate.
proc q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

set scan_out_gate [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    error "scan: scan_en drives nothing"
}

set report [open $::env(LAYOUT_DIR)/reports/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tclock"
set index 0
foreach chain $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    set position 0
    foreach inst $chain {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $net
        set net [q_net $inst]
        puts $report "$index\t$position\t[string map {\\ {}} [$inst getName]]\t[dict get $scan_clock $inst]"
        incr position
    }

    set scan_out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver NULL
    foreach iterm [$scan_out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        error "scan: scan_out\[$index\] has no driver"
    }
    set buffer [$driver getInst]
    set tie_net [[$buffer findITerm A] getNet]

    # The chain's end is gated by scan_en, so that scan_out stays low in
    # functional mode, as in the RTL, and never shows a flip-flop without reset.
    set gate [odb::dbInst_create $block $scan_out_gate "scan_out_gate_$index"]
    set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_en_net
    [$gate findITerm X] connect $gated_net
    lassign [$buffer getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $gated_net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        set used [lmap iterm [$tie getITerms] { expr {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} }]
        if {[tcl::mathop::+ {*}$used] == 1} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    puts "scan: chain $index of [llength $chain] [dict get $scan_clock [lindex $chain 0]] flip-flops"
    incr index
}
close $report
global_connect
