# Registers on trunk clock nets, for det_branch's clock tree stage
# (cts_tree.tcl) and its ECO rule of the same name (eco_edits.tcl).
#
# The tree builder hung u_chain/res_valid straight on a net of the second
# level, which also feeds eight leaf buffers across 84 by 54 um. The global
# router keeps the clock layers (M4 and up) only for clock nets without a
# register, so that net went on M2 and M3: 38.9 ps of wire at SS to the
# register, whose clock pin had 114.4 ps of slew at TT, and 32.1 ps and
# 109.4 ps of slew into the leaf buffer clkbuf_leaf_27, whose 17 registers
# then came 67 ps after the mean and failed the port register skew
# (branch-route-5, branch-signoff-6). Four registers sat on such nets
# (branch-eco-6). Each register on a net that also drives clock buffers
# moves to the nearest of those buffers whose own net clocks registers.

# A register is a sequential standard cell other than a clock gate.
proc sink_is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && [$master getType] eq "CORE" && ![string match ICG* [$master getName]]}]
}

proc sink_is_clock_buffer {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || ![string match BUF* [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc sink_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc sink_clocks_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [sink_is_register [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

# Moves every register off the clock nets that also drive leaf buffers.
# Returns the nets whose sinks changed, each trunk net with its leaf net.
proc move_registers_off_trunk_nets {block prefix} {
    set changed {}
    set moved 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set registers {}
        set leaves {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[sink_is_register $inst]} {
                lappend registers $iterm
            } elseif {[sink_is_clock_buffer $inst]} {
                set leaf_net [sink_output_net $inst]
                if {[sink_clocks_registers $leaf_net]} {
                    lappend leaves [list $inst $leaf_net]
                }
            }
        }
        if {[llength $registers] == 0 || [llength $leaves] == 0} {
            continue
        }
        foreach iterm $registers {
            lassign [[$iterm getInst] getLocation] x y
            set best ""
            foreach leaf $leaves {
                lassign [[lindex $leaf 0] getLocation] bx by
                set distance [expr {abs($bx - $x) + abs($by - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance {*}$leaf]
                }
            }
            lassign $best distance buffer leaf_net
            $iterm disconnect
            $iterm connect $leaf_net
            lappend changed $net $leaf_net
            incr moved
            puts [format "%s: %s moved from %s to %s (%s, %.1f um away)" $prefix [[$iterm getInst] getName] \
                [$net getName] [$leaf_net getName] [$buffer getName] [expr {$distance / 1000.0}]]
        }
    }
    puts "$prefix: $moved registers moved off trunk clock nets"
    return $changed
}
