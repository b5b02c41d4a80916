source flow/lib/common.tcl
load_stage place {slow fast}
load_constraints
set_routing_layers -signal $design(min_layer)-$design(max_layer)

set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# EARLY CLOCK PINS
# The tree builder would give the SRAMs, and at the top the branches, a tree
# of their own, clocked far from the registers around them. Their clock pins
# come off the tree and are hung back on it at their lead once the register
# tree stands. A branch's lead is the insertion delay that its slow view
# gives, so that its registers meet the top's.
proc view_insertion {master} {
    global design
    foreach view $design(block_libs) {
        set handle [open [dict get $view slow] r]
        set text [read $handle]
        close $handle
        if {[regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
            return $value
        }
    }
    fail "no max_clock_tree_path for $master in the block views"
}

set early_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $design(early_clock_pins) $master]} {
        continue
    }
    set plan [dict get $design(early_clock_pins) $master]
    if {[dict get $plan lead] eq "view"} {
        set insertion [view_insertion $master]
        dict set plan lead $insertion
        dict set plan min [expr {$insertion - [dict get $plan tolerance]}]
        dict set plan max [expr {$insertion + [dict get $plan tolerance]}]
    }
    set iterm [$inst findITerm [dict get $plan pin]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        fail "[$inst getName]: clock pin unconnected before the tree"
    }
    lappend early_pins [list $inst $net $plan]
    $iterm disconnect
}
puts "clock pins taken off the tree: [llength $early_pins]"

# CLOCK REGIONS
# At det_top one tree over the whole die put its upper levels over the
# branch stack, where there are no rows; the legalizer moved those buffers
# up to 100 um, and the east strip's registers arrived 510 ps after the west
# region's (top-cts-2). Each region named in design(clock_regions) gets a
# subtree of its own under a region buffer: the north band from a buffer at
# its west end, the east strip from a buffer at the east mouth of the middle
# channel, fed through the channel by a buffer at its west mouth. The region
# buffer's input stays on the main tree while the trees are built, and is
# then hung back on it at the lead that its own subtree takes, as an SRAM's
# clock pin is.
proc stack_geometry {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "fakeram_256x64"} {
            lappend boxes [$inst getBBox]
        }
    }
    if {[llength $boxes] < 2} {
        fail "clock regions need the branch stack, found [llength $boxes] blocks"
    }
    set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
    set lower [lindex $boxes [expr {[llength $boxes] / 2 - 1}]]
    set upper [lindex $boxes [expr {[llength $boxes] / 2}]]
    return [dict create west [[lindex $boxes 0] xMin] east [[lindex $boxes 0] xMax] \
        south [[lindex $boxes 0] yMin] north [[lindex $boxes end] yMax] \
        channel_y [expr {([$lower yMax] + [$upper yMin]) / 2}]]
}

proc in_region {region x y stack} {
    switch $region {
        north {return [expr {$y > [dict get $stack north]}]}
        east {return [expr {$x > [dict get $stack east] && $y <= [dict get $stack north]}]}
    }
    fail "unknown clock region $region"
}

