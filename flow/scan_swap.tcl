# SCAN TWINS
# SCD takes the flip-flop's own Q until the chains are stitched by location
# after global placement, so that no input floats and no net spans the die
# meanwhile.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.*__)(e?df[a-z]+_[0-9]+)$} [$master getName] -> prefix flop]} continue
    set twin [$db findMaster ${prefix}s$flop]
    if {$twin eq "NULL"} {
        error "scan: no scan twin ${prefix}s$flop for [$inst getName]"
    }

    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$iterm getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    set name [$inst getName]
    $inst rename "${name}_unscanned"
    set scan_flop [odb::dbInst_create $block $twin $name]
    odb::dbInst_destroy $inst

    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    if {[dict exists $nets Q]} {
        [$scan_flop findITerm SCD] connect [dict get $nets Q]
    } elseif {[dict exists $nets Q_N]} {
        [$scan_flop findITerm SCD] connect [dict get $nets Q_N]
    } else {
        error "scan: $name drives nothing"
    }
    incr swapped
}

puts "scan: $swapped flip-flops swapped to their scan twins"
