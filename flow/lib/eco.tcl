source flow/lib/common.tcl
load_stage route {slow fast}
load_constraints 1
set_routing_layers -signal $design(min_layer)-$design(max_layer) \
    -clock $design(min_clock_layer)-$design(max_layer)

# REPAIR ON THE ROUTED DATABASE
# The stage runs with the shift SDC and scan enable free, so that hold at
# the scan inputs, which the functional SDC leaves out, is repaired with the
# functional paths. Slew repair does not depend on the mode.
# The routed database's guides do not cover every pin of the nets that the
# clock tree stage buffered, so the repair reads placement parasitics.
global_route -start_incremental
estimate_parasitics -placement

set block [ord::get_db_block]
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Synthesis gives each module one tie cell for all its constants, and
# repair_design leaves constant nets alone, so one TIELO can drive 160 pins
# at 0.8 ns of slew. Every load gets a tie cell of its own beside it.
foreach tie [list $kit(tie_hi) $kit(tie_lo)] {
    repair_tie_fanout [lindex $tie 0]/[lindex $tie 1]
}
estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin $design(eco_hold_margin) -max_utilization $design(max_utilization)
detailed_placement -max_displacement $design(max_displacement)
check_placement -verbose -report_file_name [report_file eco_legality.rpt]

# The legalizer also moves untouched neighbours, whose old wires then end
# beside their pins and leave the router without an access point there
# (DRT-1231). Every net of a new, moved or resized cell loses its wires and
# is routed again.
set rerouted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
global_route -end_incremental -congestion_report_file [report_file eco.congestion.rpt]

# Taking off the touched nets' wires was not enough on the branch: detailed
# route still stopped on DRT-1231 at a pin of an untouched net
# (branch-eco-2). With design(eco_reroute) set to all, every signal net
# loses its wires and is routed again on the global route's guides.
if {[info exists design(eco_reroute)] && $design(eco_reroute) eq "all"} {
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
}
puts "eco: wires of $rerouted nets taken off for rerouting"

# INCREMENTAL DETAILED ROUTE
detailed_route -output_drc [report_file eco.drc.rpt] -droute_end_iter $design(route_iterations) \
    -save_guide_updates -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations violations"

estimate_parasitics -placement
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco: hold WNS %.1f ps" $hold]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file eco.drv.rpt]

save_stage eco
