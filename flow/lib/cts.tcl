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
}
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
repair_timing -hold -hold_margin $design(hold_margin) -max_utilization $design(max_utilization) \
    -max_buffer_percent [expr {[info exists design(hold_buffer_percent)] ? $design(hold_buffer_percent) : 20}]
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
