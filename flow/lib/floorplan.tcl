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

report_design_area
save_stage floorplan
