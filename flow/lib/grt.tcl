source flow/lib/common.tcl
load_stage cts {slow fast}
load_constraints 1
set_routing_layers -signal $design(min_layer)-$design(max_layer) \
    -clock $design(min_clock_layer)-$design(max_layer)

# GLOBAL ROUTE
# The adjustment keeps a share of each layer's tracks for the detailed
# router's pin access and vias.
set_global_routing_layer_adjustment $design(min_layer)-$design(max_layer) $design(route_adjustment)
set hook flow/$level/grt_begin.tcl
if {[file exists $hook]} {
    source $hook
}
pin_access
set route_options {}
if {[info exists design(grt_options)]} {
    set route_options $design(grt_options)
}
global_route -congestion_iterations 50 -congestion_report_file [report_file grt.congestion.rpt] -verbose \
    {*}$route_options

# REPAIR ON ROUTED PARASITICS
# Slew and capacitance are repaired with a margin of 10%: on extracted
# parasitics one AO21x1 of det_branch, under the limit here, drove 26.1 fF
# of wire to 0.343 ns of slew against 0.32 ns (branch-signoff-6).
# The resizer leaves a net under case analysis alone, and at the top the
# one port buffer of test_mode drove 630 um of wire with 427 ps of slew at
# SS (top-grt-12b), so the case is lifted for the repair.
estimate_parasitics -global_routing
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
global_route -start_incremental {*}$route_options
detailed_placement -max_displacement $design(max_displacement)
global_route -end_incremental -congestion_report_file [report_file grt.congestion_repair_design.rpt]

estimate_parasitics -global_routing
if {![info exists design(grt_repair_setup)] || $design(grt_repair_setup)} {
    repair_timing -setup -repair_tns 100 -max_utilization $design(max_utilization)
}
set hold_margin $design(hold_margin)
if {[info exists design(grt_hold_margin)]} {
    set hold_margin $design(grt_hold_margin)
}
if {![info exists design(grt_repair_hold)] || $design(grt_repair_hold)} {
    repair_timing -hold -hold_margin $hold_margin -max_utilization $design(max_utilization) \
        -max_buffer_percent 20
}
global_route -start_incremental {*}$route_options
detailed_placement -max_displacement $design(max_displacement)
global_route -end_incremental -congestion_report_file [report_file grt.congestion_repair_timing.rpt]

# SETUP AFTER LEGALIZATION
if {[info exists design(grt_setup_recovery)] && $design(grt_setup_recovery)} {
    estimate_parasitics -global_routing
    repair_timing -setup -repair_tns 100 -max_utilization $design(max_utilization)
    global_route -start_incremental {*}$route_options
    detailed_placement -max_displacement $design(max_displacement)
    global_route -end_incremental
}
check_placement -verbose -report_file_name [report_file grt_legality.rpt]

# JUDGING
estimate_parasitics -global_routing
lassign [report_timing_summary grt] wns tns
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "grt: hold WNS %.1f ps" $hold]
report_checks -path_delay min -group_path_count 20 -digits 1 > [report_file grt.hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file grt.drv.rpt]

# CONGESTION MAP
set ::env(QT_QPA_PLATFORM) offscreen
gui::show "source flow/lib/congestion_image.tcl" false

save_stage grt
