# BOUNDARY
# Timing views are written without the drivers, because write_timing_model
# would add the driving cell's delay to every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have a typical view only, so they carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the registers. Before the clock
# tree at_mean_arrival gives the bare clock, and after it a reference pin.
source /opt/signoff/sdc.tcl

proc port_budget {outside budget ports} {
    set delays {input {} output {}}
    foreach port $ports {
        dict lappend delays [get_property $port direction] $port
    }
    foreach direction {input output} {
        set group [dict get $delays $direction]
        if {[llength $group] == 0} {
            continue
        }
        set_${direction}_delay {*}$outside -max $budget $group
        set_${direction}_delay {*}$outside -min 0 $group
    }
}

# Scan ports that reach a register. Before the chains are stitched they
# connect to nothing, and a tied scan output has only itself in its fan-in.
proc stitched {ports} {
    set found {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            set reach [get_fanout -from $port -flat -endpoints_only]
        } else {
            set reach [get_fanin -to $port -flat -startpoints_only]
        }
        if {[llength [lsearch -all -inline -not -exact [lmap pin $reach {get_full_name $pin}] [get_full_name $port]]] > 0} {
            lappend found $port
        }
    }
    return $found
}

# Chain 20 runs on apb_clk, every other chain on det_clk.
set apb_scan_ports [get_ports {scan_in[20] scan_out[20]}]
set det_scan_ports {}
foreach port [get_ports {scan_in* scan_out*}] {
    if {[get_full_name $port] ni {scan_in[20] scan_out[20]}} {
        lappend det_scan_ports $port
    }
}
