# ECO FIXES ON THE ROUTED DATABASE
# Run by the ECO stage, in a session of its own, for a level that has a
# script of edits (flow/<level>/eco_edits.tcl). The routed database is
# extracted and timed at both corners in the functional SDC, with the ports
# driven and loaded as sign-off drives and loads them; the level's edits
# then change the netlist and name the nets whose wires must go
# (eco_reroute_nets). Every other cell is locked while the new and changed
# ones are legalized, the wires of their nets and of the named nets are
# taken off, and the nets are routed again on incremental guides. The result
# is eco_fix.odb, with no routing violation, or the stage fails.
source flow/lib/common.tcl
source flow/lib/eco_route.tcl
load_stage route {slow fast}
set block [ord::get_db_block]
load_constraints 1
if {[info exists design(port_driver)]} {
    set_driving_cell -lib_cell $design(port_driver) [all_inputs]
}
if {[info exists design(port_load)]} {
    set_load $design(port_load) [all_outputs]
}
set spef [report_file eco_fix.route.spef]
extract_routed $build_dir/route.odb $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set_routing_layers -signal $design(min_layer)-$design(max_layer) \
    -clock $design(min_clock_layer)-$design(max_layer)
puts [format "eco-fix: before the edits setup WNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set placed_before [eco_snapshot]
set cells_before [llength [$block getInsts]]
global_route -start_incremental

# The level's edits. They add to eco_reroute_nets the nets whose wires
# must be taken off though none of their cells changed.
set eco_reroute_nets {}
source flow/$level/eco_edits.tcl

eco_legalize $placed_before eco_fix_legality.rpt
lassign [eco_take_off_changed $placed_before] cells_changed rerouted
foreach net $eco_reroute_nets {
    incr rerouted [eco_take_off_wires $net]
}
global_route -end_incremental -congestion_report_file [report_file eco_fix.congestion.rpt]
puts [format "eco-fix: %d cells added, %d new, resized or moved, wires of %d nets taken off" \
    [expr {[llength [$block getInsts]] - $cells_before}] $cells_changed $rerouted]

# Edits that change no cell, connection or signal wire (a supply shape
# taken off) need no route.
if {$cells_changed == 0 && $rerouted == 0} {
    write_db $build_dir/eco_fix.odb.tmp
    file rename -force $build_dir/eco_fix.odb.tmp $build_dir/eco_fix.odb
    puts [format "eco-fix: %d s, no signal wire changed, no route" [expr {[clock seconds] - $stage_start}]]
} else {
    set route_iterations $design(route_iterations)
    if {[info exists design(eco_route_iterations)]} {
        set route_iterations $design(eco_route_iterations)
    }
    set routed_spef [report_file eco_fix.spef]
    lassign [eco_detailed_route eco_fix $build_dir/eco_fix.odb.tmp $routed_spef $route_iterations] violations attempt
    if {$violations != 0} {
        fail "detailed route after the ECO fixes leaves $violations violations"
    }
    file rename -force $build_dir/eco_fix.odb.tmp $build_dir/eco_fix.odb
    puts [format "eco-fix: %d s, %d route sessions, no routing violation" \
        [expr {[clock seconds] - $stage_start}] $attempt]
}
