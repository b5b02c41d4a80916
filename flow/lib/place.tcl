source flow/lib/common.tcl
load_stage stitch
load_constraints
set_routing_layers -signal $design(min_layer)-$design(max_layer)

set block [ord::get_db_block]

# TIE CELLS
# Synthesis gives each module one tie cell for all its constants, and
# repair_design leaves constant nets alone, so every load gets a tie cell of
# its own beside it.
foreach tie [list $kit(tie_hi) $kit(tie_lo)] {
    repair_tie_fanout [lindex $tie 0]/[lindex $tie 1]
}

# PORT BUFFERS
# Every port that reaches logic other than a register gets a buffer of its
# own. Inputs that meet only registers keep them at the pin: a buffer on each
# of the 256 element bus bits crowded the branch's west edge, and global
# route overflowed there. buffer_ports would also pass over inputs under
# case analysis, such as scan_en.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net isSpecial] ||
        [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
        continue
    }
    set loads [$net getITerms]
    set logic 0
    foreach iterm $loads {
        if {![[[$iterm getInst] getMaster] isSequential]} {
            set logic 1
        }
    }
    if {!$logic} {
        continue
    }
    set pins {}
    foreach iterm $loads {
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
    insert_buffer -buffer_cell $design(port_buffer) -net [$net getName] -load_pins $pins \
        -buffer_name [string map {[ _ ] _} [$bterm getName]]_port_buffer
    incr buffered
}
buffer_ports -outputs -buffer_cell $design(port_buffer)
puts "port buffers: $buffered inputs"

# STACK CROSSINGS
# A net named in design(crossing_nets) crosses the branch stack through the
# middle channel. Its root drives a buffer for its own side and a chain of
# repeaters along the channel, one at each mouth and one every
# design(crossing_span) between, and the last drives every load east of the
# stack's centre. The root and the channel nets are kept from the resizer.
# A port's net is taken behind its port buffer.
if {[info exists design(crossing_nets)]} {
    set dbu [$block getDbUnitsPerMicron]
    set stack {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "det_branch"} {
            lappend stack [$inst getBBox]
        }
    }
    set stack [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $stack]
    set stack_west [[lindex $stack 0] xMin]
    set stack_east [[lindex $stack 0] xMax]
    set middle_x [expr {($stack_west + $stack_east) / 2}]
    set lower [lindex $stack [expr {[llength $stack] / 2 - 1}]]
    set upper [lindex $stack [expr {[llength $stack] / 2}]]
    set channel_y [expr {([$lower yMax] + [$upper yMin]) / 2}]
    set mouth [expr {round(($design(macro_halo) + 1.5) * $dbu)}]
    set repeater [[ord::get_db] findMaster $design(crossing_buffer)]
    set chain_west [expr {$stack_west - $mouth}]
    set chain_east [expr {$stack_east + $mouth}]
    set hops [expr {max(1, int(ceil(double($chain_east - $chain_west) / ($design(crossing_span) * $dbu))))}]

    foreach net_name $design(crossing_nets) {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            fail "crossing net $net_name not found"
        }
        if {[$block findBTerm $net_name] ne "NULL"} {
            set port_loads [$net getITerms]
            if {[llength $port_loads] != 1 || ![string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
                fail "crossing port $net_name does not meet one port buffer"
            }
            set net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            fail "crossing net $net_name has no driver"
        }
        lassign [[$driver getInst] getLocation] root_x root_y

        # Global placement has buffered the net already: its tree comes out.
        set queue [list $net]
        set removed 0
        while {[llength $queue] > 0} {
            set tree_net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$tree_net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                    continue
                }
                set output [[$inst findITerm Y] getNet]
                $iterm disconnect
                odb::dbInst_destroy $inst
                incr removed
                if {$output eq "NULL"} {
                    continue
                }
                foreach load [$output getITerms] {
                    $load disconnect
                    $load connect $net
                }
                odb::dbNet_destroy $output
                lappend queue $net
            }
        }
        set east_loads {}
        set west_loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] x y
            if {$x > $middle_x} {
                lappend east_loads $iterm
            } else {
                lappend west_loads $iterm
            }
        }

        set pieces [list local [list $root_x $root_y $west_loads]]
        for {set hop 0} {$hop <= $hops} {incr hop} {
            set x [expr {$chain_west + $hop * ($chain_east - $chain_west) / $hops}]
            lappend pieces channel$hop [list $x $channel_y [expr {$hop == $hops ? $east_loads : {}}]]
        }
        set input $net
        set kept [list $net]
        foreach {side piece} $pieces {
            lassign $piece x y loads
            set buffer [odb::dbInst_create $block $repeater ${net_name}_${side}_repeater]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${net_name}_$side]
            [$buffer findITerm Y] connect $output
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $output
            }
            if {$side eq "local"} {
                [$buffer findITerm A] connect $net
                continue
            }
            [$buffer findITerm A] connect $input
            set input $output
            if {$side ne "channel$hops"} {
                lappend kept $output
            }
        }
        foreach kept_net $kept {
            $kept_net setDoNotTouch 1
        }
        puts [format "crossing %s: %d buffers removed, %d loads west and %d east of the stack centre, %d repeaters along the channel" \
            $net_name $removed [llength $west_loads] [llength $east_loads] [expr {$hops + 1}]]
    }
}

