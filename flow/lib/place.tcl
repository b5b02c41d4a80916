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
