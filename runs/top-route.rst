det_top clock tree
==================

top-cts-1 built det_top's clock trees on the placed database of top-place-5, with the routed branch's views (branch-route-1, before its ECO) for the four branches. It took 60 minutes at 8 threads, most of it in the lead search and in repair, and its result is not usable for routing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-1
   * - Mean register arrival of det_clk at SS
     - 872.5 ps
   * - Worst register arrival, det_clk
     - 963.4 ps (u_bus_north/store_data[4])
   * - Setup after repair
     - WNS -215.0 ps, TNS -146,477 ps
   * - Hold after repair
     - WNS -338.6 ps, 14,221 hold buffers inserted before the buffer limit
   * - Branch clock pin leads at SS, plan 317.1 to 347.1 ps
     - 286.8, 318.5, 346.1 and 444.0 ps
   * - SRAM clock leads at SS, plan 70 to 90 ps
     - -17.8 to 88.8 ps, six of eight within the plan

Lines from the log::

    [INFO CTS-0011]  Clock net "det_clk" for macros has 125 sinks.
    [INFO CTS-0011]  Clock net "det_clk_regs" for registers has 1028 sinks.
    [INFO RSZ-0032] Inserted 14221 hold buffers.
    cts: WNS -215.0 ps, TNS -146476.8 ps
    cts: hold WNS -338.6 ps

Diagnosis
---------

- The tree builder splits det_clk into a tree for macro-like sinks, which holds the 124 clock gates, and a tree for the ungated registers, and balances the two. The top's registers arrive at 872.5 ps on average, almost a period after the clock pin, against 335.5 ps in the branch with 73 gates. With the insertion that long, the spread between the top's regions (the list bay, the east strip and the north band lie up to 400 um apart) becomes hundreds of ps of skew, which both setup and hold then pay.
- The branch clock pins are hung back at a lead of the view's 332.1 ps insertion. With the top's insertion at 872.5 ps they need a net at about 540 ps within 600 um, and the search found none close enough for u_branch1 and u_branch3.
- The top was therefore not routed. The next pass builds its tree with the clock gates balanced as registers (or a planned trunk to each region), so that the top's insertion comes near the branch's, and then hangs the branches back at their lead.

Not checked
-----------

Global and detailed route, GDS and every sign-off check of det_top.