# REPAIR AND DETAILED PLACEMENT
# Timing repair works on legal positions, and its new cells are legalized
# once more. Cells stay LVT here.
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $design(max_displacement)
if {$design(repair_timing)} {
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100 -max_utilization $design(max_utilization)
    detailed_placement -max_displacement $design(max_displacement)
}
optimize_mirroring
check_placement -verbose -report_file_name [report_file place_legality.rpt]

# JUDGING
# Setup at the slow corner with the SDC, 5% OCV, 10% on the SRAMs and
# 28 ps of uncertainty. Clocks are still ideal.
estimate_parasitics -placement
lassign [report_timing_summary place] wns tns
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 1 > [report_file place.endpoints.rpt]
report_checks -path_delay min -group_path_count 20 -digits 1 > [report_file place.hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file place.drv.rpt]

# CELL COUNTS AND UTILIZATION
set counts [dict create cells 0 flops 0 clock_gates 0 slvt 0 macros 0 taps 0 buffers 0]
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    if {[string match SDFH* $name] || [string match DFF* $name]} {
        dict incr counts flops
    }
    if {[string match ICG* $name]} {
        dict incr counts clock_gates
    }
    if {[regexp {^(BUF|HB)} $name]} {
        dict incr counts buffers
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr counts slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]

set summary [open [report_file place.summary.rpt] w]
puts $summary [format "level             %s" $design(name)]
puts $summary [format "core              %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "cells             %d (flops %d, clock gates %d, buffers %d, SLVT %d)" \
    [dict get $counts cells] [dict get $counts flops] [dict get $counts clock_gates] \
    [dict get $counts buffers] [dict get $counts slvt]]
puts $summary [format "taps              %d" [dict get $counts taps]]
puts $summary [format "macros            %d" [dict get $counts macros]]
puts $summary [format "cell area         %.1f um2" $cell_area]
puts $summary [format "utilization       %.1f%%" [expr {100 * $utilization}]]
puts $summary [format "WNS               %.1f ps" $wns]
puts $summary [format "TNS               %.1f ps" $tns]
puts $summary [format "failing endpoints %d" [sta::endpoint_violation_count max]]
close $summary
puts [read [open [report_file place.summary.rpt]]]

# PICTURE
# The picture is drawn off screen, in batch runs too.
set ::env(QT_QPA_PLATFORM) offscreen
gui::show "source flow/lib/image.tcl" false
if {![file exists $build_dir/reports/${level}_place.png]} {
    fail "no layout picture"
}

save_stage place
