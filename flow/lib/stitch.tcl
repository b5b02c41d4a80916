source flow/lib/common.tcl
load_stage gplace
source flow/$level/clock.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_term {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

# Walk back from a clock pin through clock gates, buffers and inverters to
# the clock port that drives it.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [output_term $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS BY DOMAIN
set flops_by_name [dict create]
set units_by_domain [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set flops_by_name [$inst getName] $inst
    }
}

# A synchronizer's first stage is followed in its chain by its own second
# stage, so that the first stage never drives another flop.
set stages [dict create]
dict for {name inst} $flops_by_name {
    if {[regexp {^(.*)/stage([12])(\$.*)?$} $name -> parent stage]} {
        dict set stages $parent $stage $inst
    }
}
set units_by_name [dict create]
set paired [dict create]
dict for {parent found} $stages {
    if {![dict exists $found 1] || ![dict exists $found 2]} {
        fail "synchronizer $parent lacks a stage"
    }
    set first [dict get $found 1]
    set second [dict get $found 2]
    dict set units_by_name [$first getName] [list $first $second]
    dict set paired [$second getName] 1
}
dict for {name inst} $flops_by_name {
    if {![dict exists $units_by_name $name] && ![dict exists $paired $name]} {
        dict set units_by_name $name [list $inst]
    }
}

set domains [dict keys $clock_plan(chains)]
dict for {name unit} $units_by_name {
    set port [clock_port [[lindex $unit 0] findITerm CLK]]
    if {$port ni $domains} {
        fail "scan flop $name is clocked from '$port', which has no chains"
    }
    foreach inst $unit {
        if {[clock_port [$inst findITerm CLK]] ne $port} {
            fail "synchronizer [$inst getName] mixes clock domains"
        }
    }
    dict lappend units_by_domain $port $unit
}

# CHAIN ORDER
# Units are cut into equal bands by height, one band a chain, and each band
# is walked in strips of a few rows, alternating direction.
set strip [expr {int(4.32 * $dbu)}]
set chains [dict create]
dict for {port chain_ids} $clock_plan(chains) {
    if {![dict exists $units_by_domain $port]} {
        fail "domain $port has chains but no scan flops"
    }
    set units [lsort -integer -command {apply {{a b} {
        expr {[lindex [location [lindex $a 0]] 1] - [lindex [location [lindex $b 0]] 1]}
    }}} [dict get $units_by_domain $port]]
    set flop_count 0
    foreach unit $units {
        incr flop_count [llength $unit]
    }
    set chain_count [llength $chain_ids]
    set target [expr {double($flop_count) / $chain_count}]
    set index 0
    set taken 0
    set band {}
    foreach unit $units {
        lappend band $unit
        incr taken [llength $unit]
        if {$taken >= ($index + 1) * $target - 0.5 && $index < $chain_count - 1} {
            dict set chains [lindex $chain_ids $index] [list $port $band]
            set band {}
            incr index
        }
    }
    dict set chains [lindex $chain_ids $index] [list $port $band]
}

