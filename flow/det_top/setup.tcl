set design(name) det_top
set design(json) designs/det_top.json
set design(black_boxes) {det_branch}
set design(memories) {fakeram_256x64}
set design(clock_period) 943
set design(abc_target) 800

# The top places against estimated views of the placed branch. From the
# clock tree on, the branches are timed by the routed branch's views.
set branch_views build/det_branch/views
set design(block_lefs) [list $branch_views/det_branch_place.lef]
set design(block_libs) [list [dict create slow $branch_views/det_branch_place_slow.lib]]
if {[info exists ::env(STAGE)] && $::env(STAGE) in {cts grt route eco final}} {
    set design(block_libs) [list [dict create \
        slow $branch_views/det_branch_final_slow.lib \
        typical $branch_views/det_branch_final_typical.lib \
        fast $branch_views/det_branch_final_fast.lib]]
}

# Only the reset synchronizers stay out of the chains.
set design(non_scan) {u_det_reset/* u_apb_reset/*}

# FLOORPLAN
set design(utilization) 0.54
# Routed cell area over the synthesized area with scan flops, as for the
# branch (1.245 in branch-route-2), less the hold buffers of top-cts-4.
set design(placement_growth) 1.21
set design(die_area_max) 142000
set design(core_margin) 0.54
set design(north_height) 12.15      ;# 45 rows
# Channels of 12 um and regions sized at 54% left the west region and the
# east strip too full to route: the detailed route of top-grt-14 fell by
# about 3% a pass from its fifth pass on (top-route-5), with its markers in
# those two regions, while the channels' global route guides used about 57
# of the 250 M4 tracks and 10 of the 187 M6 tracks of the busiest channel
# (channel 1-2). The channels are therefore 6 um wide, within the
# specification's 12 um, and the 18 um of height they give back widens the
# west region by 12 um and the east strip by 6 um within the die's
# 142,000 um2 (specification, Floorplan).
set design(west_width) 68.5
set design(port_band) 5.0
set design(east_width) 32.5
set design(branch_channel) 6.0
# Seven M4 spacing violations of top-route-3 lay where one macro's edge met
# the next macro's rdata[0] pin.
set design(sram_gap) 1.08
set design(pin_layer) M4
set design(east_pin_span) 100.0
set design(macro_halo) 2.0
set design(row_min_width) 2.0
set design(tap_distance) 25

# ROUTING
set design(min_layer) M2
set design(max_layer) M7
set design(supply_layer) M9

# PLACEMENT
set design(port_buffer) BUFx4_ASAP7_75t_L
# The regions stand at 41% (west) and 46% (east), so the placer spreads them to
# 55% rather than packing them to 60% in part of each region.
set design(place_density) 0.55
# The resizer counts the branches into its utilization, which starts at 83%
# here. The regions are sized by the planned utilization instead.
set design(max_utilization) 100

# Repair buffers on nets that cross the branch stack land over the blocks and
# must reach the west region, the east strip or the north band.
set design(max_displacement) {3000 400}

set design(repair_timing) 1

# The synchronized reset reaches each region through stages of its own.
# det_rst_n itself also closes the east strip's port gates, through buffers
# only, so it crosses the stack along the middle channel with a repeater
# every 80 um: repaired by the resizer alone it reached llr_valid 136 ps late
# (top-place-8).
set design(crossing_nets) {det_rst_n}
set design(crossing_buffer) BUFx16f_ASAP7_75t_L
set design(crossing_span) 80.0

# POWER
set design(bump_pitch) 50.0
# A bump's landing is a pad's size, 16 um: fed at nine points of a 10 um
# landing, top-route-2 read 4.00% of static drop against 2.5%, and the
# spread of the current under the bump counts as much as the grid.
set design(bump_landing) 16.0
set design(bump_bar) 1.6

# CLOCK TREE
# A branch's clock pin leads the top's registers by the branch's own
# insertion delay, which its slow view gives.
set design(lead_clock) det_clk
# An SRAM's lead is aimed at 110 ps at SS, so that it keeps the 40 ps that
# hold at the macro inputs needs at FF (specification, SRAM clock lead).
# Each SRAM clock pin has a repeater chain of its own (cts_tree), whose
# leads came to 96.0 to 123.7 ps at SS and 51.6 to 67.0 ps at FF at the end
# of top-cts-27.
set design(early_clock_pins) {
    fakeram_256x64 {pin clk lead 110 min 80 max 140}
    det_branch {pin det_clk lead view tolerance 15 reach 600}
}
# The tree is designed (cts_tree): a trunk from the west pin along the
# middle channel to the stack's centre, and two arms of equal length and
# stage count back to the west region and on to the east strip, each with a
# subtree of its own. On one placement (top-cts-probe-1 to 5) the stock tree
# put the region means at 755, 780 and 834 ps at SS, the designed one at
# 631, 655 and 648 ps. The clock region code of the clock tree stage
# (top-cts-3) is not used.
set design(clock_regions) {}
set design(clock_trunk_span) 90.0
set design(cts_root_buffer) BUFx12f_ASAP7_75t_L
set design(cts_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Under the designed trunk the builder balances the clock gates' subtrees
# against the ungated registers: without -no_insertion_delay the west
# region spread over 516 to 838 ps at SS, with it over 504 to 878 ps
# (top-cts-probe-3 and 4). -balance_levels changed nothing.
set design(cts_options) {-sink_clustering_enable}
# Clock gates whose registers' mean arrival lies more than 15 ps from the
# mean of all registers are hung again on an earlier or later net of the
# tree within reach, and gates that stay early get clock buffers in front
# (balance_clock_gates in the clock tree stage). Before, the gated
# registers spread over 489 to 714 ps at SS and hold repair added 20,401
# buffers (top-cts-9); hung again within 60 um they spread over about
# -67 to +39 ps of the mean and hold repair added 11,421 (top-cts-10).
set design(gate_balance) {tolerance 15 reach 100 rounds 6 min_sinks 8 delay_buffer BUFx4_ASAP7_75t_L delay_rounds 4}
# The ungated register subtrees under the region entries can get BUFx4
# stages in front while more than 15 ps early (cts.tcl, REGISTER SUBTREE
# BALANCE), with design(register_balance) set to
# {tolerance 15 delay_buffer BUFx4_ASAP7_75t_L rounds 8}. It stays unset: on
# this placement it brought the port registers within 47.2 ps at the tree
# stage, but the tree stage's hold repair then took 9,164 buffers against
# 3,992 and left setup at -30.2 ps against -4.1 ps (top-cts-19, against
# top-cts-17).
set design(hold_margin) 10
# With scan_en free after the tree, the scan inputs' hold is repaired with
# the functional paths: top-cts-6 stopped at the 20% buffer cap on 9,697
# endpoints (RSZ-0060).
set design(hold_buffer_percent) 50
# The tree stage's first hold repair may use the HB delay cells too. With
# BUFx2 alone it inserted 15,463 buffers on top-cts-25, 7,108 of them
# driving the next hold buffer of a chain, mostly on scan inputs in u_llr,
# u_merge and u_list, and global route could not remove its overflow
# (top-grt-18). With the HB cells it inserted 8,130 (top-cts-26), and
# global route had no overflow after 5 extra iterations (top-grt-19).
set design(hold_delay_cells) HB*_ASAP7_75t_L

# GLOBAL ROUTE
# With the SRAM clock feeds the tree keeps its balance to global route,
# where the top's worst paths (top-grt-8, -76.3 ps) are about half skew and
# OCV and half weak drivers on long nets (a NAND3x1 driving 14.2 fF at 193 ps
# of slew), so global route repairs setup and hold as the branch's does. On
# the first floorplan (top-cts-2) hold repair here ran over 35 minutes on
# 5,628 endpoints at -318.6 ps without a result, and the top repaired only
# slew and capacitance at global route.
# Without resistance-aware layers the repairs' nets went to M2 and M3 and
# legalization undid the repair (top-grt-11: -72.0 ps); with them, and with
# setup repaired once more after the hold buffers' legalization, global
# route ends at -1.0 ps. A 10 ps hold margin took 1,060 buffers and left
# -2.8 ps after legalization, 5 ps took 492 and left +4.6 ps (top-grt-12a
# and 12b).
# After the second pass of the detailed route on top-grt-14 (top-route-diag-5)
# most markers were M2 and M3 end-of-line keep-outs, M3 spacing and shorts,
# in the west region and on the branches' west pin walls, while global route
# had used 28% of M2's tracks and 36% of M3's against 13% of M4's and 11% of
# M6's over the die. With 45% of M2's tracks and 40% of M3's kept from it for
# pin access (design(layer_adjustments), grt_begin.tcl), global route on top-cts-17
# could not remove its overflow in 29 extra passes and 55 minutes (top-grt-15,
# stopped), against 15 passes and 10.5 minutes at 25%: the west region has no
# lower-layer tracks to spare, so the adjustment stays unset. The vertical
# layers beside each pin wall keep a larger share (design(pin_wall)).
set design(pin_wall) {width 3.0 layers {M3 M5} adjustment 0.8}
set design(grt_options) {-resistance_aware -critical_nets_percentage 10}
set design(grt_hold_margin) 5
set design(grt_setup_recovery) 1

# ROUTE
set design(min_clock_layer) M4
set design(route_adjustment) 0.25
set design(channel_m2_adjustment) 0.9
# The top's first detailed route (top-route-1, 14 threads) took 48, 58 and
# 39 minutes for its first three passes (23,648, 2,867 and 1,822
# violations). With the passes bounded at four, top-route-2 took 2 h 34 min
# at 14 threads and left 15 violations (1,822 after the third pass, 75 after
# the fourth); they stand in the route's DRC report and in sign-off. With
# the channels open, eight passes are allowed.
set design(route_iterations) 8

# ECO
# As on the branch, the ECO stage swaps threshold voltages by slack, which
# keeps every wire, and the finish stage takes its result. The repair mode
# stopped in detailed route on a pin without an access point (DRT-1231).
set design(eco_mode) swap
set design(eco_setup_margin) 10
set design(eco_hold_margin) 5
set design(eco_swap_hold_room) 15
set design(eco_swap_setup_room) 40
set design(eco_swap_rounds) 8
set design(final_source) eco
set design(slvt_share) 0.20     ;# specification: at most 25%

# FINISH
set design(fill_cells) {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set design(physical_cells) {TAPCELL_ASAP7_75t_L DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
