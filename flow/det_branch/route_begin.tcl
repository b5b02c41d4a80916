# Route bounds of the branch, read by the route stage.
# branch-route-4 (10 threads) went from 15,359 violations to 92 in its first
# 19 passes (about 2 h 10 min), to 17 by the 24th and to 3 by the 32nd, and
# then kept those 3 through eleven more passes of 3 to 10 minutes each. The
# first round therefore stops after 30 passes, and each later round routes
# again only the nets around the violations left, in at most 10 passes.
set design(route_first_iterations) 30
set design(route_repair_iterations) 10
set design(route_repair_rounds) 4
set design(route_repair_reach) 1.0
