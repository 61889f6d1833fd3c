source flow/setup.tcl
read_db $::env(LAYOUT_DIR)/eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(LAYOUT_DIR)/reports
set patch_report [open $reports/eco12_patch.txt w]

proc note {text} {
    puts $::patch_report $text
    puts "eco12: $text"
}

# QUERIES
# Every net of the patch is found from an instance and pin of the 1.1
# layout, and each query fails unless it finds exactly what it expects.
proc instance {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco12: no instance $name"
    }
    return $inst
}

proc pin {inst_name pin_name} {
    set iterm [[instance $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco12: $inst_name has no pin $pin_name"
    }
    return $iterm
}

proc pin_net {inst_name pin_name} {
    set net [[pin $inst_name $pin_name] getNet]
    if {$net eq "NULL"} {
        error "eco12: $inst_name/$pin_name is not connected"
    }
    return $net
}

proc driver {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "eco12: net [$net getName] has [llength $found] drivers"
    }
    return [lindex $found 0]
}

proc driver_or_port {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {inst_a inst_b} {
    lassign [centre $inst_a] xa ya
    lassign [centre $inst_b] xb yb
    return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# A net traced back through buffers and inverters to the first other
# driver, which is a cell pin or, written as port:NAME, a port. The second
# element counts the inverters passed.
proc source_through_buffers {net} {
    set inversions 0
    while 1 {
        set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
        if {[llength $drivers] == 0} {
            set ports [$net getBTerms]
            if {[llength $ports] != 1} {
                error "eco12: net [$net getName] has no driver"
            }
            return [list "port:[[lindex $ports 0] getName]" $inversions]
        }
        set iterm [lindex $drivers 0]
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {__(clk)?inv_\d+$} $master]} {
            incr inversions
        } elseif {![regexp {__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} $master]} {
            return [list $iterm $inversions]
        }
        set net [[[$iterm getInst] findITerm A] getNet]
    }
}

# TAP POINTS
# Each tap was found by simulating the 1.1 netlist against the 1.2 function
# and proved equal to it (flow/find_nets.py with flow/eco12_targets.py), and
# the saturation selects were proved exact at 32,767 and -32,768.
set sum_high [pin_net _63940_ Y]                               ;# overlap-add sum > 32,767
set sum_low [pin_net _63935_ X]                                ;# overlap-add sum < -32,768
set out_strobe [pin_net {u_fbank.out_we$_DFF_PP0_} D]          ;# output sample written next edge
set write_n [pin_net _34211_ Y]                                ;# no register write in decode
set status_address [pin_net _49663_ Y]                         ;# cmd_addr_q == STATUS
set clear_bit [pin_net {u_regs.cmd_wdata_q[2]$_DFFE_PP_} Q]
set register_read [pin_net _34225_ Y]                          ;# register read in decode
set readback_flop {u_regs.rdata_hold[2]$_DFFE_PP_}
set readback_old [pin_net $readback_flop D]

# The flag's flip-flop takes the clock of an ungated clk_core leaf, because
# a clear can come in any cycle. The leaf that feeds the clock gates beside
# the filterbank's adder is the nearest one. Its reset is the core reset
# after the synchronizer, and its scan enable the nearest scan flip-flop's.
set flag_flop spare_c21_sdfrtp
set flag_clock [pin_net {clockgate$_55} CLK]
set clock_source [source_through_buffers $flag_clock]
if {$clock_source ne "port:clk_core 0"} {
    error "eco12: the flag's clock [$flag_clock getName] comes from $clock_source, not straight from clk_core"
}
note "flag clock [$flag_clock getName]: clk_core through buffers and inverter pairs only, driven by [pin_name [driver $flag_clock]]"

