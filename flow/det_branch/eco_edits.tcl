# det_branch's edits of the routed database, sourced by the ECO fixes
# (flow/lib/eco_fix.tcl) with both corners timed on extracted parasitics.
# Each edit is a rule that finds its cases anew; the counts go to the log.

# CLOCK: REGISTERS ON TRUNK NETS
# The tree builder hung u_chain/res_valid straight on a net of the second
# level, which also feeds eight leaf buffers across 84 by 54 um. The global
# router keeps the clock layers (M4 and up) only for clock nets without a
# register, so that net went on M2 and M3: 38.9 ps of wire at SS to the
# register, whose clock pin had 114.4 ps of slew at TT, and 32.1 ps and
# 109.4 ps of slew into the leaf buffer clkbuf_leaf_27, whose 17 registers
# then came 67 ps after the mean and failed the port register skew
# (branch-route-5, branch-signoff-5). Each register on a net that also
# drives clock buffers moves to the nearest of those buffers whose own net
# clocks registers, and both nets are routed again.
# A register is a sequential standard cell other than a clock gate.
proc eco_is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && [$master getType] eq "CORE" && ![string match ICG* [$master getName]]}]
}

proc eco_is_clock_buffer {inst} {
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

proc eco_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc eco_clocks_registers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [eco_is_register [$iterm getInst]]} {
            return 1
        }
    }
    return 0
}

set moved_registers 0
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
        if {[eco_is_register $inst]} {
            lappend registers $iterm
        } elseif {[eco_is_clock_buffer $inst]} {
            set leaf_net [eco_output_net $inst]
            if {[eco_clocks_registers $leaf_net]} {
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
        lappend eco_reroute_nets $net $leaf_net
        incr moved_registers
        puts [format "eco-fix: %s moved from %s to %s (%s, %.1f um away)" [[$iterm getInst] getName] \
            [$net getName] [$leaf_net getName] [$buffer getName] [expr {$distance / 1000.0}]]
    }
}
puts "eco-fix: $moved_registers registers moved off trunk clock nets"

# SLEW
# Two pins were over the 0.32 ns limit at SS on routed parasitics
# (branch-signoff-5: 0.343 ns at u_chain/u_gain_operand/q[19]/D, one
# AO21x1 driving 26 fF of wire). The resizer repairs slew, capacitance
# and fanout on the extracted parasitics, with a margin of 10%.
repair_design -slew_margin 10 -cap_margin 10

# SHORTS LEFT BY THE ROUTE
# The route's last report names the nets of each violation that it left
# (branch-route-5: elem_data[88] against a VDD via stack on M3, 3 nm at
# x 3.69 um). Those nets, and the nets of the cells under each violation,
# lose their wires and are routed again.
set drc_report [report_file route.drc.rpt]
if {![file exists $drc_report]} {
    fail "the route's violation report $drc_report is missing"
}
set handle [open $drc_report r]
set drc_text [read $handle]
close $handle
if {[regexp {violation type:} $drc_text]} {
    source flow/lib/route_take_off.tcl
    route_take_off $drc_report 0 [report_file eco_fix.short_nets.txt] [report_file eco_fix.no_pins.txt]
} else {
    puts "eco-fix: the route left no violation"
}
