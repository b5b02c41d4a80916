set design(name) det_top
set design(json) designs/det_top.json
set design(black_boxes) {det_branch}
set design(memories) {fakeram_256x64}
set design(clock_period) 943

# The top places against estimated views of the placed branch.
set branch_views build/det_branch/views
set design(block_lefs) [list $branch_views/det_branch_place.lef]
set design(block_libs) [list [dict create slow $branch_views/det_branch_place_slow.lib]]

# Only the reset synchronizers stay out of the chains.
set design(non_scan) {u_det_reset/* u_apb_reset/*}

# FLOORPLAN
set design(utilization) 0.54
set design(placement_growth) 1.03
set design(die_plan_width) 200.0
set design(die_plan_height) 400.0
set design(core_margin) 0.54
set design(north_height) 12.15      ;# 45 rows
set design(west_width) 36.0
set design(port_band) 5.0
set design(east_width) 15.0
set design(branch_channel) 12.0
set design(pin_layer) M4
set design(macro_halo) 2.0
set design(row_min_width) 2.0
set design(tap_distance) 25

# ROUTING
set design(min_layer) M2
set design(max_layer) M7
set design(supply_layer) M9

# PLACEMENT
set design(place_density) 0.60
# The resizer counts the branches into its utilization, which starts at 83%
# here. The regions are sized by the planned utilization instead.
set design(max_utilization) 100

# Repair buffers on nets that cross the branch stack land over the blocks and
# must reach the west region, the east strip or the north band.
set design(max_displacement) {3000 400}

# Timing repair ran 35 minutes on the list stage's 1.4 ns misses and took
# 140 ps off them. It stays off at the top until the RTL brings those paths
# within reach of sizing.
set design(repair_timing) 0
