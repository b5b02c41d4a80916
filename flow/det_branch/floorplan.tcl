set dbu [$block getDbUnitsPerMicron]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend macros $inst
    }
}
if {[llength $macros] != 4} {
    fail "det_branch holds [llength $macros] fakeram_256x64, the floorplan expects 4"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# Rebank pairs: the two halves of one det_ram_256x128 share address and
# enables, so they face each other across one pin channel.
set pairs [dict create]
foreach inst $macros {
    if {![regexp {^(.*)/(u_lo|u_hi)/u_macro$} [$inst getName] -> pair half]} {
        fail "macro [$inst getName] is not a half of a rebank pair"
    }
    dict set pairs $pair $half [$inst getName]
}

# CORE SIZE
# The height stacks four branches in det_top. The free area around the
# macros holds the scanned netlist, with the growth that repair, the clock
# tree and routing bring, at the planned utilization.
set site_width 0.054
set channel $design(pin_channel)
set core_height $design(core_height)
set macro_area [expr {4 * $macro_width * $macro_height}]
set placed_area [expr {($cell_area + $scan_growth) * $design(placement_growth)}]
set core_width [expr {ceil(($placed_area / $design(utilization) + $macro_area) / $core_height / $site_width / 2) * 2 * $site_width}]
puts [format "det_branch core: %.3f x %.3f um" $core_width $core_height]
if {$core_width > $design(width_plan)} {
    puts [format "FLOW-WARNING det_branch needs %.1f um of width at %.0f%%, the plan has %s" \
        $core_width [expr {100 * $design(utilization)}] $design(width_plan)]
}

# A margin of two rows keeps the edge rails, and the vias that feed them,
# inside the die.
set margin $design(core_margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
make_kit_tracks

# MACRO ROW
# One row of two facing pairs, flush with the north edge and centred, so
# that the rows below run the whole width. The low half is mirrored to put
# its pins, on the left edge in R0, onto the channel.
set pair_width [expr {2 * $macro_width + $channel}]
# place_macro puts the pins on M4 tracks. Where that lifts the row past the
# core edge, it goes one track lower.
set core_top [expr {$margin + $core_height}]
set x [expr {$margin + round(($core_width - 2 * $pair_width) / 2 / $site_width) * $site_width}]
set y [expr {$core_top - $macro_height}]
foreach pair [lsort -dictionary [dict keys $pairs]] {
    foreach {half orientation offset} [list u_lo MY [expr {$macro_width + $channel}] u_hi R0 $macro_width] {
        set name [dict get $pairs $pair $half]
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        set top [expr {[[[$block findInst $name] getBBox] yMax] / double($dbu)}]
        if {$top > $core_top + 1e-6} {
            place_macro -macro_name $name -location [list $x [expr {$y - 0.048}]] -orientation $orientation
        }
        set x [expr {$x + $offset}]
    }
}
set macro_bottom $y

# PINS
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

# The element bus enters below the macro row, the store writes and the
# control pins beside it. The clock pin sits between them, where det_top's
# tree arrives from the west.
set bus_top [expr {$macro_bottom - 2.0}]
set clock_low [expr {$macro_bottom - 1.0}]
set clock_high [expr {$macro_bottom + 1.0}]
set control_low [expr {$macro_bottom + 2.0}]
set_io_pin_constraint -region left:1.0-$bus_top \
    -pin_names [ports_matching {elem_* cand_*}]
set_io_pin_constraint -region left:$clock_low-$clock_high -pin_names det_clk
set_io_pin_constraint -region left:$control_low-[expr {$die_height - 1.0}] \
    -pin_names [ports_matching {store_* cfg_* rst_n scan_en test_mode scan_in*}]
set_io_pin_constraint -region right:1.0-[expr {$die_height - 1.0}] \
    -pin_names [ports_matching {res_* scan_out*}]
place_pins -hor_layers $design(pin_layer) -ver_layers M5