proc nearest_pin_net {inst pin_name accept} {
    set best ""
    set best_distance 1e9
    foreach other [$::block getInsts] {
        if {[string match spare_* [$other getName]]} continue
        set iterm [$other findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set d [distance $inst $other]
        if {$d < $best_distance && [{*}$accept [$iterm getNet]]} {
            set best $iterm
            set best_distance $d
        }
    }
    if {$best eq ""} {
        error "eco12: no $pin_name pin near [$inst getName] qualifies"
    }
    return [list [$best getNet] [pin_name $best] $best_distance]
}

proc is_core_reset {net} {
    lassign [source_through_buffers $net] source inversions
    if {[string match port:* $source] || $inversions % 2} {
        return 0
    }
    set mux [$source getInst]
    set data_input [$mux findITerm A0]
    if {$data_input eq "NULL" || [$data_input getNet] eq "NULL"} {
        return 0
    }
    lassign [source_through_buffers [$data_input getNet]] stage inversions
    return [expr {![string match port:* $stage] && $inversions % 2 == 0 \
        && [[$stage getInst] getName] eq {u_rst_core.stage2_q$_DFF_PN0_}}]
}

proc is_scan_enable {net} {
    lassign [source_through_buffers $net] source inversions
    return [expr {$source eq "port:scan_en" && $inversions % 2 == 0}]
}

set flag [instance $flag_flop]
lassign [nearest_pin_net $flag RESET_B is_core_reset] flag_reset reset_pin reset_distance
note [format "flag reset %s: the core reset synchronizer's output, taken at %s, %.1f um away" \
    [$flag_reset getName] $reset_pin $reset_distance]
lassign [nearest_pin_net $flag SCE is_scan_enable] flag_scan_enable enable_pin enable_distance
note [format "flag scan enable %s: scan_en through buffers and inverter pairs, taken at %s, %.1f um away" \
    [$flag_scan_enable getName] $enable_pin $enable_distance]

# A flip-flop output that already drives a long net is tapped where a
# buffer of it lies nearest the new load, so that its slew stays in limits.
proc nearest_copy {net inst} {
    set best $net
    set best_distance [distance [[driver $net] getInst] $inst]
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {__(buf|clkbuf)_\d+$} [[$load getMaster] getName]]} continue
        set d [distance $load $inst]
        if {$d < $best_distance} {
            set best [[$load findITerm X] getNet]
            set best_distance $d
        }
    }
    return $best
}

set clear_bit [nearest_copy $clear_bit [instance spare_c52_nand2]]

foreach {name net} [list sum_high $sum_high sum_low $sum_low out_strobe $out_strobe write_n $write_n \
        status_address $status_address clear_bit $clear_bit register_read $register_read \
        readback_old $readback_old] {
    note [format "tap %-15s net %-24s driver %s" $name [$net getName] [pin_name [driver $net]]]
}

# PRESENT SLACK
# The 1.1 parasitics give the slow-corner slack of the paths through each
# tap before any change.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(LAYOUT_DIR)/eco_$corner.spef
}
foreach {name net} [list sum_high $sum_high sum_low $sum_low out_strobe $out_strobe write_n $write_n \
        status_address $status_address register_read $register_read readback_old $readback_old] {
    set source [pin_name [driver $net]]
    set path [find_timing_paths -path_delay max -through [get_pins $source] -corner slow]
    note [format "slack before %-15s %7.3f ns at slow, worst path through %s" $name [get_property $path slack] $source]
}

# SPARES
# A spare is taken only while every input is on its cluster's tie net and
# its output is open. Its dont_touch is cleared, and no other cell's.
set used_spares {}
set touched_nets {}

proc take_spare {name} {
    set inst [instance $name]
    if {![regexp {^spare_(c\d\d)_} $name -> cluster]} {
        error "eco12: $name is no spare"
    }
    set tie [$::block findNet spare_${cluster}_lo]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
            error "eco12: $name/[$mterm getName] is not on $cluster's tie net"
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            error "eco12: $name/[$mterm getName] already drives a net"
        }
    }
    unset_dont_touch [get_cells $name]
    lappend ::used_spares $inst
    lappend ::touched_nets $tie
    return $inst
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "eco12: net $name exists"
    }
    set net [odb::dbNet_create $::block $name]
    lappend ::touched_nets $net
    return $net
}

