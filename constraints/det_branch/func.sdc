# CLOCKS
create_clock -name det_clk -period 943 [get_ports det_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Mission mode: every scan flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

set outside [at_mean_arrival det_clk]

# ELEMENT BUS, CANDIDATE, CONFIGURATION, STORE WRITES AND RESET
# Launched by det_top registers west of the branch and registered at the pin.
port_budget $outside 560 [get_ports {elem_* cand_* cfg_* store_* rst_n}]

# RESULTS
# From a flop at the east edge to the merge registers in det_top.
port_budget $outside 460 [get_ports res_*]

# SCAN PORTS
port_budget $outside 4000 [get_ports {scan_in* scan_out*}]

# scan_en holds every scan flop on its functional input, so nothing that the
# scan ports carry is used in mission mode, and their setup is timed in shift
# and capture. Hold from the scan inputs stays timed here as well: the flow
# repairs hold with this SDC, and the scan input's first flop must hold in
# shift, where the chain's previous flop in det_top launches on the same
# edge.
set scan_inputs [stitched [get_ports scan_in*]]
set scan_outputs [stitched [get_ports scan_out*]]
if {[llength $scan_inputs] > 0} {
    set_false_path -setup -from $scan_inputs
}
if {[llength $scan_outputs] > 0} {
    set_false_path -to $scan_outputs
}
