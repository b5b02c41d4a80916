det_branch clock tree and routing
=================================

branch-route-1 took the placed database of branch-place-3 through the clock tree, global route with repair, detailed route, fill and GDS. Threads were pinned at 8 for the clock tree and global route and at 10 for detailed route.

Clock tree
----------

The four SRAM clock pins are taken off det_clk before the tree is built and hung back on the ungated buffer tree afterwards, each on the net that brings it nearest 80 ps ahead of the mean register arrival at SS. The first try picked any clock net within 40 um of the pin, including nets behind clock gates and nets far from the planned arrival, and gave leads of -13.8 to 78.5 ps. Limiting the choice to the det_clk buffer tree, widening the reach to 100 um and measuring the lead at the pin after each move gave the figures below, with the judging derates applied::

    mean register arrival at SS: 335.5 ps
    u_store/pair_g\[0\].u_ram/u_hi/u_macro   lead 84.5 ps at SS (plan 70.0 to 90.0), 13.2 ps at FF
    u_store/pair_g\[0\].u_ram/u_lo/u_macro   lead 79.0 ps at SS (plan 70.0 to 90.0), 27.2 ps at FF
    u_store/pair_g\[1\].u_ram/u_hi/u_macro   lead 84.7 ps at SS (plan 70.0 to 90.0), 21.0 ps at FF
    u_store/pair_g\[1\].u_ram/u_lo/u_macro   lead 72.6 ps at SS (plan 70.0 to 90.0), 17.5 ps at FF

The SS leads meet the plan. The FF leads do not reach the planned 40 ps. A macro's clock path is three to five buffers deep and ends on a long unbuffered wire, while the registers sit six to eleven buffers and a clock gate deep. The wire keeps its delay at FF while the buffers speed up, so the lead at FF is 0.16 to 0.34 of the SS lead, against the 0.58 that the specification assumed. A trial that charged 0.3 ps per um of wire against each candidate net left one macro at 63.9 ps at SS and did not raise the FF leads, so it was not kept. Hold at the macro inputs is repaired by the flow at FF either way.

Scan enable is a constant in the placed database, so its net to all 5,734 scan flops was first buffered in global route, where repair on routed parasitics did not finish in 20 minutes. It is now buffered in the clock tree stage, with placement parasitics.

Hold repair at FF, with scan enable free so that the shift paths count, inserted 5,475 buffers, nearly all on scan inputs::

    [INFO RSZ-0046] Found 3185 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5475 hold buffers.
    cts: WNS 2.5 ps, TNS 0.0 ps
    cts: hold WNS 7.4 ps

Global route
------------

Global route with a 25% adjustment on M2 to M6 has no overflow, and repair on routed parasitics leaves setup and hold within 1 ps of zero::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              499882        185418           37.09%             0 /  0 /  0
    M3              668660        165506           24.75%             0 /  0 /  0
    M4              516138         78028           15.12%             0 /  0 /  0
    M5              523169         18591            3.55%             0 /  0 /  0
    M6              360474         36107           10.02%             0 /  0 /  0
    Total          2568323        483650           18.83%             0 /  0 /  0
    grt: WNS 0.5 ps, TNS 0.0 ps
    grt: hold WNS -0.1 ps

The congestion map (runs/branch_congestion.png) is hottest at the west pin edge, where the element bus enters, and beside the macro row.

.. image:: branch_congestion.png

Detailed route
--------------

The first try stopped at once, because the router refuses its own layer options (DRT-0509) and wants set_routing_layers. With that fixed, detailed route took 72 minutes at 10 threads and about 21 GB, and converged to no violation::

    [INFO DRT-0199]   Number of violations = 12473.
    [INFO DRT-0199]   Number of violations = 1808.
    [INFO DRT-0199]   Number of violations = 157.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 279365 um.
    Total number of vias = 642208.
    route: 0 violations

Most of the wire is on M2 and M3 (91,740 and 99,518 um), and M5 carries only 10,881 um. The kit's technology LEF holds no antenna rules, so check_antennas has nothing to find.
