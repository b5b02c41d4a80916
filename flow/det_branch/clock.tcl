# CLOCK WIRES
# Clock nets are estimated on M5, well below the platform's mean wire
# resistance, as the tree will be routed there.
proc set_clock_wire_model {} {
    set_wire_rc -clock -layer M5
}

# SCAN DOMAINS
# One domain, four chains, from scan_in on the west edge to scan_out on the
# east edge.
set clock_plan(chains) {det_clk {0 1 2 3}}
