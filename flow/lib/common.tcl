set stage_start [clock seconds]
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $::env(KIT_DIR)/kit.tcl
source flow/$level/setup.tcl
set_thread_count $::env(THREADS)
suppress_message STA 1212

# LIBRARIES
# Placement is judged at the slow corner alone. RVT and SLVT are loaded so
# that the Vt swap of the ECO stage can use them, and stay dont_use.
proc load_libraries {{corners slow}} {
    global kit design
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set corner_args {}
        if {[llength $corners] > 1} {
            set corner_args [list -corner $corner]
        }
        foreach flavor $kit(flavors) {
            foreach lib $kit(lib,$corner,$flavor) {
                read_liberty {*}$corner_args $lib
            }
        }
        foreach name $design(memories) {
            read_liberty {*}$corner_args $kit(mem_lib,$name)
        }
        foreach view $design(block_libs) {
            read_liberty {*}$corner_args [dict get $view $corner]
        }
    }
}

proc load_lefs {} {
    global kit design
    read_lef $kit(tech_lef)
    foreach flavor $kit(flavors) {
        read_lef $kit(cell_lef,$flavor)
    }
    foreach name $design(memories) {
        read_lef $kit(mem_lef,$name)
    }
    foreach lef $design(block_lefs) {
        read_lef $lef
    }
}

proc set_flow_dont_use {} {
    global kit
    set_dont_use $kit(dont_use)
    set_dont_use {*_ASAP7_75t_SL}
    set_dont_use {*_ASAP7_75t_R}
}

# A database from before the kit offered a flavor lacks that flavor's
# masters, which the Vt swap needs; they are added from the kit's LEF.
proc load_missing_cell_lefs {} {
    global kit
    foreach flavor $kit(flavors) {
        set name [file rootname [file tail $kit(cell_lef,$flavor)]]
        if {[[ord::get_db] findLib $name] eq "NULL"} {
            puts "load_stage: masters of $name added from the kit"
            read_lef -library $kit(cell_lef,$flavor)
        }
    }
}

proc load_stage {name {corners slow}} {
    global build_dir
    load_libraries $corners
    read_db $build_dir/$name.odb
    load_missing_cell_lefs
    set_flow_dont_use
}

# A level may finish any stage with a script of its own, run just before the
# stage's database is written.
proc save_stage {name} {
    global build_dir stage_start design kit level
    set hook flow/$level/${name}_end.tcl
    if {[file exists $hook]} {
        source $hook
    }
    write_db $build_dir/$name.odb.tmp
    file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
    puts [format "stage %s: %d s" $name [expr {[clock seconds] - $stage_start}]]
}

proc fail {message} {
    puts "FLOW-ERROR $message"
    exit 1
}

# CONSTRAINTS
# Every object query of the SDC must match. A pattern that finds nothing is
# a constraint that silently applies to nothing, so it stops the stage.
set sdc_unmatched {}
proc checked_query {command args} {
    global sdc_unmatched
    set result [uplevel 1 [list ::flow_original_$command {*}$args]]
    if {[llength $result] == 0 && "-quiet" ni $args} {
        lappend sdc_unmatched "$command $args"
    }
    return $result
}

proc read_checked_sdc {path} {
    global sdc_unmatched
    if {![file readable $path]} {
        fail "constraint file $path not found"
    }
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach command $queries {
        rename ::$command ::flow_original_$command
        proc ::$command {args} "checked_query $command {*}\$args"
    }
    set sdc_unmatched {}
    set status [catch {read_sdc $path} message]
    foreach command $queries {
        rename ::$command {}
        rename ::flow_original_$command ::$command
    }
    if {$status} {
        fail "reading $path: $message"
    }
    foreach query $sdc_unmatched {
        puts "FLOW-ERROR $path: $query matches nothing"
    }
    if {[llength $sdc_unmatched] != 0} {
        exit 1
    }
}

# Judging settings: 5% OCV on cells and nets, 10% on the SRAM macros,
# whose Liberty is a typical view only.
proc set_judging_margins {} {
    global design
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    foreach name $design(memories) {
        set cells [get_lib_cells -quiet */$name]
        if {[llength $cells] != 0} {
            set_timing_derate -cell_delay -early 0.90 $cells
            set_timing_derate -cell_delay -late 1.10 $cells
        }
    }
    set_clock_uncertainty -setup 28 [all_clocks]
    set_clock_uncertainty -hold 8 [all_clocks]
}

# After the tree the SDC is read with ::clock_tree_built set, so that the
# clocks are propagated and the budgets refer to the mean register arrival.
# Scan enable is then left free, so that hold repair also sees the shift
# paths. test_mode stays at 0: it only selects the reset synchronizers'
# bypass, whose paths start at the reset ports and have the 4,000 ps budget
# of the test modes. Left free, it put det_rst_n through the bypass and the
# region resets under the mission-mode bound of one period (top-grt-6:
# -220.5 ps to llr_valid, a path that mission mode never sensitizes).
proc load_constraints {{tree_built 0}} {
    global kit
    if {$tree_built} {
        set ::clock_tree_built 1
    }
    read_checked_sdc $::env(SDC)
    set_judging_margins
    source $kit(platform)/setRC.tcl
    source flow/$::level/clock.tcl
    set_clock_wire_model
    if {$tree_built} {
        unset_case_analysis [get_ports scan_en]
    }
}

# REPORTS
proc report_file {name} {
    global build_dir
    file mkdir $build_dir/reports
    return $build_dir/reports/$name
}

proc report_timing_summary {stage} {
    set path [report_file $stage.timing.rpt]
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    puts [format "%s: WNS %.1f ps, TNS %.1f ps" $stage $wns $tns]
    report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} \
        -format full_clock_expanded -digits 1 > $path
    return [list $wns $tns]
}