proc snake_order {band strip} {
    set keyed {}
    foreach unit $band {
        lassign [location [lindex $unit 0]] x y
        set row [expr {$y / $strip}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $unit]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# The first clock gate on the way from a clock pin back to its port, or ""
# where the flop's clock reaches it through buffers and inverters only.
proc clock_gate {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [output_term $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst getName]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# With clock_plan(chain_order) gate, a band's flops are grouped by the clock
# gate that clocks them, the groups taken in the snake order of their
# centres and each group walked in snake order, so that neighbours in a chain
# share their clock subtree. Hold at a scan input is then at risk only where
# the chain passes from one group to the next.
proc gate_order {band strip} {
    set groups [dict create]
    foreach unit $band {
        dict lappend groups [clock_gate [[lindex $unit 0] findITerm CLK]] $unit
    }
    set keyed {}
    dict for {gate units} $groups {
        set x 0.0
        set y 0.0
        foreach unit $units {
            lassign [location [lindex $unit 0]] unit_x unit_y
            set x [expr {$x + $unit_x}]
            set y [expr {$y + $unit_y}]
        }
        set x [expr {int($x / [llength $units])}]
        set y [expr {int($y / [llength $units])}]
        set row [expr {$y / $strip}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $gate]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered {*}[snake_order [dict get $groups [lindex $entry 2]] $strip]
    }
    return $ordered
}

# With clock_plan(chain_order) {gate N}, the snake order is cut into windows
# of N flops and each window takes its flops gate by gate, in the order in
# which the gates first appear in it, so that the chain stays near the snake
# while neighbours mostly share a clock subtree.
proc window_gate_order {band strip window} {
    set snake [snake_order $band $strip]
    set ordered {}
    for {set first 0} {$first < [llength $snake]} {incr first $window} {
        set groups [dict create]
        foreach unit [lrange $snake $first [expr {$first + $window - 1}]] {
            dict lappend groups [clock_gate [[lindex $unit 0] findITerm CLK]] $unit
        }
        dict for {gate units} $groups {
            lappend ordered {*}$units
        }
    }
    return $ordered
}

# STITCH
set report [open [report_file scan_chains.rpt] w]
puts $report [format "%-6s %-10s %7s  %-9s %s" chain clock flops inverted "first / last"]
set tie_drivers {}
set total 0
foreach chain_id [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $chain_id] port band
    set order snake
    set window 0
    if {[info exists clock_plan(chain_order)]} {
        lassign $clock_plan(chain_order) order window
    }
    if {$order eq "gate" && $window ne "" && $window > 0} {
        set units [window_gate_order $band $strip $window]
    } elseif {$order eq "gate"} {
        set units [gate_order $band $strip]
    } else {
        set units [snake_order $band $strip]
    }

    set scan_in [$block findBTerm "scan_in\[$chain_id\]"]
    set scan_out [$block findBTerm "scan_out\[$chain_id\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        fail "chain $chain_id has no scan_in or scan_out port"
    }

    # Start at the end nearer scan_in.
    set pin_x [expr {([[$scan_in getBBox] xMin] + [[$scan_in getBBox] xMax]) / 2}]
    set pin_y [expr {([[$scan_in getBBox] yMin] + [[$scan_in getBBox] yMax]) / 2}]
    lassign [location [lindex $units 0 0]] first_x first_y
    lassign [location [lindex $units end 0]] last_x last_y
    if {abs($last_x - $pin_x) + abs($last_y - $pin_y) < abs($first_x - $pin_x) + abs($first_y - $pin_y)} {
        set units [lreverse $units]
    }
    set flops [concat {*}$units]
    set changes 0
    set last_gate ""
    foreach inst $flops {
        set gate [clock_gate [$inst findITerm CLK]]
        if {$inst ne [lindex $flops 0] && $gate ne $last_gate} {
            incr changes
        }
        set last_gate $gate
    }
    puts "chain $chain_id: [llength $flops] flops, $changes changes of clock gate along the chain"

    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain_id\]"]
        $scan_in connect $in_net
    }
    set previous $in_net
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [net_of [$inst findITerm QN] "[$inst getName]_QN"]
    }

    # The RTL ties scan_out low. The port leaves the tie net, which may be
    # shared with other constants.
    set out_net [$scan_out getNet]
    if {$out_net ne "NULL"} {
        set driver [output_term $out_net]
        if {$driver ne ""} {
            lappend tie_drivers [$driver getInst]
        }
        $scan_out disconnect
        if {[$out_net getName] eq [$scan_out getName]} {
            $out_net rename "[$scan_out getName]_tie"
        }
    }
    set port_net [odb::dbNet_create $block [$scan_out getName]]
    $scan_out connect $port_net

    # Every stage inverts, since SDFH has QN only. A chain of odd length ends
    # on an inverter, an even one on a buffer, so that each chain shifts true.
    set inverted [expr {[llength $flops] % 2}]
    set master [expr {$inverted ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
    set driver [odb::dbInst_create $block [$db findMaster $master] "scan_out_driver_$chain_id"]
    lassign [location [lindex $flops end]] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $previous
    [$driver findITerm Y] connect $port_net

    puts $report [format "%-6s %-10s %7d  %-9s %s / %s" $chain_id $port [llength $flops] \
        [expr {$inverted ? "fixed" : "even"}] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr total [llength $flops]
}

# Ties that now drive nothing go.
foreach inst [lsort -unique $tie_drivers] {
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                set used 1
            }
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}

# CHECKS
set open_inputs 0
dict for {name inst} $flops_by_name {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        incr open_inputs
    }
}
puts $report "scan flops: [dict size $flops_by_name], stitched: $total"
puts $report "non-scan sequential cells:"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] &&
        ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        puts $report "  [$inst getName] [$master getName]"
    }
}
close $report
if {$open_inputs != 0 || $total != [dict size $flops_by_name]} {
    fail "$open_inputs scan inputs open, $total of [dict size $flops_by_name] flops stitched"
}
puts "stitched $total flops into [dict size $chains] chains"

# The chain drivers, and every cell that global placement left in a macro
# keep-out, go onto legal sites.
detailed_placement -max_displacement $design(max_displacement)

save_stage stitch
