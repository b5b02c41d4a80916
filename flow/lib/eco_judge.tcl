# The ECO stage's result, timed in a session of its own: the database that
# the stage wrote, its routed parasitics and the stage's constraints. After
# a swap the timing of the session that swapped can be stale (branch-eco-4
# read a setup WNS of -444.4 ps there, and +15.0 ps on the same database
# read afresh), so the stage's figures come from here.
source flow/lib/common.tcl
load_stage eco {slow fast}
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
if {[info exists design(port_driver)]} {
    set_driving_cell -lib_cell $design(port_driver) [all_inputs]
}
if {[info exists design(port_load)]} {
    set_load $design(port_load) [all_outputs]
}
foreach corner {slow fast} {
    read_spef -corner $corner [report_file eco.route.spef]
}
puts [format "eco-judge: setup WNS %.1f ps on %d endpoints, hold WNS %.1f ps on %d endpoints" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
report_checks -path_delay max -group_path_count 20 -digits 1 > [report_file eco.setup.rpt]
report_checks -path_delay min -group_path_count 20 -digits 1 > [report_file eco.hold.rpt]
