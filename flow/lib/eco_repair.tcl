# ECO by repair on the routed database: hold and slew repair, legalization
# of the new cells and a detailed route of the changed nets. Sourced by the
# ECO stage when design(eco_mode) is repair. The stage runs with the shift
# SDC and scan enable free, so that hold at the scan inputs, which the
# functional SDC leaves out, is repaired with the functional paths.
set ::env(SDC) constraints/$level/shift.sdc
load_constraints 1
set_routing_layers -signal $design(min_layer)-$design(max_layer) \
    -clock $design(min_clock_layer)-$design(max_layer)

set block [ord::get_db_block]
set parasitics placement
if {[info exists design(eco_parasitics)]} {
    set parasitics $design(eco_parasitics)
}
set reroute touched
if {[info exists design(eco_reroute)]} {
    set reroute $design(eco_reroute)
}
set route_iterations $design(route_iterations)
if {[info exists design(eco_route_iterations)]} {
    set route_iterations $design(eco_route_iterations)
}

# PARASITICS
# Extraction rewrites the wires that it reads, so the routed database is
# extracted in a session of its own. The guides of the nets that the clock
# tree stage buffered do not reach every pin (RSZ-0074), so the other
# choice is placement parasitics, not global-route ones. On the SPEF the
# resizer times the nets that it changes by wire load (EST-0027).
if {$parasitics eq "extracted"} {
    set spef [report_file eco.route.spef]
    extract_routed $build_dir/$eco_base.odb $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
} elseif {$parasitics eq "placement"} {
    estimate_parasitics -placement
} else {
    fail "design(eco_parasitics) is $parasitics, not extracted or placement"
}
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_ends_before [sta::endpoint_violation_count min]
puts [format "eco: hold WNS %.1f ps on %d endpoints before repair" $hold_before $hold_ends_before]

set placed_before [eco_snapshot]
set cells_before [llength [$block getInsts]]

# REPAIR ON THE ROUTED DATABASE
# The stage runs with the shift SDC and scan enable free, so that hold at
# the scan inputs, which the functional SDC leaves out, is repaired with the
# functional paths. Slew repair does not depend on the mode.
global_route -start_incremental

# repair_tie_fanout replaces every tie cell, shared or not, and puts the new
# ones beside their loads. It runs only where a tie net has more than one
# load, because on the branch it otherwise swapped all 182 TIELO cells.
foreach tie [list $kit(tie_hi) $kit(tie_lo)] {
    lassign $tie tie_cell tie_pin
    set shared 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tie_cell} {
            continue
        }
        set net [[$inst findITerm $tie_pin] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > 2} {
            incr shared
        }
    }
    if {$shared > 0} {
        puts "eco: $shared $tie_cell cells drive more than one pin"
        repair_tie_fanout $tie_cell/$tie_pin
        if {$parasitics eq "placement"} {
            estimate_parasitics -placement
        }
    }
}
repair_design
if {![info exists design(eco_repair_hold)] || $design(eco_repair_hold)} {
    repair_timing -hold -hold_margin $design(eco_hold_margin) -max_utilization $design(max_utilization)
}

# repair_timing -hold can give up on a few endpoints (RSZ-0064). Each one
# left gets a delay cell of its own in front of the pin.
if {[info exists design(eco_delay_cell)]} {
    # The path ends are gone after the next timing update, so the pins are
    # listed before any insertion.
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 \
        -endpoint_path_count 1] {
        lappend pins [get_full_name [get_property $path_end endpoint]]
    }
    set mended 0
    foreach pin_name $pins {
        set pin [get_pins -quiet $pin_name]
        if {[llength $pin] == 0} {
            continue
        }
        insert_buffer -buffer_cell $design(eco_delay_cell) -load_pins $pin -buffer_name eco_hold -net_name eco_hold
        incr mended
    }
    puts "eco: $mended of [llength $pins] hold endpoints given a $design(eco_delay_cell)"
}

# LEGALIZATION
eco_legalize $placed_before eco_legality.rpt

# REROUTE
# The resizer takes the wires off the nets that it changes, so this mostly
# finds the nets of cells that the legalizer moved.
lassign [eco_take_off_changed $placed_before] cells_changed rerouted
global_route -end_incremental -congestion_report_file [report_file eco.congestion.rpt]

# With design(eco_reroute) set to all, every signal net is routed again on
# the new guides. On the branch that is a whole detailed route.
if {$reroute eq "all"} {
    foreach net [$block getNets] {
        incr rerouted [eco_take_off_wires $net]
    }
}
puts "eco: $cells_changed cells new, resized or moved, wires of $rerouted nets taken off"

# INCREMENTAL DETAILED ROUTE
set routed_db $build_dir/eco_routed.odb
set route_spef [report_file eco.spef]
lassign [eco_detailed_route eco $routed_db $route_spef $route_iterations] violations attempt
if {$violations != 0} {
    fail "detailed route leaves $violations violations"
}
file rename -force $routed_db $build_dir/eco.odb
puts [format "stage eco: %d s, %d route sessions" [expr {[clock seconds] - $stage_start}] $attempt]

# JUDGING
foreach corner {slow fast} {
    read_spef -corner $corner $route_spef
}
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set cells_added [expr {[llength [$block getInsts]] - $cells_before}]
puts [format "eco: hold WNS %.1f ps on %d endpoints (extracted), %d cells added, %d violations" \
    $hold [sta::endpoint_violation_count min] $cells_added $violations]
report_checks -path_delay min -group_path_count 20 -digits 1 > [report_file eco.hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file eco.drv.rpt]
