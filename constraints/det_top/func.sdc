# CLOCKS
create_clock -name det_clk -period 943 [get_ports det_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Mission mode: every scan flop takes its functional input, and the reset
# synchronizers drive the domain resets.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

set det_outside [at_mean_arrival det_clk]
set apb_outside [at_mean_arrival apb_clk]

# DET_CLK INTERFACES
port_budget $det_outside 425 [get_ports smp_*]
port_budget $det_outside 380 [get_ports bw_*]
port_budget $det_outside 470 [get_ports prior_*]
port_budget $det_outside 425 [get_ports llr_*]

# APB INTERFACE
port_budget $apb_outside 4000 [get_ports apb_p*]

# RESETS
# det_rst_n and apb_rst_n are asynchronous. Each reaches its reset
# synchronizer, and det_rst_n also the gates on the sample, bundle write,
# prior and LLR ready and valid outputs, through buffers only. The bound is
# one period of the domain's clock, which leaves the APB outputs their 4 ns
# budget.
set_max_delay 943 -ignore_clock_latency -from [get_ports det_rst_n]
set_false_path -hold -from [get_ports det_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# SCAN PORTS
port_budget $det_outside 4000 $det_scan_ports
port_budget $apb_outside 4000 $apb_scan_ports

# scan_en holds every scan flop on its functional input, so nothing that the
# scan ports carry is used in mission mode, and their setup is timed in shift
# and capture. Hold from the scan inputs stays timed here as well, so that
# the flow, which repairs hold with this SDC, holds the first flop of each
# chain in shift.
# Every scan output is gated with scan_en, so under the case analysis above
# each is a constant that no path reaches; a false path to them matched no
# path in func (top-signoff-1) and is not set.
set scan_inputs [stitched [get_ports scan_in*]]
if {[llength $scan_inputs] > 0} {
    set_false_path -setup -from $scan_inputs
}

source [file join [file dirname [info script]] crossings.tcl]
