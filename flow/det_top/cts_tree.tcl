# DESIGNED det_clk TREE
# det_clk enters at the west edge. A trunk of repeaters carries it into the
# middle channel and along it to the centre of the stack. From there arms of
# equal stage count run back west to the west region's entry, on east to the
# east strip's entry and north to the north band's, the first two of equal
# length, so that the entries keep the same delay at every corner: wire
# keeps its delay at FF while buffers speed up. Each region's registers and
# clock gates hang on a subtree of their own under its entry, built by the
# tree builder.
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm $design(lead_clock)] getNet]
set repeater [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

set stack [stack_geometry]
set core [$block getCoreArea]
set channel_y [dict get $stack channel_y]
set centre_x [expr {([dict get $stack west] + [dict get $stack east]) / 2}]
set east_x [expr {([dict get $stack east] + [$core xMax]) / 2}]
set west_x [expr {2 * $centre_x - $east_x}]
if {$west_x < [$core xMin] + round(24.0 * $dbu)} {
    fail [format "the west arm would end at %.1f um, outside the west region" [expr {$west_x / double($dbu)}]]
}

proc trunk_stage {name x y input} {
    global block repeater trunk_nets
    set stage [odb::dbInst_create $block $repeater $name]
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    [$stage findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_clk]
    $output setSigType CLOCK
    [$stage findITerm Y] connect $output
    lappend trunk_nets [$output getName]
    return $output
}

# A chain of stages from one point to another, the first at the start, the
# last at the end, and the rest evenly between.
proc trunk_chain {prefix from_x from_y to_x to_y count input} {
    set net $input
    for {set index 0} {$index < $count} {incr index} {
        set share [expr {$count == 1 ? 1.0 : double($index) / ($count - 1)}]
        set x [expr {round($from_x + $share * ($to_x - $from_x))}]
        set y [expr {round($from_y + $share * ($to_y - $from_y))}]
        set net [trunk_stage ${prefix}$index $x $y $net]
    }
    return $net
}

# The last chain built under a prefix, taken off again.
proc remove_chain {prefix stages} {
    global block trunk_nets
    for {set index 0} {$index < $stages} {incr index} {
        set stage [$block findInst ${prefix}$index]
        set output [[$stage findITerm Y] getNet]
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $output
        set trunk_nets [lrange $trunk_nets 0 end-1]
    }
}

# SINKS
# The north band's registers take a subtree of their own: drawn as branches
# of the west and east subtrees, their leaves were fed from nodes that the
# legalizer put into the top channel, over u_branch0 on M7 alone (top-grt-3).
set north_y [expr {([dict get $stack north] + [$core yMax]) / 2}]
set west_sinks {}
set east_sinks {}
set north_sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    lassign [center [$iterm getInst]] x y
    if {$y > [dict get $stack north]} {
        lappend north_sinks $iterm
    } elseif {$x < $centre_x} {
        lappend west_sinks $iterm
    } else {
        lappend east_sinks $iterm
    }
}
foreach iterm [concat $west_sinks $east_sinks $north_sinks] {
    $iterm disconnect
}

