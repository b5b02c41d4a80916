# Route bounds of the top, read by the route stage.
# top-route-2 (14 threads) took 2 h 34 min for four passes and left 75
# violations after the fourth, and top-route-3 stopped after its four with
# 22. On the branch a repair round, which reads the routed database in a new
# session, routed the whole die anew (branch-route-5 and 6: 1,109 and 1,720
# violations after its first pass against 1 and 3 before it), so a round
# costs a whole route. The top therefore routes in one round until the
# router converges (at most 64 passes); the branch's round 0 of 30 passes
# took 2 h 23 min at 8 threads and left 3 from its 28th pass on.
set design(route_first_iterations) 64
set design(route_repair_iterations) 4
set design(route_repair_rounds) 0
set design(route_repair_reach) 1.0
# The router's result depends on its thread count (branch-route-6 and 7), so
# the top pins it too. At 8 threads top-route-10 took 4 h 24 min and 26.2 GB
# beside a branch route; with the branch routed, the top routes alone at 12
# (top-route-5 took 38.6, 58.0 and 37.5 minutes for its first three passes
# at 14 threads against 47.7, 67.7 and 36.2 at 8 in top-route-10).
set design(route_threads) 12
# top-route-5 fell by about 3% a pass from its fifth pass on, in passes of
# up to 15 minutes that a few windows set, and wrote no report before its
# end; the router's report after each pass shows where such a tail lies.
set design(route_report_step) 1