set region_pins {}
set trunk_nets {}
if {[info exists design(clock_regions)] && [llength $design(clock_regions)] > 0} {
    set dbu [$block getDbUnitsPerMicron]
    set stack [stack_geometry]
    set core [$block getCoreArea]
    set mouth [expr {round(($design(macro_halo) + 1.5) * $dbu)}]
    set port [$block findBTerm $design(lead_clock)]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "no net on the $design(lead_clock) port"
    }
    set root_net [$port getNet]
    dict for {region plan} $design(clock_regions) {
        set master [[ord::get_db] findMaster [dict get $plan buffer]]
        if {$master eq "NULL"} {
            fail "clock region $region: no cell [dict get $plan buffer]"
        }
        set moved {}
        foreach iterm [$root_net getITerms] {
            if {[$iterm isOutputSignal] || [string match clkregion_* [[$iterm getInst] getName]]} {
                continue
            }
            lassign [center [$iterm getInst]] x y
            if {[in_region $region $x $y $stack]} {
                lappend moved $iterm
            }
        }
        if {[llength $moved] == 0} {
            fail "clock region $region: no clock pin of $design(lead_clock) in it"
        }
        set region_net [odb::dbNet_create $block $design(lead_clock)_$region]
        $region_net setSigType CLOCK
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $region_net
        }
        set root [odb::dbInst_create $block $master clkregion_${region}]
        [$root findITerm Y] connect $region_net
        switch $region {
            north {
                set x [dict get $stack west]
                set y [expr {([dict get $stack north] + [$core yMax]) / 2}]
                set entry $root
            }
            east {
                # The trunk runs along the north band, where there are rows,
                # from a feeder at its west end over repeaters no more than
                # design(clock_trunk_span) apart to the region buffer at the
                # east end, above the strip. A net through a channel would
                # be 250 um long with no place for a repeater.
                set y [expr {([dict get $stack north] + [$core yMax]) / 2}]
                set x [expr {[dict get $stack east] + $mouth}]
                set west_x [expr {[dict get $stack west] - $mouth - [$master getWidth]}]
                set span [expr {round($design(clock_trunk_span) * $dbu)}]
                set hops [expr {int(ceil(double($x - $west_x) / $span))}]
                set previous ""
                for {set hop 0} {$hop < $hops} {incr hop} {
                    set stage [odb::dbInst_create $block $master clkregion_${region}_trunk$hop]
                    $stage setLocation [expr {$west_x + $hop * ($x - $west_x) / $hops}] $y
                    $stage setPlacementStatus PLACED
                    set trunk [odb::dbNet_create $block $design(lead_clock)_${region}_trunk$hop]
                    $trunk setSigType CLOCK
                    [$stage findITerm Y] connect $trunk
                    if {$previous ne ""} {
                        [$stage findITerm A] connect [[$previous findITerm Y] getNet]
                    }
                    lappend trunk_nets [$trunk getName]
                    if {$hop == 0} {
                        set entry $stage
                    }
                    set previous $stage
                }
                [$root findITerm A] connect [[$previous findITerm Y] getNet]
            }
        }
        $root setLocation $x $y
        $root setPlacementStatus PLACED
        [$entry findITerm A] connect $root_net
        lappend region_pins [list $region $entry $root_net [dict get $plan tolerance] [dict get $plan reach]]
        puts [format "clock region %s: %d clock pins under %s" $region [llength $moved] [$root getName]]
    }
    detailed_placement -max_displacement $design(max_displacement)
    # The trunk keeps its repeaters: the tree builder skips its nets, and
    # each is shorter than the longest clock wire that repair would buffer.
    if {[llength $trunk_nets] > 0} {
        set_cts_config -skip_nets $trunk_nets
    }
}

# CLOCK TREE HELPERS
# Mean register arrival of a clock, late at SS or early at FF.
proc mean_register_arrival {clock {property arrival_max_rise}} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set total [expr {$total + [get_property $pin $property]}]
        incr count
    }
    if {$count == 0} {
        fail "no registers on $clock"
    }
    return [expr {$total / $count}]
}

# The nets of a clock's buffer tree below a net, through buffers only.
proc tree_nets {root} {
    set found [list $root]
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [lsearch -exact $found $output] < 0} {
                lappend found $output
                lappend queue $output
            }
        }
    }
    return $found
}

