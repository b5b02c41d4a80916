# CLOCKS
# The tester runs both clocks at 100 MHz.
create_clock -name det_clk -period 10000 [get_ports det_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift: every scan flop takes its scan input, and the resets bypass their
# synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

set det_outside [at_mean_arrival det_clk]
set apb_outside [at_mean_arrival apb_clk]

# PORT BUDGETS
# The tester drives the resets in step with the clocks, so in test mode they
# are timed like every other input.
port_budget $apb_outside 4000 [concat [get_ports {apb_rst_n apb_p*}] $apb_scan_ports]
port_budget $det_outside 4000 [concat [get_ports {smp_* bw_* prior_* llr_* det_rst_n test_mode scan_en}] $det_scan_ports]

# RESET SYNCHRONIZERS
# test_mode bypasses both reset synchronizers (det_reset_sync drives its
# reset output from the pin itself), so in test mode their two flops feed
# nothing that is used, and removal from the pin to them is not checked;
# recovery stays timed. The bypass is proved by scripts/checks/
# reset_bypass_proof.sh.
set_false_path -hold -from [get_ports {det_rst_n apb_rst_n}] \
    -to [get_pins {u_det_reset/stage*_n*/RESETN u_apb_reset/stage*_n*/RESETN}]

source [file join [file dirname [info script]] crossings.tcl]
