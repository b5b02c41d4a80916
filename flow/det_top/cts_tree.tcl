# DESIGNED det_clk TREE
# det_clk enters at the west edge. A trunk of repeaters carries it into the
# middle channel and along it to the centre of the stack. From there two arms
# of equal length and equal stage count run back west to the west region's
# entry and on east to the east strip's entry, so that both entries keep the
# same delay at every corner: wire keeps its delay at FF while buffers speed
# up. Each region's registers and clock gates hang on a subtree of their own
# under its entry, built by the tree builder. The north band's registers
# join the region on their side of the centre.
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

# SINKS
set west_sinks {}
set east_sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    lassign [center [$iterm getInst]] x y
    if {$x < $centre_x} {
        lappend west_sinks $iterm
    } else {
        lappend east_sinks $iterm
    }
}
foreach iterm [concat $west_sinks $east_sinks] {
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
foreach iterm $west_sinks {
    $iterm connect $west_entry
}
foreach iterm $east_sinks {
    $iterm connect $east_entry
}
puts [format "designed tree: %d trunk and arm stages, centre at %.1f um, arms of %d stages to %.1f and %.1f um, %d west and %d east sinks" \
    [llength $trunk_nets] [expr {$centre_x / double($dbu)}] $arm_stages [expr {$west_x / double($dbu)}] \
    [expr {$east_x / double($dbu)}] [llength $west_sinks] [llength $east_sinks]]
detailed_placement -max_displacement $design(max_displacement)

# SUBTREES
# With a list of nets the builder keeps the trunk and builds only below the
# entries and the clock gates, whose outputs are listed too. apb_clk gets a
# tree of its own from its pin.
set apb_net [[$block findBTerm apb_clk] getNet]
set subtree_nets [list [$west_entry getName] [$east_entry getName] [$apb_net getName]]
set queue [list $west_entry $east_entry $apb_net]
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
puts "designed tree: [llength $subtree_nets] subtree nets, [expr {[llength $subtree_nets] - 3}] behind clock gates"
clock_tree_synthesis -root_buf $design(cts_root_buffer) -buf_list $design(cts_buffers) \
    -clk_nets [join $subtree_nets " "] {*}$design(cts_options)