# TRUNK
# The root stands in the port band beside the clock pin. The trunk turns
# into the middle channel in the west strip, east of the SRAM column, and
# has a stage every 60 um at most.
set trunk_nets {}
set span [expr {round(60.0 * $dbu)}]
set pin_box [[$block findBTerm $design(lead_clock)] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_x [expr {[$core xMin] + round(1.0 * $dbu)}]
set turn_x [expr {[$core xMin] + round(26.0 * $dbu)}]
set net [trunk_stage clktrunk_root $root_x $pin_y $clock_net]
set rise [expr {abs($channel_y - $pin_y)}]
set net [trunk_chain clktrunk_turn $turn_x $pin_y $turn_x $channel_y \
    [expr {max(1, int(ceil(double($rise) / $span)))}] $net]
set net [trunk_chain clktrunk_centre [expr {$turn_x + $span}] $channel_y $centre_x $channel_y \
    [expr {max(1, int(ceil(double($centre_x - $turn_x) / $span)))}] $net]

# ARMS
set arm_stages [expr {max(1, int(ceil(double($east_x - $centre_x) / $span)))}]
set west_entry [trunk_chain clkarm_west [expr {$centre_x - ($centre_x - $west_x) / $arm_stages}] $channel_y \
    $west_x $channel_y $arm_stages $net]
set east_entry [trunk_chain clkarm_east [expr {$centre_x + ($east_x - $centre_x) / $arm_stages}] $channel_y \
    $east_x $channel_y $arm_stages $net]

# The north arm climbs from the centre through the top channel into the band
# on M7, over u_branch1 and u_branch0. The band's subtree is shallower than
# the others, and with as many arm stages its registers came 64 ps early at
# SS and 36 ps at FF (top-cts-probe-7); two stages more took 27 and 15 ps
# of that (top-cts-probe-8), so its arm takes five more. The difference lies
# in buffers, which scale with the corner as these do.
source flow/det_top/channels.tcl
set top_channel [lindex [channel_boxes] end]
set top_channel_y [expr {([lindex $top_channel 1] + [lindex $top_channel 3]) / 2}]
set north_entry [trunk_chain clkarm_north $centre_x $top_channel_y $centre_x $north_y [expr {$arm_stages + 5}] $net]
foreach iterm $west_sinks {
    $iterm connect $west_entry
}
foreach iterm $east_sinks {
    $iterm connect $east_entry
}
foreach iterm $north_sinks {
    $iterm connect $north_entry
}
puts [format "designed tree: %d trunk and arm stages, centre at %.1f um, arms of %d stages to %.1f and %.1f um and to the north band, %d west, %d east and %d north sinks" \
    [llength $trunk_nets] [expr {$centre_x / double($dbu)}] $arm_stages [expr {$west_x / double($dbu)}] \
    [expr {$east_x / double($dbu)}] [llength $west_sinks] [llength $east_sinks] [llength $north_sinks]]
detailed_placement -max_displacement $design(max_displacement)

# SUBTREES
# With a list of nets the builder keeps the trunk and builds only below the
# entries and the clock gates, whose outputs are listed too. apb_clk gets a
# tree of its own from its pin.
set apb_net [[$block findBTerm apb_clk] getNet]
set subtree_nets [list [$west_entry getName] [$east_entry getName] [$north_entry getName] [$apb_net getName]]
set queue [list $west_entry $east_entry $north_entry $apb_net]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL" && [lsearch -exact $subtree_nets [$gated getName]] < 0} {
            lappend subtree_nets [$gated getName]
            lappend queue $gated
        }
    }
}
puts "designed tree: [llength $subtree_nets] subtree nets, [expr {[llength $subtree_nets] - 4}] behind clock gates"
clock_tree_synthesis -root_buf $design(cts_root_buffer) -buf_list $design(cts_buffers) \
    -clk_nets [join $subtree_nets " "] {*}$design(cts_options)

# BRANCH CLOCK FEEDS
# A branch's clock pin must lead the top's registers by the branch's own
# insertion delay. Hung on the tree with a wire of up to 150 um, the pins
# loaded the trunk and came 87 to 333 ps ahead of the mean against 317 ps
# (trial on top-place-9). Each branch therefore gets a chain of repeaters of
# its own from the trunk's turn, with as many stages as bring its pin to the
# mean register arrival less the lead. Its stages are buffers like those of
# the registers' tree, so the lead keeps its share at FF.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The ungated register subtrees and then the clock gates are balanced before
# the branches' feeds are measured against the mean register arrival. The
# other order (top-cts-20) failed: the gate balance hangs gates on the
# register subtrees' nets, so each buffer in front of a subtree delayed
# those gates too, and the mean register arrival rose by about 17 ps a pass,
# from 563.3 to 681.6 ps at SS in eight passes, with every subtree still
# early.
if {[info exists design(register_balance)]} {
    balance_register_subtrees det_clk [list $west_entry $east_entry $north_entry]
}
if {[info exists design(gate_balance)]} {
    balance_clock_gates det_clk $clock_net $trunk_nets
}

proc register_mean {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock det_clk -clock_pins] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}

set feed_source [[$block findInst clktrunk_turn0] findITerm Y]
set feed_net [$feed_source getNet]
lassign [center [$block findInst clktrunk_turn0]] feed_x feed_y
set feed_step [expr {round(4.0 * $dbu)}]
set kept_pins {}
set feeds {}
foreach entry $early_pins {
    lassign $entry inst root_net plan
    if {[[$inst getMaster] getName] ne "det_branch"} {
        lappend kept_pins $entry
        continue
    }
    lappend feeds [list $inst $plan]
}
set early_pins $kept_pins

