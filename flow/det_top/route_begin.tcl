# Route bounds of the top, read by the route stage.
# top-route-2 (14 threads) took 2 h 34 min for four passes and left 75
# violations after the fourth; each pass after the first is a fraction of
# it. Round 0 therefore stops after four passes, so that it fits in one
# session beside the stages before it, and each later round routes again
# the nets around the violations left, in at most four passes, and saves.
set design(route_first_iterations) 4
set design(route_repair_iterations) 4
set design(route_repair_rounds) 8
set design(route_repair_reach) 1.0
