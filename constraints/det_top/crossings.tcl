# CLOCK DOMAIN CROSSINGS
# Every path between apb_clk and det_clk ends in a two-flop synchronizer or in
# a register that a synchronized enable or toggle qualifies, so its delay is
# bounded to one det_clk period. Hold is not checked. In func the clocks are
# asynchronous, and in capture, where both are defined in phase, the test
# program never pulses det_clk and apb_clk in the same capture cycle.
set_max_delay 943 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks det_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks det_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks det_clk]
set_false_path -hold -from [get_clocks det_clk] -to [get_clocks apb_clk]
