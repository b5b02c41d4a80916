set design(name) det_branch
set design(json) designs/det_branch.json
set design(black_boxes) {}
set design(memories) {fakeram_256x64}
set design(block_lefs) {}
set design(block_libs) {}
set design(clock_period) 943
set design(non_scan) {}

# FLOORPLAN
set design(utilization) 0.54
set design(placement_growth) 1.03
set design(core_height) 88.02       ;# 326 rows
set design(core_margin) 0.54
set design(width_plan) 150.0
set design(pin_channel) 12.0
set design(pin_layer) M4
set design(macro_halo) 2.0
set design(row_min_width) 2.0
set design(tap_distance) 25

# ROUTING
set design(min_layer) M2
set design(max_layer) M6
set design(supply_layer) M6

# PLACEMENT
set design(place_density) 0.60
set design(max_utilization) 70
set design(max_displacement) {500 100}
set design(repair_timing) 1
