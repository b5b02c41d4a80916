# det_branch's edits of the routed database, sourced by the ECO fixes
# (flow/lib/eco_fix.tcl) with both corners timed on extracted parasitics.
# Each edit is a rule that finds its cases anew; the counts go to the log.
#
# The edits that change cells or connections need a detailed route, whose
# first pass takes the wires off every net. On branch-route-5 that route
# stopped twice in its third pass on a pin that no edit had touched, with no
# access point (DRT-1231: u_chain/u_e12/q[75]/D, then
# u_chain/lane_g[1].u_lane/_4288_/B), each stop after about 40 minutes
# (branch-eco-7); the route stage's repair round had stopped on the first of
# these pins too. Until that is solved those edits stay off, and the
# branch takes only the edit that needs no route.
set eco_routed_edits 0

# CLOCK: REGISTERS ON TRUNK NETS
# The rule of the clock tree stage (cts_sinks.tcl), for a routed database
# whose tree predates it; both nets of each move are routed again.
source flow/det_branch/cts_sinks.tcl
if {$eco_routed_edits} {
    lappend eco_reroute_nets {*}[move_registers_off_trunk_nets $block eco-fix]
}

# SLEW
# Two pins were over the 0.32 ns limit at SS on routed parasitics
# (branch-signoff-5: 0.343 ns at u_chain/u_gain_operand/q[19]/D, one
# AO21x1 driving 26 fF of wire). The resizer repairs slew, capacitance
# and fanout on the extracted parasitics, with a margin of 10%.
if {$eco_routed_edits} {
    repair_design -slew_margin 10 -cap_margin 10
}

# SHORTS LEFT BY THE ROUTE
# The route's last report names each violation that it left. Where a short
# joins a signal wire to a supply via stack between the M2 rail and an M5
# strap (branch-route-5: elem_data[88] on M3 at x 3.687 to 3.690 um against
# the M3 pad of the VDD stack at x 3.672 um, y 17.0 um, 3 nm from the west
# pin edge), the stack's vias and pads at that point come off; the rail
# keeps its other stacks, 2.7 um apart, and the signal keeps its wire.
# A spacing violation between a signal and such a stack takes the same fix
# (the route rebuilt at 9d8ae9a left two on M3 at x 3.585 to 3.600 um
# against VSS, beside a short against VDD at x 3.687 um). Any other
# violation fails the stage.
set drc_report [report_file route.drc.rpt]
if {![file exists $drc_report]} {
    fail "the route's violation report $drc_report is missing"
}
set dbu [$block getDbUnitsPerMicron]
set handle [open $drc_report r]
set violations {}
set type ""
set sources {}
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*violation type:\s*(.*)$} $line -> type]} {
        set type [string trim $type]
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
        $line -> x1 y1 x2 y2 layer]} {
        lappend violations [list $type $sources $x1 $y1 $x2 $y2 $layer]
    } elseif {[string trim $line] ne ""} {
        close $handle
        fail "line not understood in $drc_report: $line"
    }
}
close $handle
# Two violations can name one stack, so every violation's shapes are found
# before any comes off.
set doomed [dict create]
foreach violation $violations {
    lassign $violation type sources x1 y1 x2 y2 layer
    set supply ""
    foreach source $sources {
        if {[regexp {^net:(VDD|VSS)$} $source -> name]} {
            set supply $name
        }
    }
    if {$type ni {Short {Metal Spacing}} || $supply eq "" || $layer ni {M3 M4}} {
        fail "route violation $type on $layer at ($x1, $y1) between $sources has no ECO rule"
    }
    # The stack's shapes: vias, and pads that are neither rail nor strap,
    # that lie wholly within 150 nm across and 50 nm along the rail of the
    # violation. The rail's own M1 to M2 via array runs the whole row and
    # stays (a first try that took every via touching the window took it,
    # which left the row's M1 rail without its M2 rail).
    set lx [expr {round($x1 * $dbu) - round(0.15 * $dbu)}]
    set ly [expr {round($y1 * $dbu) - round(0.05 * $dbu)}]
    set ux [expr {round($x2 * $dbu) + round(0.15 * $dbu)}]
    set uy [expr {round($y2 * $dbu) + round(0.05 * $dbu)}]
    set stack {}
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {[$box xMin] < $lx || [$box xMax] > $ux || [$box yMin] < $ly || [$box yMax] > $uy} {
                continue
            }
            if {[$box isVia] || [$box getWireShapeType] ni {STRIPE FOLLOWPIN}} {
                lappend stack $box
            }
        }
    }
    if {[llength $stack] == 0} {
        fail "no via stack of $supply at the [string tolower $type] on $layer at ($x1, $y1)"
    }
    foreach box $stack {
        dict set doomed $box 1
    }
    puts [format "eco-fix: [string tolower $type] %s on %s at (%.3f, %.3f) um: %d shapes of the %s via stack" \
        $sources $layer $x1 $y1 [llength $stack] $supply]
}
set removed [dict size $doomed]
foreach box [dict keys $doomed] {
    odb::dbSBox_destroy $box
}
puts "eco-fix: [llength $violations] route violations, $removed supply shapes taken off"
