# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 have no resistance in the platform's tables.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CORE GRID
# Rails and M5/M6 straps feed the top's own rows. M7 straps run over the
# whole die, across the branches, and carry the M8/M9 mesh down. The supply
# enters on M9, where the bumps land.
#
# The IR analysis draws a macro's current at the middle of each of its
# supply pins, so the M7 pair is centred on the branch column and the M5
# pair on the SRAM column. A branch centred between two M7 straps of its
# rail reads about 7 mV more drop.
proc centred_offset {master pair_pitch pitch} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set box [$inst getBBox]
            set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set offset [expr {fmod($centre - $pair_pitch / 2 - $core_x, $pitch)}]
            if {$offset < 0} {
                set offset [expr {$offset + $pitch}]
            }
            return [format %.3f $offset]
        }
    }
    fail "no $master instance to centre the grid on"
}

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
    -offset [centred_offset fakeram_256x64 0.192 5.4]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 \
    -offset [centred_offset det_branch 0.64 10.8]

# M8 carries the supply sideways from the bump columns to the branch and
# SRAM columns, and nothing else uses it, so each rail has a strap every
# 5.4 um. Straps this wide need 1 um between them (M8.S.8).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0

# Each rail's M9 straps run through its own bump columns, 50 um apart, with
# the other rail's straps halfway between. The offset counts from the core.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 23.4 -pitch 50.0 -offset [expr {15.0 - 0.8 - $design(core_margin)}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 and V8 arrays at pdngen's own pitch break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BRANCH GRIDS
# Each branch brings its supply out on M6 straps. The top's M7 straps drop
# onto them wherever they cross.
define_pdn_grid -name branch -voltage_domains CORE -macro -cells det_branch
add_pdn_connect -grid branch -layers {M6 M7} -cut_pitch 0.078

# SRAM GRIDS
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 \
    -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

# BUMP LANDINGS
# Flip-chip bumps sit on each rail's M9 straps every 50 um, so that the two
# rails alternate every 25 um along a row. Each bump lands on a square pad
# of M9, design(bump_landing) wide, centred on its strap, so that the current spreads over a pad's
# area as it does in the package. M9 may be at most 2 um wide (M9.W.5), so
# the pad is slotted: three bars each way, bump_bar wide, whose outer edges
# make the pad's outline, with four square slots between them that keep the
# 1 um spacing of wide M9 (M9.S.8).
proc grid_finish {} {
    global design
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set height [expr {[[$block getDieArea] dy] / double($dbu)}]
    set layer [[ord::get_db_tech] findLayer M9]
    set half [expr {$design(bump_landing) / 2}]
    set bar_half [expr {$design(bump_bar) / 2}]
    set step [expr {$half - $bar_half}]
    set bars [list [expr {-$step}] 0.0 $step]
    set slot [expr {$step - 2 * $bar_half}]
    if {2 * $bar_half > 2.0 || $slot < 1.0} {
        fail [format "bump landing bars of %.2f um leave slots of %.2f um; M9 wants bars of at most 2 um and slots of at least 1 um" \
            $design(bump_bar) $slot]
    }
    set bumps [open [report_file bumps.txt] w]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set columns {}
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getDY] > [$box getDX]} {
                    lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
                }
            }
        }
        if {[llength $columns] == 0} {
            fail "no M9 straps on $net_name for the bumps"
        }
        set landing [odb::dbSWire_create $net ROUTED]
        foreach x [lsort -real $columns] {
            for {set y 25.0} {$y + $half <= $height} {set y [expr {$y + $design(bump_pitch)}]} {
                foreach offset $bars {
                    # A vertical and a horizontal bar at each offset.
                    set cx [expr {$x + $offset}]
                    set cy [expr {$y + $offset}]
                    odb::dbSBox_create $landing $layer [expr {round(($cx - $bar_half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
                        [expr {round(($cx + $bar_half) * $dbu)}] [expr {round(($y + $half) * $dbu)}] STRIPE
                    odb::dbSBox_create $landing $layer [expr {round(($x - $half) * $dbu)}] [expr {round(($cy - $bar_half) * $dbu)}] \
                        [expr {round(($x + $half) * $dbu)}] [expr {round(($cy + $bar_half) * $dbu)}] STRIPE
                }
                puts $bumps [format "%s %.2f %.2f" $net_name $x $y]
            }
        }
    }
    close $bumps
}
