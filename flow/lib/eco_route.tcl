# Placement and routing steps that the ECO scripts share (eco_repair.tcl,
# eco_fix.tcl): a record of every cell's place and master, legalization that
# moves only new and changed cells, taking the wires off the nets of those
# cells, an incremental detailed route in a session of its own, and the
# extraction of a routed database.

# Extraction rewrites the wires that it reads, so a routed database is
# extracted in a session of its own.
proc extract_routed {db spef} {
    global kit
    set extract_script [report_file eco_extract.tcl]
    set script [open $extract_script w]
    puts $script "read_db $db"
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script "extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules"
    puts $script "write_spef $spef"
    close $script
    file delete -force $spef
    if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $extract_script \
        >@ stdout 2>@ stderr} message] || ![file exists $spef]} {
        fail "extraction of $db: $message"
    }
}

# Each instance's location and master, by name.
proc eco_snapshot {} {
    set placed [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $placed
}

proc eco_take_off_wires {net} {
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

# Every cell that the edits left as it was is locked, so that only new and
# resized cells move and the routed neighbours keep their wires.
proc eco_legalize {placed_before report_name} {
    global design
    set block [ord::get_db_block]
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
    check_placement -verbose -report_file_name [report_file $report_name]
}

# Takes the wires off the nets of each cell that is new, resized or moved
# since placed_before. Returns the number of such cells and of nets.
proc eco_take_off_changed {placed_before} {
    set rerouted 0
    set cells_changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set inst_name [$inst getName]
        set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $placed_before $inst_name] && [dict get $placed_before $inst_name] eq $now} {
            continue
        }
        incr cells_changed
        foreach iterm [$inst getITerms] {
            incr rerouted [eco_take_off_wires [$iterm getNet]]
        }
    }
    return [list $cells_changed $rerouted]
}

# DETAILED ROUTE
# The router's first pass takes the wires off every net in each of its
# windows and routes them again, so this is a whole detailed route of the
# level however few nets changed (branch-eco-6: 415 violations after the
# first pass of about 22 minutes at 8 threads, against one left by the
# route). It therefore runs once, for up to the given number of passes, and
# the database is written whatever is left; the caller judges the count.
# The router runs in a session of its own. A detailed_route that stops on
# an error keeps its memory in the session (about 20 GB on the branch), so
# a second try there ran out of memory (branch-eco-3). The session writes
# the routed database to routed_db and its extracted parasitics to spef.
# The router can stop on a pin of a net that the ECO did not touch, saying
# that it has no access point (DRT-1231). Those nets then lose their wires
# too and the route starts again, for as long as each stop names a net that
# still has wires. Returns the router's count of violations and the number
# of sessions.
proc eco_detailed_route {tag routed_db spef iterations} {
    global build_dir design kit
    set block [ord::get_db_block]
    set unrouted_db $build_dir/${tag}_unrouted.odb
    set route_script [report_file ${tag}_route.tcl]
    set script [open $route_script w]
    puts $script "read_db $unrouted_db"
    puts $script "set_routing_layers -signal $design(min_layer)-$design(max_layer) -clock $design(min_clock_layer)-$design(max_layer)"
    puts $script "detailed_route -output_drc [report_file $tag.drc.rpt] -droute_end_iter $iterations -save_guide_updates -verbose 1"
    puts $script "puts \"eco-route: \[detailed_route_num_drvs\] violations\""
    puts $script "write_db $routed_db"
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script "extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules"
    puts $script "write_spef $spef"
    close $script

    set attempt 0
    while {1} {
        incr attempt
        file delete -force $routed_db $spef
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
        if {!$status && [file exists $routed_db] && [file exists $spef]} {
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
            if {[eco_take_off_wires $net]} {
                incr taken
                puts "eco: attempt $attempt stopped at $pin_name, wires of [$net getName] taken off"
            }
        }
        if {$taken == 0} {
            fail "detailed route stopped on DRT-1231 with nothing left to take off"
        }
    }
    file delete -force $unrouted_db
    return [list $violations $attempt]
}
