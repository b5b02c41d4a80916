source flow/det_top/channels.tcl

# Global placement keeps logic out of the channels. Their rows and taps stay.
puts "channels closed for global placement: [llength [close_channels]]"

# REGION RESET STAGES
# Each region's reset stage (det_reset_stage: three flops and the test-mode
# bypass) stands at the centre of the region that its output resets, so that
# the register-to-register crossing from the synchronizer takes the distance
# and the stage's output fans out within its region. Left to the placer, the
# three stages clustered beside the synchronizer in the west region, and the
# east stage's output reached the port gates of llr_valid and prior_ready
# through about 280 um of wire (-96.2 ps at placement, -62.3 ps after the
# clock tree: top-place-12, top-cts-21). The cells are held (FIRM) for global
# placement and released for legalization (gplace_end.tcl).
proc region_reset_anchors {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set stack_x_low 1e12
    set stack_x_high 0
    set stack_y_low 1e12
    set stack_y_high 0
    set sram_x_high 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        if {$master eq "det_branch"} {
            set stack_x_low [expr {min($stack_x_low, [$box xMin])}]
            set stack_x_high [expr {max($stack_x_high, [$box xMax])}]
            set stack_y_low [expr {min($stack_y_low, [$box yMin])}]
            set stack_y_high [expr {max($stack_y_high, [$box yMax])}]
        } elseif {$master eq "fakeram_256x64"} {
            set sram_x_high [expr {max($sram_x_high, [$box xMax])}]
        }
    }
    set stack_y_mid [expr {($stack_y_low + $stack_y_high) / 2}]
    return [dict create \
        u_west_reset [list [expr {($sram_x_high + $stack_x_low) / 2}] $stack_y_mid] \
        u_north_reset [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {($stack_y_high + [$core yMax]) / 2}]] \
        u_east_reset [list [expr {($stack_x_high + [$core xMax]) / 2}] $stack_y_mid]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# The cells stand side by side in the row at the anchor, on its sites and in
# its orientation, so that the grid checks ahead of global placement find
# them on the rails.
proc anchor_row {y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    fail "region reset stages: no row at y $y"
}
dict for {unit anchor} [region_reset_anchors] {
    lassign $anchor x y
    set row [anchor_row $y]
    set site_width [[$row getSite] getWidth]
    set row_x [lindex [$row getOrigin] 0]
    set row_y [lindex [$row getOrigin] 1]
    set next_x [expr {$row_x + int(($x - $row_x) / $site_width) * $site_width}]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $unit/* [$inst getName]]} {
            $inst setOrient [$row getOrient]
            $inst setLocation $next_x $row_y
            $inst setPlacementStatus FIRM
            set width [[$inst getMaster] getWidth]
            set next_x [expr {$next_x + int(ceil(double($width) / $site_width)) * $site_width}]
            incr count
        }
    }
    if {$count == 0} {
        fail "region reset stages: no cell of $unit"
    }
    puts [format "region reset stages: %d cells of %s held at (%.2f, %.2f) um" $count $unit \
        [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}]]
}