# CLOCK GATE BALANCE
# The tree builder builds each gated clock's subtree on its own and hangs
# the gate on its parent's tree like a register, so the registers behind a
# gate arrive later than the ungated ones by the gate's delay and its
# subtree's depth, or earlier where that subtree is shallow. On top-cts-9
# the registers behind det_top's 124 gates arrived at 489 to 714 ps at SS
# and the ungated ones at 430 to 569 ps, and hold repair added 20,401
# buffers. balance_clock_gates takes each gate whose registers' mean
# arrival lies more than the tolerance from the mean of all registers off
# its net and hangs it on the net of the clock's buffer tree, driven within
# reach of the gate, whose arrival brings its registers nearest that mean.
# The trunk's nets are left out, so that its stages keep their load.
# design(gate_balance): tolerance (ps), reach (um), rounds, min_sinks, and
# delay_buffer and delay_rounds for the gates that no later net serves.
proc gate_sinks {gate} {
    set sinks {}
    set queue [list [[$gate findITerm GCLK] getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV)} $master]} {
                set output [$inst findITerm Y]
                if {$output ne "NULL"} {
                    lappend queue [$output getNet]
                }
            } elseif {![string match ICG* $master]} {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

proc pins_mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc balance_clock_gates {clock root_net skip_nets} {
    global design
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set plan $design(gate_balance)
    set tolerance [dict get $plan tolerance]
    set reach [expr {[dict get $plan reach] * $dbu}]
    set tree [tree_nets $root_net]
    set on_tree [dict create]
    foreach net $tree {
        dict set on_tree [$net getName] 1
    }

    # Gates on the ungated tree, with their registers.
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set clk_net [[$inst findITerm CLK] getNet]
        if {$clk_net eq "NULL" || ![dict exists $on_tree [$clk_net getName]]} {
            continue
        }
        set sinks [gate_sinks $inst]
        if {[llength $sinks] >= [dict get $plan min_sinks]} {
            lappend gates [list $inst $sinks]
        }
    }

    # Drivers of the tree's nets, the trunk's left out.
    set drivers {}
    foreach net $tree {
        if {[lsearch -exact $skip_nets [$net getName]] >= 0} {
            continue
        }
        foreach net_iterm [$net getITerms] {
            if {[$net_iterm isOutputSignal]} {
                set box [[$net_iterm getInst] getBBox]
                lappend drivers [list $net [$net_iterm getInst] \
                    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }

    # Each pass moves every gate that lies outside the tolerance once, to
    # the net whose arrival at the pass's start best brings its registers
    # to the mean; a net takes at most one moved gate a pass, so that no
    # leaf is loaded by several.
    for {set pass 1} {$pass <= [dict get $plan rounds]} {incr pass} {
        estimate_parasitics -placement
        set mean [mean_register_arrival $clock]
        set arrival [dict create]
        foreach driver $drivers {
            lassign $driver net inst
            dict set arrival [$net getName] [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
        }
        set offsets {}
        foreach gate $gates {
            lassign $gate inst sinks
            lappend offsets [list $inst [expr {[pins_mean_arrival $sinks] - $mean}]]
        }
        set outside {}
        set worst 0.0
        foreach entry $offsets {
            set size [expr {abs([lindex $entry 1])}]
            set worst [expr {max($worst, $size)}]
            if {$size > $tolerance} {
                lappend outside [concat $entry $size]
            }
        }
        puts [format "clock gates, pass %d: %d of %d gates more than %.0f ps from the mean register arrival %.1f ps, worst %.1f ps" \
            $pass [llength $outside] [llength $gates] $tolerance $mean $worst]
        if {[llength $outside] == 0} {
            break
        }
        set used [dict create]
        set moved 0
        foreach entry [lsort -real -decreasing -index 2 $outside] {
            lassign $entry inst offset
            set clk [$inst findITerm CLK]
            set current [[$clk getNet] getName]
            set box [$inst getBBox]
            set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
            set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
            set current_arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
            set aim [expr {$current_arrival - $offset}]
            set best ""
            set best_error [expr {abs($offset)}]
            foreach driver $drivers {
                lassign $driver net driver_inst x y
                set name [$net getName]
                if {$name eq $current || [dict exists $used $name] \
                    || abs($x - $gate_x) + abs($y - $gate_y) > $reach} {
                    continue
                }
                set error [expr {abs([dict get $arrival $name] - $aim)}]
                if {$error < $best_error - $tolerance / 2.0} {
                    set best $net
                    set best_error $error
                }
            }
            if {$best eq ""} {
                continue
            }
            dict set used [$best getName] 1
            $clk disconnect
            $clk connect $best
            incr moved
        }
        puts "clock gates, pass $pass: $moved gates hung on another net"
        if {$moved == 0} {
            break
        }
    }
    # A gate that stays early has no later net within reach, since the
    # leaves are the tree's latest nets. It gets clock buffers in front of
    # its clock pin, one more a pass while it stays early. These scale with
    # the corner as the gated subtrees' own buffers do.
    set delay_master [[ord::get_db] findMaster [dict get $plan delay_buffer]]
    set delays 0
    for {set pass 1} {$pass <= [dict get $plan delay_rounds]} {incr pass} {
        estimate_parasitics -placement
        set mean [mean_register_arrival $clock]
        set early 0
        foreach gate $gates {
            lassign $gate inst sinks
            if {[pins_mean_arrival $sinks] - $mean >= -$tolerance} {
                continue
            }
            set clk [$inst findITerm CLK]
            set input [$clk getNet]
            set buffer [odb::dbInst_create $block $delay_master clkgate_delay_$delays]
            set output [odb::dbNet_create $block clkgate_delay_${delays}_clk]
            $output setSigType CLOCK
            set box [$inst getBBox]
            $buffer setLocation [$box xMin] [$box yMin]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $input
            [$buffer findITerm Y] connect $output
            $clk disconnect
            $clk connect $output
            incr delays
            incr early
        }
        puts "clock gates, delay pass $pass: $early early gates got one clock buffer more"
        if {$early == 0} {
            break
        }
    }
    detailed_placement -max_displacement $design(max_displacement)
    estimate_parasitics -placement
    set mean [mean_register_arrival $clock]
    set report [open [report_file cts.clock_gates.rpt] w]
    puts $report "clock buffers in front of early gates: $delays"
    puts $report [format "mean register arrival at SS: %.1f ps" $mean]
    foreach gate $gates {
        lassign $gate inst sinks
        puts $report [format "%-60s %4d registers, %6.1f ps from the mean" [$inst getName] [llength $sinks] \
            [expr {[pins_mean_arrival $sinks] - $mean}]]
    }
    close $report
}

# REGISTER SUBTREE BALANCE
# Under each region entry of det_top's designed tree the tree builder gives
# the ungated registers a subtree of their own, beside the clock gates. The
# gate balance brings the gated registers, 11,532 of 12,558, to the mean,
# and so sets the mean, while the ungated subtrees stay where the builder
# left them: on top-grt-14 (global-route parasitics) the west region's 666
# ungated registers came 58.0 ps before the mean at SS and 37.3 ps at FF,
# the north band's 219 48.8 and 29.2 ps, and the east strip's 141 91.7 and
# 56.3 ps, which put 28 of its port registers up to 105.6 ps early at SS
# against 47.2 ps. The offsets shrink to 0.61 of their SS size at FF, as a
# buffer delay does, since those subtrees are a few buffer levels shallower
# than the gated ones. balance_register_subtrees therefore puts clock
# buffers in front of each such subtree's root on the entry net, one more a
# pass while its registers' mean lies more than the tolerance before the
# mean of all registers.
# design(register_balance): tolerance (ps), delay_buffer, rounds.
proc subtree_registers {root} {
    set sinks {}
    set queue [list [[$root findITerm Y] getNet]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[regexp {^BUF} [$master getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

proc balance_register_subtrees {clock entry_nets} {
    global design
    set block [ord::get_db_block]
    set plan $design(register_balance)
    set tolerance [dict get $plan tolerance]
    set delay_master [[ord::get_db] findMaster [dict get $plan delay_buffer]]
    if {$delay_master eq "NULL"} {
        fail "register balance: no master [dict get $plan delay_buffer]"
    }
    set report [open [report_file cts.register_subtrees.rpt] w]
    set delays 0
    for {set pass 1} {$pass <= [dict get $plan rounds]} {incr pass} {
        estimate_parasitics -placement
        set mean [mean_register_arrival $clock]
        set early 0
        set checked 0
        foreach entry $entry_nets {
            foreach iterm [$entry getITerms] {
                set root [$iterm getInst]
                if {[$iterm isOutputSignal] || ![regexp {^BUF} [[$root getMaster] getName]]} {
                    continue
                }
                set sinks [subtree_registers $root]
                if {[llength $sinks] == 0} {
                    continue
                }
                incr checked
                set offset [expr {[pins_mean_arrival $sinks] - $mean}]
                puts $report [format "pass %d: %-40s %5d registers, %6.1f ps from the mean %.1f ps" \
                    $pass [$root getName] [llength $sinks] $offset $mean]
                if {$offset >= -$tolerance} {
                    continue
                }
                set buffer [odb::dbInst_create $block $delay_master clkregs_delay_$delays]
                set output [odb::dbNet_create $block clkregs_delay_${delays}_clk]
                $output setSigType CLOCK
                set box [$root getBBox]
                $buffer setLocation [$box xMin] [$box yMin]
                $buffer setPlacementStatus PLACED
                [$buffer findITerm A] connect $entry
                [$buffer findITerm Y] connect $output
                $iterm disconnect
                $iterm connect $output
                incr delays
                incr early
            }
        }
        if {$checked == 0} {
            close $report
            fail "register balance: no register subtree under the entries"
        }
        puts "register subtrees, pass $pass: $early of $checked early subtrees got one clock buffer more"
        if {$early == 0} {
            break
        }
    }
    detailed_placement -max_displacement $design(max_displacement)
    puts $report "clock buffers in front of early register subtrees: $delays"
    close $report
}

# TREE
# A level may build its tree by a script of its own.
set hook flow/$level/cts_tree.tcl
if {[file exists $hook]} {
    source $hook
} else {
    clock_tree_synthesis -root_buf $design(cts_root_buffer) -buf_list $design(cts_buffers) \
        {*}$design(cts_options)
}
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement -max_displacement $design(max_displacement)
estimate_parasitics -placement


# REGION LEADS
# Each region's entry pin leads the mean register arrival by the delay from
# it to its region's registers, measured on the built subtree. The pin then
# comes off and is hung back like the others.
foreach entry $region_pins {
    lassign $entry region inst root_net tolerance reach
    set iterm [$inst findITerm A]
    set pin_arrival [get_property [get_pins [$inst getName]/A] arrival_max_rise]
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $design(lead_clock) -clock_pins] {
        set reg [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [center $reg] x y
        if {[in_region $region $x $y $stack]} {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    if {$count == 0} {
        fail "clock region $region: no registers found after the tree"
    }
    set insertion [expr {$total / $count - $pin_arrival}]
    puts [format "clock region %s: %d registers, %.1f ps from %s/A" $region $count $insertion [$inst getName]]
    $iterm disconnect
    # Region entries are hung first: their subtrees hold thousands of
    # registers, and a pin hung after them would see its lead change.
    set early_pins [linsert $early_pins 0 [list $inst $root_net [dict create pin A lead $insertion \
        min [expr {$insertion - $tolerance}] max [expr {$insertion + $tolerance}] reach $reach]]]
}

# LEAD
# A pin may only take a net of its own clock's buffer tree, never one behind
# a clock gate. It takes the net whose driver output comes nearest the mean
# register arrival less its lead, among those driven within reach of the
# pin, and moves to an earlier or later net while the lead measured at the
# pin, with the new wire, falls outside its range. A long unbuffered wire
# keeps its delay at FF while the registers' buffers speed up, so a cost per
# um of wire can count against a net.

set clock_name $design(lead_clock)

set root_trees [dict create]
foreach entry $early_pins {
    lassign $entry inst root_net plan
    set lead [dict get $plan lead]
    set reach [expr {[dict get $plan reach] * [$block getDbUnitsPerMicron]}]
    set iterm [$inst findITerm [dict get $plan pin]]
    set pin_box [$iterm getBBox]
    set pin_x [$pin_box xMin]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set root_name [$root_net getName]
    if {![dict exists $root_trees $root_name]} {
        dict set root_trees $root_name [tree_nets $root_net]
    }

    # Candidate nets with their driver output arrival.
    set candidates {}
    foreach net [dict get $root_trees $root_name] {
        set driver ""
        foreach net_iterm [$net getITerms] {
            if {[$net_iterm isOutputSignal]} {
                set driver [$net_iterm getInst]
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [center $driver] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
            continue
        }
        set arrival [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double([$block getDbUnitsPerMicron])}]
        lappend candidates [list $arrival $net $distance]
    }
    if {[llength $candidates] == 0} {
        fail "[$inst getName]: no net of the $root_name tree driven within [dict get $plan reach] um of its clock pin"
    }
    set candidates [lsort -real -index 0 $candidates]

    set aim [expr {[mean_register_arrival $clock_name] - $lead}]
    set tried {}
    for {set round 0} {$round < $design(lead_rounds)} {incr round} {
        set best ""
        set best_error 1e9
        foreach candidate $candidates {
            lassign $candidate arrival net distance
            if {[lsearch -exact $tried $net] >= 0} {
                continue
            }
            set error [expr {abs($arrival - $aim) + $design(lead_wire_cost) * $distance}]
            if {$error < $best_error} {
                set best $net
                set best_error $error
            }
        }
        if {$best eq ""} {
            break
        }
        lappend tried $best
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $best
        estimate_parasitics -placement
        set pin [get_pins [$inst getName]/[dict get $plan pin]]
        set pin_lead [expr {[mean_register_arrival $clock_name] - [get_property $pin arrival_max_rise]}]
        if {$pin_lead >= [dict get $plan min] && $pin_lead <= [dict get $plan max]} {
            break
        }
        set aim [expr {$aim - ($lead - $pin_lead)}]
    }
    # A pin that found no net late enough within reach gets clock buffers in
    # front of it, one at a time, until its lead falls inside the range
    # (top-cts-10: u_bundle/g_pair[2].u_ram/u_lo kept 368.1 ps against 80
    # to 140, and read data then missed hold by 201.7 ps at global route).
    if {[info exists design(lead_delay_buffer)]} {
        set delay_master [[ord::get_db] findMaster $design(lead_delay_buffer)]
        set count 0
        while {$pin_lead > [dict get $plan max] && $count < 8 && $delay_master ne "NULL"} {
            set input [$iterm getNet]
            set name clklead_delay_[string map {/ _ \\ {} [ {} ] {}} [$inst getName]]_$count
            set buffer [odb::dbInst_create $block $delay_master $name]
            set output [odb::dbNet_create $block ${name}_clk]
            $output setSigType CLOCK
            $buffer setLocation [expr {$pin_x - [$delay_master getWidth]}] [expr {$pin_y - [$delay_master getHeight] / 2}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $input
            [$buffer findITerm Y] connect $output
            $iterm disconnect
            $iterm connect $output
            estimate_parasitics -placement
            set pin [get_pins [$inst getName]/[dict get $plan pin]]
            set pin_lead [expr {[mean_register_arrival $clock_name] - [get_property $pin arrival_max_rise]}]
            incr count
        }
        if {$count > 0} {
            puts [format "%s: %d clock buffers in front of the pin, lead %.1f ps at SS" [$inst getName] $count $pin_lead]
        }
    }
}
detailed_placement -max_displacement $design(max_displacement)
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
load_constraints 1

# REPAIR
# Scan enable was a constant until now, so its fanout of every scan flop is
# buffered here, where placement parasitics keep that quick.
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $design(max_displacement)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_utilization $design(max_utilization)
# A level may free delay cells that the platform bars for this repair
# (design(hold_delay_cells)), where one of them replaces a chain of buffers.
if {[info exists design(hold_delay_cells)]} {
    set delay_cells [get_lib_cells $design(hold_delay_cells)]
    unset_dont_use $delay_cells
}
repair_timing -hold -hold_margin $design(hold_margin) -max_utilization $design(max_utilization) \
    -max_buffer_percent [expr {[info exists design(hold_buffer_percent)] ? $design(hold_buffer_percent) : 20}]
if {[info exists design(hold_delay_cells)]} {
    set_dont_use $delay_cells
}
detailed_placement -max_displacement $design(max_displacement)
check_placement -verbose -report_file_name [report_file cts_legality.rpt]

# LEAD REPORT
estimate_parasitics -placement
set mean [mean_register_arrival $clock_name]
set fast_mean [mean_register_arrival $clock_name arrival_min_rise]
set lead_report [open [report_file cts.clock_lead.rpt] w]
puts $lead_report [format "mean register arrival at SS: %.1f ps" $mean]
set outside_lead 0
foreach entry $early_pins {
    lassign $entry inst root_net plan
    set pin [get_pins [$inst getName]/[dict get $plan pin]]
    set pin_lead [expr {$mean - [get_property $pin arrival_max_rise]}]
    set fast_lead [expr {$fast_mean - [get_property $pin arrival_min_rise]}]
    puts $lead_report [format "%-50s lead %.1f ps at SS (plan %.1f to %.1f), %.1f ps at FF" [$inst getName] $pin_lead \
        [dict get $plan min] [dict get $plan max] $fast_lead]
    if {$pin_lead < [dict get $plan min] || $pin_lead > [dict get $plan max]} {
        incr outside_lead
    }
}
close $lead_report
puts [read [open [report_file cts.clock_lead.rpt]]]
if {$outside_lead != 0} {
    puts "FLOW-WARNING $outside_lead clock pins outside their planned lead at SS"
}

# JUDGING
report_clock_skew -digits 1 > [report_file cts.skew.rpt]
lassign [report_timing_summary cts] wns tns
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "cts: hold WNS %.1f ps" $hold]
report_checks -path_delay min -group_path_count 20 -digits 1 > [report_file cts.hold.rpt]

save_stage cts
