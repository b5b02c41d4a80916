# SECOND HOLD REPAIR
# In the stage the hold repair stopped after 847 buffers with 10,776
# endpoints found (RSZ-0064, top-cts-14), while the same saved database in
# a fresh session took 6,499 buffers to the margin with setup unchanged at
# -4.1 ps (probe on top-cts-14). Why the first repair gives up was not
# found; the top repairs hold once more on the legalized result.
#
# The platform bars the HB delay cells (as *xp* cells); for this repair they
# are free, since one gives the delay of several BUFx2 (signoff help
# closing, asap7 at 20,000 cells and more: 2,200 hold buffers became 1,000).
set hold_cells [get_lib_cells HB*_ASAP7_75t_L]
unset_dont_use $hold_cells
estimate_parasitics -placement
repair_timing -hold -hold_margin $design(hold_margin) -max_utilization $design(max_utilization) \
    -max_buffer_percent $design(hold_buffer_percent)
set_dont_use $hold_cells
set hb_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match HB* [[$inst getMaster] getName]]} {
        incr hb_count
    }
}
puts "cts end: $hb_count HB delay cells"
detailed_placement -max_displacement $design(max_displacement)
estimate_parasitics -placement
puts [format "cts end: setup WNS %.1f ps, hold WNS %.1f ps after the second hold repair" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay min -group_path_count 20 -digits 1 > [report_file cts.hold_end.rpt]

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

# SRAM clock leads once the stage has repaired and legalized, at SS and at
# FF, from the SRAM clock feeds of the tree script (cts_tree.tcl).
set fast_mean [mean_register_arrival det_clk arrival_min_rise]
set sram_report [open [report_file cts.sram_leads.rpt] w]
puts $sram_report [format "mean register arrival: %.1f ps at SS, %.1f ps at FF" $end_mean $fast_mean]
foreach sram [[ord::get_db_block] getInsts] {
    if {[[$sram getMaster] getName] ne "fakeram_256x64"} {
        continue
    }
    set sram_pin [get_pins [$sram getName]/clk]
    puts $sram_report [format "%-45s lead %6.1f ps at SS, %6.1f ps at FF" [$sram getName] \
        [expr {$end_mean - [get_property $sram_pin arrival_max_rise]}] \
        [expr {$fast_mean - [get_property $sram_pin arrival_min_rise]}]]
}
close $sram_report