set mean [register_mean]
foreach feed $feeds {
    lassign $feed inst plan
    set pin [$inst findITerm [dict get $plan pin]]
    set box [$pin getBBox]
    set pin_x [expr {[$box xMin] - round(3.0 * $dbu)}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set length [expr {abs($pin_x - $feed_x) + abs($pin_y - $feed_y)}]
    set stages [expr {max(2, int(ceil(double($length) / $span)) + 1)}]
    set name [string map {/ _} [$inst getName]]

    # The chain runs straight to the pin and gets one more stage at a time until
    # the lead falls inside its range.
    for {set round 0} {$round < 12} {incr round} {
        set net [trunk_chain clkfeed_${name}_ $feed_x $feed_y $pin_x $pin_y $stages $feed_net]
        $pin connect $net
        estimate_parasitics -placement
        set arrival [get_property [get_pins [$inst getName]/[dict get $plan pin]] arrival_max_rise]
        set lead [expr {$mean - $arrival}]
        if {$lead <= [dict get $plan max] || $stages >= 16} {
            break
        }
        # Too early: take the chain off and build it one stage longer.
        $pin disconnect
        remove_chain clkfeed_${name}_ $stages
        incr stages
    }
    puts [format "branch clock feed %s: %d stages, lead %.1f ps at SS (plan %.1f to %.1f)" \
        [$inst getName] $stages $lead [dict get $plan min] [dict get $plan max]]
}
detailed_placement -max_displacement $design(max_displacement)

# SRAM CLOCK FEEDS
# Hung straight on a net of the tree, an SRAM's clock pin loaded that net
# with its whole wire, and the west registers below it drifted by 35 to
# 63 ps between the tree stage and global route (top-cts-12, top-grt-7).
# A buffer of its own at the driver of a tapped leaf net then drove up to
# 84 um of wire to the pin, whose delay stays at FF while the registers'
# buffers speed up, so four of the eight leads fell under 40 ps at FF
# (top-cts-25: 13.7 ps at u_bundle/g_pair[2] lo, its tap 84 um away). Each
# SRAM clock pin therefore gets a chain of repeaters of its own from the
# west region's entry down the column's east side, as the branch clock pins
# do, one stage longer at a time until its lead at SS is within 15 ps above
# the aim. Its delay then lies in buffers, and its last wire is short.
set sram_entries {}
set kept_pins {}
foreach entry $early_pins {
    if {[[[lindex $entry 0] getMaster] getName] eq "fakeram_256x64"} {
        lappend sram_entries $entry
    } else {
        lappend kept_pins $entry
    }
}
set early_pins $kept_pins

# The lead at SS and at FF, each against the mean register arrival of its
# corner.
proc sram_leads {inst pin} {
    set path [get_pins [$inst getName]/$pin]
    set slow_lead [expr {[register_mean] - [get_property $path arrival_max_rise]}]
    set fast_lead [expr {[mean_register_arrival det_clk arrival_min_rise] - [get_property $path arrival_min_rise]}]
    return [list $slow_lead $fast_lead]
}

# A pin still late with its shortest chain starts again from the stage
# before the entry.
set west_last [$block findInst clkarm_west[expr {$arm_stages - 1}]]
set west_before [$block findInst clkarm_west[expr {max(0, $arm_stages - 2)}]]
set chain_sources [list [concat $west_entry [center $west_last]] \
    [concat [[$west_last findITerm A] getNet] [center $west_before]]]
set stage_length [expr {round(30.0 * $dbu)}]
foreach entry $sram_entries {
    lassign $entry inst root_net plan
    set iterm [$inst findITerm [dict get $plan pin]]
    set box [$iterm getBBox]
    set pin_x [expr {[$box xMax] + round(2.0 * $dbu)}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set prefix clksram_[string map {/ _ \\ {} [ {} ] {}} [$inst getName]]_
    foreach source $chain_sources {
        lassign $source net x y
        set length [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        set first [expr {max(2, int(ceil(double($length) / $stage_length)) + 1)}]
        set stages $first
        while {1} {
            $iterm connect [trunk_chain $prefix $x $y $pin_x $pin_y $stages $net]
            estimate_parasitics -placement
            lassign [sram_leads $inst [dict get $plan pin]] slow_lead fast_lead
            if {$slow_lead <= [dict get $plan lead] + 15.0 || $stages >= 24} {
                break
            }
            $iterm disconnect
            remove_chain $prefix $stages
            incr stages
        }
        if {$slow_lead >= [dict get $plan min] || $stages > $first || $source eq [lindex $chain_sources end]} {
            break
        }
        $iterm disconnect
        remove_chain $prefix $stages
    }
    puts [format "SRAM clock feed %s: %d stages from %s, lead %.1f ps at SS (plan %.1f to %.1f), %.1f ps at FF" \
        [$inst getName] $stages [$net getName] $slow_lead [dict get $plan min] [dict get $plan max] $fast_lead]
    if {$slow_lead < [dict get $plan min] || $slow_lead > [dict get $plan max]} {
        puts "FLOW-WARNING [$inst getName]: SRAM clock lead $slow_lead ps at SS, $fast_lead ps at FF, outside its plan"
    }
}
detailed_placement -max_displacement $design(max_displacement)
