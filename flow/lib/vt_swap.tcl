# Threshold-voltage swap on a routed database.
#
# The three flavors of a cell (R, L and SL) share one footprint and one pin
# layout and differ only in the threshold implant, so a swap keeps every
# wire and needs no new routing, only a new GDS. The swap runs by slack:
#   - a cell on a path that misses setup by design(eco_setup_margin) goes
#     one flavor faster (R to L, L to SL), if the hold slack through its
#     output stays above design(eco_swap_hold_room);
#   - a cell on a path that misses hold by design(eco_hold_margin) goes one
#     flavor slower (SL to L, L to R), if the setup slack through its output
#     stays above design(eco_swap_setup_room).
#   - a cell that drives a pin within 10% of the 320 ps slew limit at SS
#     goes one flavor faster, if hold allows, and so does the driver of a
#     register clock pin over the clock limit at TT that the stage lists.
# Clock network cells, clock gates, macros and blocks are not swapped for
# slack.
# SL cells stay under design(slvt_share) of the level's cells, against the
# specification's 25% (Vt mix).
#
# The caller has loaded the database, both corners, the constraints and the
# parasitics. vt_swap returns a dictionary of counts and the list of swaps.
# The slacks that it prints are the swapping session's own; the stage times
# its result again in a fresh session.

set vt_flavors {R L SL}

proc vt_flavor {master_name} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavor]} {
        return $flavor
    }
    return ""
}

proc vt_twin {master_name step} {
    global vt_flavors
    set flavor [vt_flavor $master_name]
    if {$flavor eq ""} {
        return NULL
    }
    set index [expr {[lsearch $vt_flavors $flavor] + $step}]
    if {$index < 0 || $index >= [llength $vt_flavors]} {
        return NULL
    }
    regsub {_ASAP7_75t_(R|L|SL)$} $master_name "_ASAP7_75t_[lindex $vt_flavors $index]" twin_name
    return [[ord::get_db] findMaster $twin_name]
}

# A cell may be swapped if it is a logic cell off the clock network.
proc vt_swappable {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [vt_flavor [$master getName]] eq ""} {
        return 0
    }
    if {[string match ICG* [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
            return 0
        }
        if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] eq "CLOCK" \
            && ![string match {*/CLK} [$iterm getName /]]} {
            return 0
        }
    }
    return 1
}

# The worst slack through a cell's outputs, in ps.
proc vt_output_slack {inst min_max} {
    set worst 1e30
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet [$iterm getName /]]
        if {[llength $pin] == 0} {
            continue
        }
        set slack [get_property $pin slack_$min_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# The cells whose outputs lie on a path, launch flop included.
proc vt_path_cells {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    return $cells
}

proc vt_count_flavor {flavor} {
    set count 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} {
            continue
        }
        incr cells
        if {[vt_flavor [$master getName]] eq $flavor} {
            incr count
        }
    }
    return [list $count $cells]
}

