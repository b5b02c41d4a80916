# CLOCK DOMAIN CROSSINGS
# Every path between apb_clk and det_clk ends in a two-flop synchronizer or in
# a register that a synchronized enable or toggle qualifies, so its delay is
# bounded to one det_clk period. Hold is not checked. In func the clocks are
# asynchronous; in capture, where both are defined in phase, the test
# program never pulses det_clk and apb_clk in the same capture cycle; and in
# shift every scan flop takes its scan input, while each chain runs on one
# clock, so the paths between the clocks end only at functional inputs that
# shift does not capture (on top-route-10 with top-eco-1, 24 endpoints from
# apb_clk to det_clk and 6 back in shift, none at a scan input).
set_max_delay 943 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks det_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks det_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks det_clk]
set_false_path -hold -from [get_clocks det_clk] -to [get_clocks apb_clk]
