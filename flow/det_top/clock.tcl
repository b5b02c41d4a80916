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