proc vt_swap {clock_drivers} {
    global design
    set setup_margin $design(eco_setup_margin)
    set hold_margin $design(eco_hold_margin)
    lassign [vt_count_flavor SL] slvt cells
    set slvt_cap [expr {int($design(slvt_share) * $cells)}]
    set faster 0
    set slower 0
    set log {}

    # SLEW
    set block [ord::get_db_block]
    set slew_drivers {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {CLOCK POWER GROUND}} {
            continue
        }
        set driver NULL
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                set pin [get_pins -quiet [$iterm getName /]]
                if {[llength $pin] == 1} {
                    set worst [expr {max($worst, [get_property $pin slew_max])}]
                }
            }
        }
        if {$driver ne "NULL" && $worst > 288.0} {
            lappend slew_drivers $driver
        }
    }
    set data_drivers [llength $slew_drivers]
    foreach name $clock_drivers {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "clock driver $name not found"
        }
        lappend slew_drivers $inst
    }
    # A clock driver moves its registers' clock instead, which the hold
    # rounds below and the stage's timing judge.
    foreach inst $slew_drivers {
        set twin [vt_twin [[$inst getMaster] getName] 1]
        if {$twin eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
            lappend log "slew-none [$inst getName] [[$inst getMaster] getName]"
            continue
        }
        set clock [expr {[lsearch -exact $slew_drivers $inst] >= $data_drivers}]
        if {!$clock && [vt_output_slack $inst min] < $design(eco_swap_hold_room)} {
            lappend log "slew-hold [$inst getName] [[$inst getMaster] getName]"
            continue
        }
        lappend log "slew [$inst getName] [[$inst getMaster] getName] [$twin getName]"
        $inst swapMaster $twin
        incr faster
        if {[vt_flavor [$twin getName]] eq "SL"} {
            incr slvt
        }
    }
    puts "vt_swap: [llength $slew_drivers] drivers of pins over the slew limits"

    # SETUP: one flavor faster per round along every failing path.
    for {set round 1} {$round <= $design(eco_swap_rounds)} {incr round} {
        set path_ends [find_timing_paths -path_delay max -slack_max $setup_margin \
            -group_path_count 100000 -endpoint_path_count 1]
        if {[llength $path_ends] == 0} {
            break
        }
        # A swap changes the timing graph and ends the path objects, so
        # the cells of every path are listed before the first swap.
        set paths {}
        foreach path_end $path_ends {
            lappend paths [vt_path_cells $path_end]
        }
        set failing [llength $path_ends]
        unset path_ends
        set swapped 0
        set seen [dict create]
        foreach path_cells $paths {
            foreach inst $path_cells {
                if {[dict exists $seen $inst] || ![vt_swappable $inst]} {
                    continue
                }
                dict set seen $inst 1
                set twin [vt_twin [[$inst getMaster] getName] 1]
                if {$twin eq "NULL"} {
                    continue
                }
                if {[vt_flavor [$twin getName]] eq "SL" && $slvt >= $slvt_cap} {
                    continue
                }
                if {[vt_output_slack $inst min] < $design(eco_swap_hold_room)} {
                    continue
                }
                lappend log "setup [$inst getName] [[$inst getMaster] getName] [$twin getName]"
                $inst swapMaster $twin
                incr swapped
                incr faster
                if {[vt_flavor [$twin getName]] eq "SL"} {
                    incr slvt
                }
            }
        }
        puts [format "vt_swap: setup round %d, %d failing endpoints, %d cells faster, in-session WNS %.1f ps" \
            $round $failing $swapped [sta::time_sta_ui [sta::worst_slack_cmd max]]]
        if {$swapped == 0} {
            break
        }
    }

    # HOLD: one flavor slower per round, on the cell of each failing path
    # with the most setup slack.
    for {set round 1} {$round <= $design(eco_swap_rounds)} {incr round} {
        set path_ends [find_timing_paths -path_delay min -slack_max $hold_margin \
            -group_path_count 100000 -endpoint_path_count 1]
        if {[llength $path_ends] == 0} {
            break
        }
        set paths {}
        foreach path_end $path_ends {
            lappend paths [vt_path_cells $path_end]
        }
        set failing [llength $path_ends]
        unset path_ends
        set swapped 0
        set seen [dict create]
        foreach path_cells $paths {
            set best NULL
            set best_slack $design(eco_swap_setup_room)
            foreach inst $path_cells {
                if {[dict exists $seen $inst] || ![vt_swappable $inst] \
                    || [vt_twin [[$inst getMaster] getName] -1] eq "NULL"} {
                    continue
                }
                set slack [vt_output_slack $inst max]
                if {$slack > $best_slack} {
                    set best $inst
                    set best_slack $slack
                }
            }
            if {$best eq "NULL"} {
                set found {}
                foreach inst $path_cells {
                    lappend found [format "%s %s %.1f" [$inst getName] [[$inst getMaster] getName] \
                        [vt_output_slack $inst max]]
                }
                lappend log "hold-none [join $found {, }]"
                continue
            }
            dict set seen $best 1
            set twin [vt_twin [[$best getMaster] getName] -1]
            lappend log "hold [$best getName] [[$best getMaster] getName] [$twin getName]"
            if {[vt_flavor [[$best getMaster] getName]] eq "SL"} {
                incr slvt -1
            }
            $best swapMaster $twin
            incr swapped
            incr slower
        }
        puts [format "vt_swap: hold round %d, %d failing endpoints, %d cells slower, in-session hold WNS %.1f ps" \
            $round $failing $swapped [sta::time_sta_ui [sta::worst_slack_cmd min]]]
        if {$swapped == 0} {
            break
        }
    }
    return [dict create faster $faster slower $slower slvt $slvt cells $cells log $log]
}
