# Route bounds of the branch, read by the route stage.
# branch-route-4 (10 threads) went from 15,359 violations to 92 in its first
# 19 passes (about 2 h 10 min), to 17 by the 24th and to 3 by the 32nd, and
# then kept those 3 through eleven more passes of 3 to 10 minutes each. The
# first round therefore stops after 30 passes. A repair round routed the
# whole die anew in branch-route-5 and branch-route-6 (1,109 and 1,720
# violations after its first pass, about 15 minutes a pass), so the branch
# routes in that one round, and the ECO stage's edits take the supply via
# stacks off the few pin-edge violations that it leaves (branch-eco-10).
set design(route_first_iterations) 30
set design(route_repair_iterations) 10
set design(route_repair_rounds) 0
set design(route_repair_reach) 1.0
# The router's result depends on its thread count: branch-route-6 (8
# threads) left 3 violations at the west pin edge, each beside a supply via
# stack that the ECO stage takes off, while branch-route-7 (10 threads, the
# same global route) left 10, among them an M4 spacing with no via stack and
# M5 end-of-line keep-outs between two signal nets, which the ECO's edits do
# not fix. The branch therefore routes at 8 threads whatever THREADS is.
set design(route_threads) 8
