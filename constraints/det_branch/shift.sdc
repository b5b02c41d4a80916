# CLOCKS
# The tester runs the clock at 100 MHz.
create_clock -name det_clk -period 10000 [get_ports det_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

set outside [at_mean_arrival det_clk]

# PORT BUDGETS
port_budget $outside 4000 [get_ports {elem_* cand_* cfg_* store_* rst_n res_* test_mode scan_en scan_in* scan_out*}]
