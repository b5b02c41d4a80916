# ECO STAGE
# The last violations are fixed on the routed database, and the finish
# stage takes the result. design(eco_mode) chooses how:
#   swap    threshold-voltage swap by slack (vt_swap.tcl): no cell moves and
#           no wire changes, so the routed wiring stays as it is (the fixes
#           below aside);
#   repair  hold and slew repair with legalization and a detailed route of
#           the changed nets (eco_repair.tcl).
source flow/lib/common.tcl
source flow/lib/eco_route.tcl

# FIXES
# A level whose routed database needs edits of its own (flow/<level>/
# eco_edits.tcl) gets them first, in a session of its own (eco_fix.tcl):
# the edits, legalization, an incremental route and eco_fix.odb, which the
# rest of the stage then takes in place of route.odb.
set eco_base route
file delete -force $build_dir/eco_fix.odb
if {[file exists flow/$level/eco_edits.tcl]} {
    if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/lib/eco_fix.tcl \
        >@ stdout 2>@ stderr} message] || ![file exists $build_dir/eco_fix.odb]} {
        fail "the ECO fixes of $level: $message"
    }
    set eco_base eco_fix
}
load_stage $eco_base {slow fast}
set block [ord::get_db_block]
set eco_mode swap
if {[info exists design(eco_mode)]} {
    set eco_mode $design(eco_mode)
}

if {$eco_mode eq "repair"} {
    source flow/lib/eco_repair.tcl
} elseif {$eco_mode eq "swap"} {
    # Judged in the functional SDC with the ports driven and loaded as
    # sign-off drives and loads them. Scan enable stays at 0; the scan
    # inputs still have their hold checks in that mode.
    set ::clock_tree_built 1
    read_checked_sdc $::env(SDC)
    if {[info exists design(port_driver)]} {
        set_driving_cell -lib_cell $design(port_driver) [all_inputs]
    }
    if {[info exists design(port_load)]} {
        set_load $design(port_load) [all_outputs]
    }
    set spef [report_file eco.route.spef]
    extract_routed $build_dir/$eco_base.odb $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco: before the swap setup WNS %.1f ps on %d endpoints, hold WNS %.1f ps on %d endpoints" \
        $setup_before [sta::endpoint_violation_count max] $hold_before [sta::endpoint_violation_count min]]

    # CLOCK SLEW AT TT
    # Sign-off holds register clock pins to 60 ps at TT, and the swap aims
    # at 57 ps.
    set clock_drivers_file [report_file eco.clock_slew.txt]
    file delete -force $clock_drivers_file
    if {[catch {exec env ECO_BASE=$eco_base ECO_SPEF=$spef ECO_CLOCK_SLEW=57 \
        ECO_CLOCK_DRIVERS=$clock_drivers_file \
        openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/lib/eco_clock_slew.tcl \
        >@ stdout 2>@ stderr} message] || ![file exists $clock_drivers_file]} {
        fail "clock slew at TT of $eco_base: $message"
    }
    set handle [open $clock_drivers_file r]
    set clock_drivers [split [string trim [read $handle]] \n]
    close $handle

    source flow/lib/vt_swap.tcl
    set result [vt_swap $clock_drivers]
    set swaps [open [report_file eco.swaps.txt] w]
    puts $swaps "# Vt swaps of the ECO stage: reason, instance, old master, new master"
    foreach line [dict get $result log] {
        puts $swaps $line
    }
    close $swaps
    puts [format "eco: %d cells faster, %d slower; SL %d of %d cells (%.1f%%)" \
        [dict get $result faster] [dict get $result slower] [dict get $result slvt] \
        [dict get $result cells] [expr {100.0 * [dict get $result slvt] / [dict get $result cells]}]]

    source flow/lib/supply_pads.tcl
    trim_supply_pads
    save_stage eco
    if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/lib/eco_judge.tcl \
        >@ stdout 2>@ stderr} message]} {
        fail "timing of the ECO database: $message"
    }
} else {
    fail "design(eco_mode) is $eco_mode, not swap or repair"
}
