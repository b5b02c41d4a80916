# ECO STAGE
# The last violations are fixed on the routed database, and the finish
# stage takes the result. design(eco_mode) chooses how:
#   swap    threshold-voltage swap by slack (vt_swap.tcl): no cell moves and
#           no wire changes, so the routed wiring stays as it is;
#   repair  hold and slew repair with legalization and a detailed route of
#           the changed nets (eco_repair.tcl).
source flow/lib/common.tcl
load_stage route {slow fast}
set block [ord::get_db_block]
set eco_mode swap
if {[info exists design(eco_mode)]} {
    set eco_mode $design(eco_mode)
}

# Extraction rewrites the wires that it reads, so a routed database is
# extracted in a session of its own.
proc extract_routed {db spef} {
    global kit
    set extract_script [report_file eco_extract.tcl]
    set script [open $extract_script w]
    puts $script "read_db $db"
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script "extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules"
    puts $script "write_spef $spef"
    close $script
    file delete -force $spef
    if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $extract_script \
        >@ stdout 2>@ stderr} message] || ![file exists $spef]} {
        fail "extraction of $db: $message"
    }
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
    extract_routed $build_dir/route.odb $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "eco: before the swap setup WNS %.1f ps on %d endpoints, hold WNS %.1f ps on %d endpoints" \
        $setup_before [sta::endpoint_violation_count max] $hold_before [sta::endpoint_violation_count min]]

    source flow/lib/vt_swap.tcl
    set result [vt_swap]
    set swaps [open [report_file eco.swaps.txt] w]
    puts $swaps "# Vt swaps of the ECO stage: reason, instance, old master, new master"
    foreach line [dict get $result log] {
        puts $swaps $line
    }
    close $swaps
    puts [format "eco: %d cells faster, %d slower; SL %d of %d cells (%.1f%%)" \
        [dict get $result faster] [dict get $result slower] [dict get $result slvt] \
        [dict get $result cells] [expr {100.0 * [dict get $result slvt] / [dict get $result cells]}]]
    save_stage eco
    if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/lib/eco_judge.tcl \
        >@ stdout 2>@ stderr} message]} {
        fail "timing of the ECO database: $message"
    }
} else {
    fail "design(eco_mode) is $eco_mode, not swap or repair"
}