proc join_pin {inst_name pin_name net} {
    set iterm [pin $inst_name $pin_name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend ::touched_nets $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::touched_nets $net
    note [format "join %-28s to %s" "$inst_name/$pin_name" [$net getName]]
}

global_route -start_incremental

# SET
# flag_d = set | (flag & !clear), with set = strobe & (high | low), built as
# !(set_n & hold_n) in the a21oi whose B1 stays on the tie net.
foreach spare {spare_c21_o21ai spare_c21_a21oi spare_c21_nand2 spare_c21_buf spare_c21_sdfrtp spare_c23_buf} {
    take_spare $spare
}
set strobe_far [new_net rcv_clip_strobe]
join_pin spare_c23_buf A $out_strobe
join_pin spare_c23_buf X $strobe_far

set set_n [new_net rcv_clip_set_n]
join_pin spare_c21_o21ai A1 $sum_high
join_pin spare_c21_o21ai A2 $sum_low
join_pin spare_c21_o21ai B1 $strobe_far
join_pin spare_c21_o21ai Y $set_n

set flag_q [new_net rcv_clipped]
set clear_n [new_net rcv_clip_clear_n]
set hold_n [new_net rcv_clip_hold_n]
join_pin spare_c21_nand2 A $flag_q
join_pin spare_c21_nand2 B $clear_n
join_pin spare_c21_nand2 Y $hold_n

set flag_d [new_net rcv_clip_next]
join_pin spare_c21_a21oi A1 $set_n
join_pin spare_c21_a21oi A2 $hold_n
join_pin spare_c21_a21oi Y $flag_d

# FLAG FLIP-FLOP
join_pin $flag_flop D $flag_d
join_pin $flag_flop Q $flag_q
join_pin $flag_flop CLK $flag_clock
join_pin $flag_flop RESET_B $flag_reset
join_pin $flag_flop SCE $flag_scan_enable

# CLEAR
# clear_n = !(reg_write & STATUS & wdata[2]) is formed beside the register
# block and carried to the flag through two repeaters.
foreach spare {spare_c52_nand2 spare_c52_or2 spare_c54_buf spare_c22_buf} {
    take_spare $spare
}
set clear_bit_n [new_net rcv_clip_clear_bit_n]
join_pin spare_c52_nand2 A $status_address
join_pin spare_c52_nand2 B $clear_bit
join_pin spare_c52_nand2 Y $clear_bit_n

set clear_n_near [new_net rcv_clip_clear_n_near]
join_pin spare_c52_or2 A $write_n
join_pin spare_c52_or2 B $clear_bit_n
join_pin spare_c52_or2 X $clear_n_near

set clear_n_mid [new_net rcv_clip_clear_n_mid]
join_pin spare_c54_buf A $clear_n_near
join_pin spare_c54_buf X $clear_n_mid
join_pin spare_c22_buf A $clear_n_mid
join_pin spare_c22_buf X $clear_n

# READ-BACK
# rdata_hold[2] loads its old term or, on a register read of STATUS, the
# flag. The flag is carried back through a buffer, an inverter, a buffer
# and an inverter.
foreach spare {spare_c23_inv_0 spare_c24_buf spare_c52_inv_0 spare_c52_and2 spare_c52_a21oi spare_c52_inv_1} {
    take_spare $spare
}
set flag_far_0 [new_net rcv_clipped_far_0]
join_pin spare_c21_buf A $flag_q
join_pin spare_c21_buf X $flag_far_0
set flag_far_1 [new_net rcv_clipped_far_1]
join_pin spare_c23_inv_0 A $flag_far_0
join_pin spare_c23_inv_0 Y $flag_far_1
set flag_far_2 [new_net rcv_clipped_far_2]
join_pin spare_c24_buf A $flag_far_1
join_pin spare_c24_buf X $flag_far_2
set flag_near [new_net rcv_clipped_near]
join_pin spare_c52_inv_0 A $flag_far_2
join_pin spare_c52_inv_0 Y $flag_near

set status_read [new_net rcv_clip_status_read]
join_pin spare_c52_and2 A $status_address
join_pin spare_c52_and2 B $register_read
join_pin spare_c52_and2 X $status_read

set readback_n [new_net rcv_clip_readback_n]
join_pin spare_c52_a21oi A1 $flag_near
join_pin spare_c52_a21oi A2 $status_read
join_pin spare_c52_a21oi B1 $readback_old
join_pin spare_c52_a21oi Y $readback_n

set readback [new_net rcv_clip_readback]
join_pin spare_c52_inv_1 A $readback_n
join_pin spare_c52_inv_1 Y $readback
join_pin $readback_flop D $readback

# UNSTITCHED NETLIST
# The netlist before the flag joins a chain is kept for the scan check,
# which must fail on it.
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS) $::env(DECAP_CELLS)] \
    $::env(LAYOUT_DIR)/eco12_unstitched.v

# SCAN
# The flag joins the clk_core chain whose link passes nearest: that link's
# Q-to-scan-input wire is broken and the flag put between its two ends.
set chain_table $::env(LAYOUT_DIR)/reports/scan_chains.tsv
set rows {}
set handle [open $chain_table]
gets $handle header
if {$header ne "chain\tposition\tinstance\tclock"} {
    error "eco12: $chain_table has the header '$header'"
}
while {[gets $handle line] >= 0} {
    lappend rows [split $line \t]
}
close $handle

set best_cost 1e9
set previous {}
foreach row $rows {
    lassign $row chain position name clock
    if {$previous ne ""} {
        lassign $previous previous_chain previous_position previous_name previous_clock
        if {$previous_chain == $chain && $clock eq "clk_core" && $previous_clock eq "clk_core"} {
            set from [instance $previous_name]
            set to [instance $name]
            set link [[$to findITerm SCD] getNet]
            if {$link eq [[$from findITerm Q] getNet]} {
                set cost [expr {[distance $from $flag] + [distance $flag $to] - [distance $from $to]}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $chain $position $previous_name $name]
                }
            }
        }
    }
    set previous $row
}
lassign $best link_chain link_position link_from link_to
note [format "scan: chain %d, between %s and %s (position %d), %.1f um of added Manhattan length" \
    $link_chain $link_from $link_to $link_position $best_cost]
