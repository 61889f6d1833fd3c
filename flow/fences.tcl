# MEMORY FENCES
# Each memory wrapper's port registers (address, write data, selects), its
# read register and its clock gate are fenced within MACRO_FENCE_DEPTH of the
# macro's port-0 pins. Read data arrives after the falling edge and has half
# a cycle to reach its register. The wrapper's cells are those named under
# the macro's parent (u_mem_coef.addr_q[0] beside u_mem_coef.u_macro).
set depth [expr {round($::env(MACRO_FENCE_DEPTH) * $dbu)}]

foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue

    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach iterm [$macro getITerms] {
        if {![regexp {^[a-z]+0(\[[0-9]+\])?$} [[$iterm getMTerm] getName]]} continue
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

    if {![regexp {^(.*[./])[^./]+$} [$macro getName] -> wrapper]} {
        error "fences: [$macro getName] has no wrapper"
    }
    set members {}
    foreach inst [$block getInsts] {
        if {$inst ne $macro && [string first $wrapper [$inst getName]] == 0} {
            lappend members $inst
        }
    }
    if {![llength $members]} {
        error "fences: no wrapper cells beside [$macro getName]"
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
    puts "fences: [llength $members] cells of [$macro getName] in [llength $boxes] boxes"
}
