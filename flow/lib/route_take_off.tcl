# Takes the wires off the nets around each violation of a detailed route
# report, so that the next detailed_route routes them again on their guides.
# A net is taken when the report names it as a source of a violation, or
# when one of its cells lies within reach (um) of a violation's box. Supply
# nets keep their wires. The names of the nets go to nets_path. pins_path,
# where it exists, lists pins whose nets lose their wires as well.
proc route_take_off {report_path reach nets_path pins_path} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $report_path r]
    set boxes {}
    set named {}
    set types [dict create]
    set type ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
            dict incr types [string trim $type]
        } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
            foreach source $sources {
                regsub {^(net|inst|iterm|bterm|obs|pin):} $source {} source
                lappend named $source
            }
        } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
            $line -> x1 y1 x2 y2 layer]} {
            lappend boxes [list $x1 $y1 $x2 $y2]
        } elseif {[string trim $line] ne "" && ![regexp {^\s*congestion information} $line]} {
            close $channel
            error "route_take_off: line not understood in $report_path: $line"
        }
    }
    close $channel
    if {[llength $boxes] == 0} {
        error "route_take_off: $report_path names no violation"
    }
    dict for {type count} $types {
        puts "route_take_off: $count x $type"
    }

    set nets [dict create]
    foreach name $named {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            dict set nets [$net getName] $net
            continue
        }
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL"} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    if {[file exists $pins_path]} {
        set channel [open $pins_path r]
        foreach pin_name [split [string trim [read $channel]] "\n"] {
            set iterm [$block findITerm $pin_name]
            if {$iterm eq "NULL"} {
                close $channel
                error "route_take_off: pin $pin_name not in the database"
            }
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
        close $channel
    }
    set near 0
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        set lx [expr {round(($x1 - $reach) * $dbu)}]
        set ly [expr {round(($y1 - $reach) * $dbu)}]
        set ux [expr {round(($x2 + $reach) * $dbu)}]
        set uy [expr {round(($y2 + $reach) * $dbu)}]
        foreach inst [$block getInsts] {
            set b [$inst getBBox]
            if {[$b xMax] < $lx || [$b xMin] > $ux || [$b yMax] < $ly || [$b yMin] > $uy} {
                continue
            }
            incr near
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL"} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }

    set out [open $nets_path w]
    set taken 0
    dict for {name net} $nets {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        odb::dbWire_destroy $wire
        puts $out $name
        incr taken
    }
    close $out
    puts "route_take_off: [llength $boxes] violations, $near cells near them, wires of $taken nets taken off"
    if {$taken == 0} {
        error "route_take_off: no net near the violations has wires to take off"
    }
}
