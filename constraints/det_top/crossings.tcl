# CLOCK DOMAIN CROSSINGS
# apb_clk and det_clk are asynchronous. Every path between them ends in a
# two-flop synchronizer or in a register that a synchronized enable or toggle
# qualifies, so its delay is bounded to one det_clk period and hold is not checked.
set_max_delay 943 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks det_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks det_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks det_clk]
set_false_path -hold -from [get_clocks det_clk] -to [get_clocks apb_clk]
