# CLOCK WIRES
# Clock nets are estimated on M5, well below the platform's mean wire
# resistance, as the trees will be routed there.
proc set_clock_wire_model {} {
    set_wire_rc -clock -layer M5
}

# SCAN DOMAINS
# Chains 0 to 15 run inside the branches. The top's own flops form four
# chains on det_clk and one on apb_clk.
set clock_plan(chains) {det_clk {16 17 18 19} apb_clk {20}}

# Each chain takes its flops clock gate by clock gate within windows of 16
# flops of the snake (stitch.tcl, window_gate_order). In snake order alone,
# the four det_clk chains changed clock gate 7,833 times in 12,556 flops
# (stitch of top-place-13's global placement), and the clock tree stage's
# hold repair of top-cts-22 left 6,694 of its hold buffers' loads on scan
# inputs against 2,125 on data inputs: neighbours on different gates'
# subtrees differ by up to about 50 ps at the tree stage. Taken gate by gate
# over each whole band, the chains changed gate 255 times and hold repair
# took 4,724 buffers against 12,283 (top-cts-23), but the scan links grew
# from 46,791 to 79,404 um and global route needed 71 mm more wire and 30
# overflow iterations against 9 (top-grt-17, top-grt-16). Windows of 16, 64
# and 256 flops give 4,542, 2,738 and 1,580 changes for 52,405, 62,067 and
# 73,483 um of scan links; 16 keeps most of the snake's wire.
set clock_plan(chain_order) {gate 16}

# SCAN OUTPUTS AFTER THE TREE
# From the tree stage on, load_constraints lifts scan_en's case analysis, so
# that shift hold at the scan inputs is repaired with the functional paths.
# The scan outputs, which scan_en gates to 0 in func, are then timed against
# func's 4 ns output budget in a 943 ps period: the tree stage of top-cts-28
# read -4,019.0 ps at 21 of them, and its setup repair resized cells on
# their paths. Sign-off times them in shift alone. In the functional SDC,
# while scan_en is still held at 0, no path may reach a scan output, which
# shows each to be a constant there; the flow then leaves them untimed. The
# stitch stage reads this file for the chain plan alone, with no SDC.
if {[file tail $::env(SDC)] eq "func.sdc" && [llength [all_clocks]] > 0} {
    set scan_outputs [get_ports scan_out*]
    if {[llength [find_timing_paths -to $scan_outputs -path_delay min_max -group_path_count 1]] > 0} {
        fail "a timing path reaches a scan output with scan_en at 0"
    }
    set_false_path -to $scan_outputs
}
