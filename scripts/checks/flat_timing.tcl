proc figure {name args} {
    puts "figure $name [join $args]"
}

# Take a proc from the flow's library, so that the judging margins and the
# SDC query check stay those of the flow. The file itself needs OpenROAD.
proc take_proc {path name} {
    set handle [open $path r]
    set text ""
    set found 0
    while {[gets $handle line] >= 0} {
        if {!$found && [string match "proc $name *" $line]} {
            set found 1
        }
        if {$found} {
            append text $line "\n"
            if {[info complete $text]} {
                break
            }
        }
    }
    close $handle
    if {!$found} {
        error "$path has no proc $name"
    }
    uplevel #0 $text
}

set corner $::env(FLAT_CORNER)
source $::env(FLAT_KIT)
source flow/det_top/setup.tcl
foreach name {fail checked_query read_checked_sdc set_judging_margins} {
    take_proc flow/lib/common.tcl $name
}
set sdc_unmatched {}

# LIBRARIES
# The cell libraries go first, so that their ps and fF are the session's units.
foreach flavor $kit(flavors) {
    foreach lib $kit(lib,$corner,$flavor) {
        read_liberty $lib
    }
}
foreach name $design(memories) {
    read_liberty $kit(mem_lib,$name)
}

# NETLISTS
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $design(name)

set block [lindex $design(black_boxes) 0]
figure block_liberty [llength [get_lib_cells -quiet */$block]]
set copies [get_cells -quiet -hierarchical -filter "ref_name == $block" *]
foreach copy $copies {
    figure copy [get_full_name $copy] [get_property $copy is_hierarchical]
}
figure copies [llength $copies]

# PARASITICS
if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
}
if {$::env(FLAT_BLOCK_SPEF) ne ""} {
    foreach copy $copies {
        read_spef -path [get_full_name $copy] $::env(FLAT_BLOCK_SPEF)
    }
}
set annotation $::env(FLAT_OUT).annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation

# CONSTRAINTS
# The SDC makes the clocks propagated and takes its port budgets from the
# mean register arrival once ::clock_tree_built is set.
set ::clock_tree_built 1
read_checked_sdc $::env(FLAT_SDC)
set_judging_margins
set_propagated_clock [all_clocks]

# TIMING
figure setup_wns [worst_slack -max]
figure setup_tns [total_negative_slack -max]
figure hold_wns [worst_slack -min]
figure hold_tns [total_negative_slack -min]
figure setup_violations [sta::endpoint_violation_count max]
figure hold_violations [sta::endpoint_violation_count min]

set report $::env(FLAT_OUT).timing.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $report
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -format end -digits 1 > $::env(FLAT_OUT).endpoints.rpt
figure report $report
figure session done
