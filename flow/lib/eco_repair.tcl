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
    set extract_script [report_file eco_extract.tcl]
    set script [open $extract_script w]
    puts $script "read_db $build_dir/route.odb"
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script "extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules"
    puts $script "write_spef $spef"
    close $script
    file delete -force $spef
    if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $extract_script \
        >@ stdout 2>@ stderr} message] || ![file exists $spef]} {
        fail "extraction of the routed database: $message"
    }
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

set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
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
# Every cell that the repair left as it was is locked, so that only new and
# resized cells move and the routed neighbours keep their wires.
set locked {}
foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed_before $inst_name]} {
        continue
    }
    if {[dict get $placed_before $inst_name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $design(max_displacement)
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name [report_file eco_legality.rpt]

# REROUTE
proc take_off_wires {net} {
    if {$net eq "NULL" || [$net isSpecial]} {
        return 0
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    odb::dbWire_destroy $wire
    return 1
}

# The resizer takes the wires off the nets that it changes, so this mostly
# finds the nets of cells that the legalizer moved.
set rerouted 0
set cells_changed 0
foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $placed_before $inst_name] && [dict get $placed_before $inst_name] eq $now} {
        continue
    }
    incr cells_changed
    foreach iterm [$inst getITerms] {
        incr rerouted [take_off_wires [$iterm getNet]]
    }
}
global_route -end_incremental -congestion_report_file [report_file eco.congestion.rpt]

# With design(eco_reroute) set to all, every signal net is routed again on
# the new guides. On the branch that is a whole detailed route.
if {$reroute eq "all"} {
    foreach net [$block getNets] {
        incr rerouted [take_off_wires $net]
    }
}
puts "eco: $cells_changed cells new, resized or moved, wires of $rerouted nets taken off"

# INCREMENTAL DETAILED ROUTE
# The router runs in a session of its own. A detailed_route that stops on
# an error keeps its memory in the session (about 20 GB on the branch), so
# a second try there ran out of memory (branch-eco-3).
set unrouted_db $build_dir/eco_unrouted.odb
set routed_db $build_dir/eco_routed.odb
set route_spef [report_file eco.spef]
set route_script [report_file eco_route.tcl]
set script [open $route_script w]
puts $script "read_db $unrouted_db"
puts $script "set_routing_layers -signal $design(min_layer)-$design(max_layer) -clock $design(min_clock_layer)-$design(max_layer)"
puts $script "set violations -1"
puts $script "while {1} {"
puts $script "    set before \$violations"
puts $script "    detailed_route -output_drc [report_file eco.drc.rpt] -droute_end_iter $route_iterations -save_guide_updates -verbose 1"
puts $script "    set violations \[detailed_route_num_drvs\]"
puts $script "    puts \"eco-route: \$violations violations\""
puts $script "    if {\$violations == 0 || (\$before >= 0 && \$violations >= \$before)} {"
puts $script "        break"
puts $script "    }"
puts $script "}"
puts $script "write_db $routed_db"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules"
puts $script "write_spef $route_spef"
close $script

# The router can stop on a pin of a net that the ECO did not touch, saying
# that it has no access point (DRT-1231). Those nets then lose their wires
# too and the route starts again, for as long as each stop names a net that
# still has wires.
set attempt 0
while {1} {
    incr attempt
    file delete -force $routed_db $route_spef
    write_db $unrouted_db
    set channel [open "|openroad -no_init -no_splash -exit -threads $::env(THREADS) $route_script 2>@1" r]
    set pins {}
    set violations -1
    while {[gets $channel line] >= 0} {
        puts $line
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name]} {
            lappend pins $pin_name
        }
        regexp {^eco-route: (\d+) violations} $line -> violations
    }
    set status [catch {close $channel}]
    if {!$status && [file exists $routed_db] && [file exists $route_spef]} {
        break
    }
    if {[llength $pins] == 0} {
        fail "detailed route session ended without a routed database"
    }
    set taken 0
    foreach pin_name $pins {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} {
            fail "DRT-1231 names $pin_name, which the database does not have"
        }
        set net [$iterm getNet]
        if {[take_off_wires $net]} {
            incr taken
            puts "eco: attempt $attempt stopped at $pin_name, wires of [$net getName] taken off"
        }
    }
    if {$taken == 0} {
        fail "detailed route stopped on DRT-1231 with nothing left to take off"
    }
}
file delete -force $unrouted_db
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
