source flow/lib/common.tcl

load_libraries
load_lefs
read_verilog $build_dir/synth/$design(name).synth.v
link_design $design(name)
set_flow_dont_use

# Synthesis buffers go, so that repair_design buffers for the placed wires.
remove_buffers

set block [ord::get_db_block]
set db [ord::get_db]

# Standard-cell area of the netlist, and its growth when every DFFHQN
# becomes the SDFH of the same drive.
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / 1e6}]
        set scan_growth [expr {$scan_growth + $scan_area - $area}]
    }
}
puts [format "netlist: %.1f um2 of cells, %.1f um2 more after the scan swap" $cell_area $scan_growth]

proc make_kit_tracks {} {
    global kit
    source $kit(platform)/openRoad/make_tracks.tcl
}

source flow/$level/floorplan.tcl

# KEEP-OUT
# A hard blockage over each macro's halo keeps global placement out of it,
# as the cut rows keep the legalizer out.
set core [$block getCoreArea]
set halo_dbu [expr {round($design(macro_halo) * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$core xMin], [$box xMin] - $halo_dbu)}] [expr {max([$core yMin], [$box yMin] - $halo_dbu)}] \
        [expr {min([$core xMax], [$box xMax] + $halo_dbu)}] [expr {min([$core yMax], [$box yMax] + $halo_dbu)}]
}

# TAPS
# Macros sit flush with the core edge wherever the rows beside them would be
# shorter than the minimum width, so no row is left without taps.
tapcell -distance $design(tap_distance) \
    -tapcell_master $kit(tap_cell) -endcap_master $kit(tap_cell) \
    -halo_width_x $design(macro_halo) -halo_width_y $design(macro_halo) \
    -row_min_width $design(row_min_width)

# Rows under a hard blockage, such as det_top's branch channels, carry no
# cells, and the legality check refuses taps there.
set removed 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $kit(tap_cell)} {
            continue
        }
        set x [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
        set y [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
puts "taps removed under blockages: $removed"

# Rows that pass under a blockage keep their taps only outside it, and tapcell
# spaces them from the row's start, not from the blockage's edge. A short
# stretch of row between two blockages, such as a channel's mouth beside the
# list bay, was left more than 70 um from a tap (top-route-2, at x 102.5 um).
# Every free stretch of a row gets a tap at each end that lies farther than
# the tap distance from the nearest tap in it.
set dbu [$block getDbUnitsPerMicron]
set distance [expr {round($design(tap_distance) * $dbu)}]
set tap_master [$db findMaster $kit(tap_cell)]
set tap_width [$tap_master getWidth]
set blocked {}
foreach blockage [$block getBlockages] {
    lappend blocked [$blockage getBBox]
}
set taps_by_row [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $kit(tap_cell)} {
        lassign [$inst getLocation] x y
        dict lappend taps_by_row $y $x
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set origin [$box xMin]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach cut $blocked {
        if {[$cut yMin] >= [$box yMax] || [$cut yMax] <= [$box yMin]} {
            continue
        }
        set next {}
        foreach stretch $free {
            lassign $stretch low high
            if {[$cut xMax] <= $low || [$cut xMin] >= $high} {
                lappend next $stretch
                continue
            }
            if {[$cut xMin] > $low} {
                lappend next [list $low [$cut xMin]]
            }
            if {[$cut xMax] < $high} {
                lappend next [list [$cut xMax] $high]
            }
        }
        set free $next
    }
    set row_taps [lsort -integer [expr {[dict exists $taps_by_row [$box yMin]] ? [dict get $taps_by_row [$box yMin]] : {}}]]
    foreach stretch $free {
        lassign $stretch low high
        # The first and last whole sites of the stretch.
        set first [expr {$origin + (($low - $origin + $site_width - 1) / $site_width) * $site_width}]
        set last [expr {$origin + (($high - $tap_width - $origin) / $site_width) * $site_width}]
        if {$last < $first} {
            continue
        }
        set inside {}
        foreach x $row_taps {
            if {$x >= $low && $x + $tap_width <= $high} {
                lappend inside $x
            }
        }
        set wanted {}
        if {[llength $inside] == 0 || [lindex $inside 0] - $first > $distance} {
            lappend wanted $first
        }
        if {[llength $inside] == 0 || $last - [lindex $inside end] > $distance} {
            if {[llength $wanted] == 0 || $last - $first >= $tap_width} {
                lappend wanted $last
            }
        }
        foreach x [lsort -unique -integer $wanted] {
            set tap [odb::dbInst_create $block $tap_master TAP_STRETCH_$added]
            $tap setOrient [$row getOrient]
            $tap setLocation $x [$box yMin]
            $tap setPlacementStatus LOCKED
            lappend row_taps $x
            incr added
        }
    }
}
puts "taps added at the ends of free row stretches: $added"

report_design_area
save_stage floorplan
