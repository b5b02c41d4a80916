proc figure {name args} {
    puts "figure $name [join $args]"
}

# Take a proc from the flow's library, so that the judging margins and the
# SDC query check stay those of the view's session. The file itself needs
# OpenROAD.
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

set corner $::env(BOUNDARY_CORNER)
source $::env(BOUNDARY_KIT)
source flow/det_branch/setup.tcl
foreach name {fail checked_query read_checked_sdc set_judging_margins} {
    take_proc flow/lib/common.tcl $name
}
set sdc_unmatched {}

# DESIGN
# The libraries and constraints of the view's own session, with the routed
# netlist and its SPEF in place of the database.
foreach flavor $kit(flavors) {
    foreach lib $kit(lib,$corner,$flavor) {
        read_liberty $lib
    }
}
foreach name $design(memories) {
    read_liberty $kit(mem_lib,$name)
}
read_verilog $::env(BOUNDARY_NETLIST)
link_design $design(name)
read_spef $::env(BOUNDARY_SPEF)

set ::timing_view 1
set ::clock_tree_built 1
read_checked_sdc $::env(BOUNDARY_SDC)
set_judging_margins
set_propagated_clock [all_clocks]

set clock [get_clocks det_clk]
figure period [get_property $clock period]

# BOUNDARY ARCS
# Each port is timed from or to the clock's edge at the clock port, as the
# view's arcs are, so the SDC's port budgets give way to a delay of 0. The
# top applies clock uncertainty on its own side, so none is taken here.
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
foreach port $::env(BOUNDARY_INPUTS) {
    set_input_delay 0 -clock $clock [get_ports $port]
}
foreach port $::env(BOUNDARY_OUTPUTS) {
    set_output_delay 0 -clock $clock [get_ports $port]
    figure load $port [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]
}

proc boundary {basis} {
    foreach port $::env(BOUNDARY_INPUTS) {
        set object [get_ports $port]
        foreach edge {rise fall} {
            foreach {check delay} {setup max hold min} {
                set ends [find_timing_paths -${edge}_from $object -path_delay $delay -group_path_count 1]
                if {[llength $ends] == 0} {
                    figure $check $basis $port $edge none
                    continue
                }
                set end [lindex $ends 0]
                figure $check $basis $port $edge [sta::time_sta_ui [$end slack]] [get_full_name [[$end vertex] pin]]
            }
        }
    }
    foreach port $::env(BOUNDARY_OUTPUTS) {
        set object [get_ports $port]
        foreach edge {rise fall} {
            set ends [find_timing_paths -${edge}_to $object -path_delay max -group_path_count 1]
            if {[llength $ends] == 0} {
                figure output $basis $port $edge none
                continue
            }
            set end [lindex $ends 0]
            figure output $basis $port $edge [sta::time_sta_ui [$end data_arrival_time]]
        }
    }
}

# The view is checked on its own basis, without OCV derates, and the
# branch's derated figures are printed beside it.
boundary derated
unset_timing_derate
boundary plain
figure session done
