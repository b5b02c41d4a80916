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

# Each chain takes its flops clock gate by clock gate (stitch.tcl, gate_order).
# In snake order alone, the four det_clk chains changed clock gate 7,833
# times in 12,556 flops (stitch of top-place-13's global placement), and the
# clock tree stage's hold repair of top-cts-22 left 6,694 of its hold
# buffers' loads on scan inputs against 2,125 on data inputs: neighbours on
# different gates' subtrees differ by up to about 50 ps at the tree stage.
set clock_plan(chain_order) gate
