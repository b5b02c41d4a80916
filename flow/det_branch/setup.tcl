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
# Routed cell area over the scanned netlist's: 10,913 over 8,761 um2 in
# branch-route-2, whose core came out at 57.1%.
set design(placement_growth) 1.245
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
set design(port_buffer) BUFx4_ASAP7_75t_L
set design(place_density) 0.60
set design(max_utilization) 70
set design(max_displacement) {500 100}
set design(repair_timing) 1

# CLOCK TREE
set design(lead_clock) det_clk
# The SRAM leads are aimed at 120 ps at SS, within the specification's 15 to
# 140 ps: branch-cts-5 kept 73.0 to 86.5 ps at SS and only 25.9 to 34.5 ps at
# FF, a ratio of 0.36 to 0.40, so an SS lead of 105 ps or more gives the 40
# ps that the FF range asks for.
set design(early_clock_pins) {
    fakeram_256x64 {pin clk lead 120 min 105 max 135 reach 100}
}
set design(lead_rounds) 6
# The SRAM clock pins kept 67 to 81 ps of lead at SS but only 12 to 34 ps at
# FF (branch-route-1): they hung on long unbuffered wires, whose delay does
# not shrink at FF as the registers' buffers do. Each um from the driver
# now counts as half a ps of error in the search.
set design(lead_wire_cost) 0.5     ;# ps of error per um from driver to pin
set design(cts_root_buffer) BUFx12f_ASAP7_75t_L
set design(cts_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# A leaf of 14 registers behind clkbuf_4_15__f ran 37 um of wire and reached
# 112 ps of clock slew at TT against 60 ps (branch-route-2), so leaves are
# drawn tighter.
set design(cts_cluster_size) 16
set design(cts_cluster_diameter) 20
set design(cts_options) [list -sink_clustering_enable -sink_clustering_size $design(cts_cluster_size) \
    -sink_clustering_max_diameter $design(cts_cluster_diameter)]
set design(hold_margin) 10
# The first hold repair may use the HB delay cells, as at the top. With
# BUFx2 alone it gave each element bus input a chain of five buffers at the
# port (branch-cts-10), which legalization spread up to 15 um apart across
# the full rows by the pin band, so that the chain ran 20 um a hop: a probe
# of branch-cts-10 read +67.0 ps of hold at FF where the repair had stopped
# at +10.0 ps, and global route -101.0 ps of setup at SS on elem_data[174]
# (branch-grt-10). The buffers so pushed filled the rows below the band,
# where branch-route-9 left its 8 violations.
set design(hold_delay_cells) HB*_ASAP7_75t_L

# ROUTE
set design(min_clock_layer) M4
set design(route_adjustment) 0.25
set design(route_iterations) 64

# ECO
# The ECO stage swaps threshold voltages by slack on the routed database,
# which keeps every wire, and the finish stage takes its result. The repair
# mode (hold buffers and a detailed route of the changed nets) stopped on
# DRT-1231 in branch-eco-1 to branch-eco-3 and is not used.
set design(eco_mode) swap
set design(eco_setup_margin) 10
set design(eco_hold_margin) 3
set design(eco_swap_hold_room) 15
set design(eco_swap_setup_room) 40
set design(eco_swap_rounds) 8
set design(eco_reroute) all
set design(final_source) eco
# SL cells stay under this share of the level's cells (specification: at
# most 25%).
set design(slvt_share) 0.20
# The ports as sign-off drives and loads them (the branch's sign-off
# configuration, timing ports).
set design(port_driver) BUFx4_ASAP7_75t_L
set design(port_load) 15

# FINISH
set design(fill_cells) {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set design(physical_cells) {TAPCELL_ASAP7_75t_L DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
