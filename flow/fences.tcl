# Each memory's port registers (address, write data, selects) and its read
# register are fenced within MACRO_FENCE_DEPTH of the macro's port-0 pins.
# Read data arrives after the falling edge and has half a cycle to reach its
# register, and the port registers share the macro's clock gate.
set depth [expr {round($::env(MACRO_FENCE_DEPTH) * $dbu)}]

set registers {}
foreach cell [all_registers -cells] {
    dict set registers [sta::sta_to_db_inst $cell] 1
}

# Registers behind the port-0 pins: the drivers of the inputs, across a
# buffer or inverter, and the loads of the read data, across one cell such
# as the read register's load mux.
proc fence_members {macro iterms} {
    set members {}
    foreach iterm $iterms {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set output [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro || [$other isOutputSignal] == $output} continue
            if {[dict exists $::registers $inst]} {
                dict set members $inst 1
                continue
            }
            if {!$output && ![regexp {__(buf|clkbuf|inv|clkinv|bufinv)_} [[$inst getMaster] getName]]} continue
            foreach pin [$inst getITerms] {
                set far [$pin getNet]
                if {$far eq "NULL" || $far eq $net || [$far isSpecial] || [$pin isOutputSignal] != $output} continue
                foreach end [$far getITerms] {
                    if {[$end isOutputSignal] != $output && [dict exists $::registers [$end getInst]]} {
                        dict set members [$end getInst] 1
                    }
                }
            }
        }
    }
    dict keys $members
}

set fenced 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue

    set port0 {}
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach iterm [$macro getITerms] {
        if {![regexp {^[a-z]+0(\[[0-9]+\])?$} [[$iterm getMTerm] getName]]} continue
        if {![string match clk* [[$iterm getMTerm] getName]]} {
            lappend port0 $iterm
        }
        set box [$iterm getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }

    # The fence is the pins' extent grown by the depth, less the macro.
    set outline [$macro getBBox]
    set mx0 [$outline xMin]
    set my0 [$outline yMin]
    set mx1 [$outline xMax]
    set my1 [$outline yMax]
    set ex0 [expr {max(int($x0) - $depth, $core_x0)}]
    set ey0 [expr {max(int($y0) - $depth, $core_y0)}]
    set ex1 [expr {min(int($x1) + $depth, $core_x1)}]
    set ey1 [expr {min(int($y1) + $depth, $core_y1)}]
    set boxes {}
    if {$ey0 < $my0} { lappend boxes [list $ex0 $ey0 $ex1 $my0] }
    if {$ey1 > $my1} { lappend boxes [list $ex0 $my1 $ex1 $ey1] }
    if {$ex0 < $mx0} { lappend boxes [list $ex0 [expr {max($ey0, $my0)}] $mx0 [expr {min($ey1, $my1)}]] }
    if {$ex1 > $mx1} { lappend boxes [list $mx1 [expr {max($ey0, $my0)}] $ex1 [expr {min($ey1, $my1)}]] }

    set members [fence_members $macro $port0]
    if {![llength $members]} {
        error "fences: no register on the port-0 pins of [$macro getName]"
    }
    set name "fence_[regsub -all {[^A-Za-z0-9_]} [$macro getName] _]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts "fences: [llength $members] registers of [$macro getName] in [llength $boxes] boxes"
    incr fenced
}