join_pin $flag_flop SCD [pin_net $link_from Q]

# The flag's leaf runs ahead of the gated leaf of the next flip-flop in the
# chain, so its scan output passes two inverters to hold at the fast corner.
take_spare spare_c21_inv_0
take_spare spare_c21_inv_1
set scan_out_n [new_net rcv_clipped_scan_n]
join_pin spare_c21_inv_0 A $flag_q
join_pin spare_c21_inv_0 Y $scan_out_n
set scan_out [new_net rcv_clipped_scan]
join_pin spare_c21_inv_1 A $scan_out_n
join_pin spare_c21_inv_1 Y $scan_out
join_pin $link_to SCD $scan_out

set handle [open $reports/eco12_scan_chains.tsv w]
puts $handle "chain\tposition\tinstance\tclock"
foreach row $rows {
    lassign $row chain position name clock
    if {$chain == $link_chain && $position >= $link_position} {
        if {$position == $link_position} {
            puts $handle "$chain\t$position\t$flag_flop\tclk_core"
        }
        incr position
    }
    puts $handle "$chain\t$position\t$name\t$clock"
}
close $handle

# Each spare is listed with the 1.1 nets that it joins and its distance to
# their drivers, as flow/nearest_spares.py measures it (centre to centre).
note "spares used: [llength $used_spares]"
foreach inst $used_spares {
    lassign [centre $inst] x y
    set joined {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
        if {[string match rcv_clip* [$net getName]] || [string match spare_* [$net getName]]} continue
        set source [driver_or_port $net]
        lappend joined [format "%s %s (%.1f um)" [[$iterm getMTerm] getName] [$net getName] \
            [expr {$source eq "" ? 0.0 : [distance $inst $source]}]]
    }
    note [format "  %-22s %-26s (%.1f, %.1f)  %s" [$inst getName] [[$inst getMaster] getName] $x $y [join $joined ", "]]
}

# ROUTING
# Only wires change: every net whose pins changed loses its wires and is
# routed again, and no cell is placed, moved or removed.
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
note "nets rerouted by the patch: [llength $touched_nets]"
global_route -end_incremental -congestion_report_file $reports/eco12_congestion.rpt

detailed_route -output_drc $reports/eco12_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITER) -verbose 1
check_antennas -report_file $reports/eco12_antennas.rpt
drt::check_drc -output_file $reports/eco12_drc.rpt
check_placement -verbose

# The database and DEF are written before extraction, which would drop the
# router's patches.
write_db $::env(LAYOUT_DIR)/eco12.odb
write_def $::env(LAYOUT_DIR)/eco12.def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS) $::env(DECAP_CELLS)] $::env(LAYOUT_DIR)/eco12.v

# EXTRACTION
foreach corner $::env(CORNERS) {
    extract_parasitics -ext_model_file $::env([string toupper $corner]_RC_RULES)
    write_spef $::env(LAYOUT_DIR)/eco12_$corner.spef
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(LAYOUT_DIR)/eco12_$corner.spef
}

# TIMING
# The new paths at each corner, then the stage's worst paths.
set new_paths [open $reports/eco12_new_paths.rpt w]
foreach {label through} [list \
        "set: sum_high to the flag" [get_pins spare_c21_o21ai/A1] \
        "set: sum_low to the flag" [get_pins spare_c21_o21ai/A2] \
        "set: strobe to the flag" [get_pins spare_c21_o21ai/B1] \
        "clear to the flag" [get_pins spare_c52_or2/X] \
        "flag read-back" [get_pins spare_c52_a21oi/A1] \
        "read-back, old term" [get_pins spare_c52_a21oi/B1] \
        "scan into the flag" [get_pins $flag_flop/SCD] \
        "scan out of the flag" [get_pins $link_to/SCD]] {
    foreach corner $::env(CORNERS) {
        foreach delay {max min} {
            set path [find_timing_paths -path_delay $delay -through $through -corner $corner]
            set line [format "%-28s %-4s %-5s slack %7.3f ns" $label $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
                [get_property $path slack]]
            puts $new_paths $line
            note $line
        }
    }
}
close $new_paths

set stage eco12
source flow/stage_report.tcl
set clock_report_file $reports/eco12_clocks.rpt
source flow/clock_report.tcl
close $patch_report
