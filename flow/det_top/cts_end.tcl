source flow/det_top/channels.tcl
clear_channels

# The clock gates' offsets from the mean register arrival once the stage
# has repaired and legalized, against those of the balance report
# (cts.clock_gates.rpt), to show the drift after the balance.
estimate_parasitics -placement
set end_mean [mean_register_arrival det_clk]
set end_report [open [report_file cts.clock_gates_end.rpt] w]
puts $end_report [format "mean register arrival at SS: %.1f ps" $end_mean]
foreach end_gate [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$end_gate getMaster] getName]]} {
        continue
    }
    set end_sinks [gate_sinks $end_gate]
    if {[llength $end_sinks] == 0} {
        continue
    }
    puts $end_report [format "%-60s %4d registers, %6.1f ps from the mean" [$end_gate getName] [llength $end_sinks] \
        [expr {[pins_mean_arrival $end_sinks] - $end_mean}]]
}
close $end_report
