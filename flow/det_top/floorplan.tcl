set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

proc snap {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

# BLOCKS AND MACROS
set branches [instances_of det_branch]
set srams [instances_of fakeram_256x64]
if {[llength $branches] != 4 || [llength $srams] != 8} {
    fail "det_top holds [llength $branches] det_branch and [llength $srams] fakeram_256x64, the floorplan expects 4 and 8"
}
set branch_master [[lindex $branches 0] getMaster]
set branch_width [expr {[$branch_master getWidth] / double($dbu)}]
set branch_height [expr {[$branch_master getHeight] / double($dbu)}]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# REGION SIZES
# Each region holds the units that the data flow puts there, with the growth
# that repair, the clock tree and routing bring, at the planned utilization.
# The west region also holds the SRAM column and its keep-out.
set regions {
    east  {u_prior_in u_merge u_llr u_east_reset}
    north {u_regs u_prior_xfer u_north_reset}
}
set region_area [dict create west 0.0 east 0.0 north 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[string match SDFH* [$master getName]] || [string match DFFHQN* [$master getName]]} {
        set area [expr {$area * 1.25}]
    }
    set home west
    dict for {region prefixes} $regions {
        foreach prefix $prefixes {
            if {[string match $prefix/* [$inst getName]]} {
                set home $region
            }
        }
    }
    dict set region_area $home [expr {[dict get $region_area $home] + $area}]
}
proc region_width {area height} {
    global design site_width
    return [snap [expr {$area * $design(placement_growth) / $design(utilization) / $height}] $site_width]
}

set channel $design(branch_channel)
set stack_height [expr {4 * $branch_height + 3 * $channel}]
set north_height [snap [expr {max($design(north_height), [dict get $region_area north] * $design(placement_growth) / $design(utilization) / $branch_width)}] $row_height]
set core_height [expr {$stack_height + $north_height}]

# The west region is the SRAM column behind the port band, and a strip east
# of it for the units that serve the macros, the list stage and the element
# bus. Stacked macros keep a gap, so that the M4 pins at one macro's edge
# keep their spacing from the next macro.
set sram_gap [snap $design(sram_gap) $row_height]
set strip_offset [snap [expr {$design(port_band) + $sram_width + $design(macro_halo)}] $site_width]
set strip_width [region_width [dict get $region_area west] $core_height]
set west_width [snap [expr {max($design(west_width), $strip_offset + $strip_width)}] $site_width]
set east_width [snap [expr {max($design(east_width), [region_width [dict get $region_area east] $core_height])}] $site_width]
set core_width [expr {$west_width + $branch_width + $east_width}]
dict for {region area} $region_area {
    puts [format "det_top %s region: %.0f um2 of cells" $region $area]
}
puts [format "det_top core: %.3f x %.3f um (west %.2f, east %.2f, north band %.2f)" \
    $core_width $core_height $west_width $east_width $north_height]

set margin $design(core_margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "det_top die: %.2f x %.2f um, %.0f um2" $die_width $die_height [expr {$die_width * $die_height}]]
if {$die_width * $die_height > $design(die_area_max)} {
    puts [format "FLOW-WARNING det_top's die of %.0f um2 is over the %.0f um2 of the plan" \
        [expr {$die_width * $die_height}] $design(die_area_max)]
}
initialize_floorplan -site $kit(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
make_kit_tracks

# BRANCH STACK
# One column, u_branch0 at the north, each taking the element bus on its
# west edge and returning results from its east edge. The channels between
# them keep their rows for repeaters and clock buffers (floorplan_end).
set stack_x [expr {$margin + $west_width}]
set y [expr {$margin + $stack_height - $branch_height}]
foreach inst $branches {
    place_macro -macro_name [$inst getName] -location [list $stack_x $y] -orientation R0
    set y [expr {$y - $branch_height - $channel}]
}

# SRAM COLUMN
# Eight macros in one column behind the port band, pins facing east towards
# the list stage. The prior buffer pair stands at the north end, nearest to
# the prior transport. The column is centred on the stack.
set ordered {}
foreach inst $srams {
    if {[string match u_prior_buf/* [$inst getName]]} {
        lappend ordered $inst
    }
}
foreach inst $srams {
    if {![string match u_prior_buf/* [$inst getName]]} {
        lappend ordered $inst
    }
}
set sram_x [expr {$margin + $design(port_band)}]
set column_height [expr {8 * $sram_height + 7 * $sram_gap}]
set column_top [expr {$margin + [snap [expr {($stack_height + $column_height) / 2}] $row_height]}]
set y [expr {$column_top - $sram_height}]
foreach inst $ordered {
    place_macro -macro_name [$inst getName] -location [list $sram_x $y] -orientation MY
    set y [expr {$y - $sram_height - $sram_gap}]
}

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

set edge_low 2.0
set top_high [expr {$die_height - 2.0}]
set right_high [expr {$die_width - 2.0}]
set middle [expr {$margin + $stack_height / 2}]
set_io_pin_constraint -region left:$edge_low-$top_high \
    -pin_names [ports_matching {smp_* bw_*}]
# det_clk and det_rst_n enter level with the middle channel, which the clock
# trunk and the reset's crossing follow.
set_io_pin_constraint -region left:[expr {$middle - 8.0}]-[expr {$middle + 8.0}] -pin_names {det_clk det_rst_n}
# Priors enter at the north end of the east edge, next to the band that
# takes them west, and LLRs leave at mid-height, where the merge gathers the
# four branches' results.
set east_span $design(east_pin_span)
set_io_pin_constraint -region right:[expr {$top_high - $east_span}]-$top_high \
    -pin_names [ports_matching {prior_*}]
set_io_pin_constraint -region right:[expr {$middle - $east_span / 2}]-[expr {$middle + $east_span / 2}] \
    -pin_names [ports_matching {llr_*}]
set_io_pin_constraint -region top:$edge_low-$right_high \
    -pin_names [ports_matching {apb_* scan_* test_mode}]
place_pins -hor_layers $design(pin_layer) -ver_layers M5
