# CLOCK REPORT
# Insertion delay and skew of each clock at each corner, and the arrival at
# every SRAM clock pin, which the tree balances against the registers.
set clock_report [open $clock_report_file w]
foreach corner $::env(CORNERS) {
    foreach clock {clk_core ring_clk} {
        puts $clock_report "=== $clock at $corner"
        with_output_to_variable text { report_clock_latency -clock $clock -corner $corner -digits 3 }
        puts $clock_report $text
        with_output_to_variable text { report_clock_skew -setup -clock $clock -corner $corner -digits 3 }
        puts $clock_report $text
        with_output_to_variable text { report_clock_skew -hold -clock $clock -corner $corner -digits 3 }
        puts $clock_report $text
    }
    puts $clock_report "=== SRAM clock pins at $corner"
    foreach pin [get_pins *u_macro/clk0] {
        with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
        foreach line [split $text \n] {
            if {[string match "*clk_core ^*" $line]} {
                puts $clock_report [format "%-32s %s" [get_full_name $pin] [string trim $line]]
            }
        }
    }
    puts $clock_report ""
}
close $clock_report
