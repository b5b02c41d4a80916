# DETAILED ROUTE
# The route runs in rounds until it has no violation, each round in an
# OpenROAD session of its own that reads the last round's database and
# writes the next. Round 0 routes the global-routed database with a bound of
# design(route_first_iterations) passes (design(route_iterations) where the
# level sets no first bound). Each later round takes the wires off the nets
# that the router's violation report names, and off the nets of every cell
# within design(route_repair_reach) um of a violation, and routes them again
# with a bound of design(route_repair_iterations) passes, for at most
# design(route_repair_rounds) rounds. A repair round that leaves no fewer
# violations than the round before is set aside and ends the route.
#
# Each round's database is kept as route_partial.odb, with the stage's stamp
# and the round in route_partial.key. A route that a session end stopped
# resumes from the last whole round when the stage runs again with the same
# stamp, that is with the same global-routed database and scripts.
#
# This session only drives the rounds and holds no database, so that one
# routed database is in memory at a time (about 20 GB on the branch).
source flow/lib/common.tcl

# A level may set its route bounds in flow/<level>/route_begin.tcl.
set hook flow/$level/route_begin.tcl
if {[file exists $hook]} {
    source $hook
}
proc route_setting {name default} {
    global design
    if {[info exists design($name)]} {
        return $design($name)
    }
    return $default
}
set first_iterations [route_setting route_first_iterations $design(route_iterations)]
set repair_iterations [route_setting route_repair_iterations 8]
set repair_rounds [route_setting route_repair_rounds 4]
set repair_reach [route_setting route_repair_reach 2.0]
# The detailed router's result depends on its thread count, so a level may
# pin it (design(route_threads)); otherwise THREADS holds.
set route_threads [route_setting route_threads $::env(THREADS)]
puts "route: $route_threads threads"

set partial_db $build_dir/route_partial.odb
set partial_key $build_dir/route_partial.key
set stamp_file $build_dir/stamps/route.sum
set drc_report [report_file route.drc.rpt]
set nets_file [report_file route.repair_nets.txt]
if {![file readable $stamp_file]} {
    fail "route: stamp $stamp_file not found"
}
set stamp [string trim [exec cat $stamp_file]]

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# One round in a session of its own. Its last line of interest is
# 'route-round: N violations'; anything else is a failure of the stage. The
# router can stop on a pin of a net that the round did not touch, saying
# that it has no access point (DRT-1231), as it did in the ECO route of the
# branch; those nets then lose their wires too and the round starts again.
proc run_round {round source_db iterations take_off} {
    global build_dir design partial_db drc_report nets_file repair_reach
    set script_path [report_file route_round.tcl]
    set pins_file $nets_file.pins
    file delete -force $pins_file
    set attempt 0
    while {1} {
        incr attempt
        set script [open $script_path w]
        puts $script "read_db $source_db"
        puts $script "set_routing_layers -signal $design(min_layer)-$design(max_layer) -clock $design(min_clock_layer)-$design(max_layer)"
        if {$take_off} {
            puts $script "source flow/lib/route_take_off.tcl"
            puts $script "route_take_off $drc_report $repair_reach $nets_file $pins_file"
        }
        # design(route_report_step) N has the router write its report after
        # every Nth pass (route.drc.rpt.round-<pass>.rpt), so that a slow
        # tail can be read while the round runs.
        set report_step {}
        if {[info exists design(route_report_step)]} {
            set report_step [list -drc_report_iter_step $design(route_report_step)]
        }
        puts $script "detailed_route -output_drc $drc_report.round [join $report_step] -droute_end_iter $iterations -save_guide_updates -verbose 1"
        puts $script "set violations \[detailed_route_num_drvs\]"
        puts $script "check_antennas -report_file [report_file route.antenna.rpt]"
        puts $script "write_db $partial_db.tmp"
        puts $script "puts \"route-round: \$violations violations\""
        close $script
        file delete -force $partial_db.tmp $drc_report.round
        set channel [open "|openroad -no_init -no_splash -exit -threads $::route_threads $script_path 2>@1" r]
        set violations -1
        set pins {}
        while {[gets $channel line] >= 0} {
            puts $line
            regexp {^route-round: (\d+) violations} $line -> violations
            if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name]} {
                lappend pins $pin_name
            }
        }
        set status [catch {close $channel} message]
        if {!$status && $violations >= 0 && [file exists $partial_db.tmp]} {
            break
        }
        if {!$take_off || [llength $pins] == 0 || $attempt >= 4} {
            fail "route round $round: the session failed or wrote no database: $message"
        }
        set names [open $pins_file a]
        foreach pin_name $pins {
            puts $names $pin_name
        }
        close $names
        puts "route: round $round attempt $attempt stopped on DRT-1231 at $pins, starting the round again"
    }
    if {$violations > 0 && ![file exists $drc_report.round]} {
        fail "route round $round: $violations violations and no violation report"
    }
    puts "route: round $round leaves $violations violations"
    return $violations
}

# A round's result becomes the route's database and report.
proc keep_round {round violations} {
    global partial_db partial_key drc_report
    file rename -force $partial_db.tmp $partial_db
    if {[file exists $drc_report.round]} {
        file rename -force $drc_report.round $drc_report
    } else {
        set empty [open $drc_report w]
        close $empty
    }
    set key [open $partial_key w]
    puts $key [list round $round violations $violations]
    puts $key $::stamp
    close $key
}

# RESUME
set round -1
set violations -1
if {[file exists $partial_db] && [file exists $partial_key]} {
    set lines [split [string trim [read_file $partial_key]] "\n"]
    set saved [lindex $lines 0]
    set saved_stamp [string trim [join [lrange $lines 1 end] "\n"]]
    if {$saved_stamp eq $stamp && [dict exists $saved round] && [dict exists $saved violations]} {
        set round [dict get $saved round]
        set violations [dict get $saved violations]
        puts "route: resuming after round $round with $violations violations"
    } else {
        puts "route: route_partial.odb is from other inputs, starting again"
        file delete -force $partial_db $partial_key
    }
}

# ROUNDS
# A repair round that leaves no fewer violations than the round before is
# set aside, and the route ends on the round before.
if {$round < 0} {
    set round 0
    set violations [run_round 0 $build_dir/grt.odb $first_iterations 0]
    keep_round 0 $violations
}
while {$violations > 0 && $round < $repair_rounds} {
    incr round
    set after [run_round $round $partial_db $repair_iterations 1]
    if {$after >= $violations} {
        puts "route: round $round set aside, it left $after violations against $violations"
        file delete -force $partial_db.tmp $drc_report.round
        incr round -1
        break
    }
    set violations $after
    keep_round $round $violations
}
puts "route: $violations violations after round $round"

# The level's route_end hook would see no database here; the last round's
# database is the stage's result.
file rename -force $partial_db $build_dir/route.odb
file delete -force $partial_key
puts [format "stage route: %d s" [expr {[clock seconds] - $stage_start}]]
