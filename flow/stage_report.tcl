# STAGE REPORT
# Setup and hold over both corners and at each, the worst paths, the
# electrical limits and the area, under the stage's name.
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 3 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins} -digits 3 > $reports/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

set stage_report [open $reports/$stage.rpt w]
puts $stage_report [format "setup wns  %.3f ns" [sta::worst_slack -max]]
puts $stage_report [format "setup tns  %.3f ns" [sta::total_negative_slack -max]]
puts $stage_report [format "hold wns   %.3f ns" [sta::worst_slack -min]]
puts $stage_report [format "hold tns   %.3f ns" [sta::total_negative_slack -min]]
foreach corner $::env(CORNERS) {
    puts $stage_report [format "%-4s setup wns %.3f ns, hold wns %.3f ns" $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match *decap* [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr cells
}
puts $stage_report [format "cells      %d, %.0f um2 without taps, fill and macros" $cells $cell_area]
with_output_to_variable area_text { report_design_area }
puts $stage_report [string trim $area_text]
with_output_to_variable slew_count { report_check_types -max_slew -max_capacitance -max_fanout -violators }
puts $stage_report "electrical violators [regexp -all {VIOLATED} $slew_count]"
close $stage_report
puts [exec cat $reports/$stage.rpt]
