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

Tree trials
-----------

Six trial trees were built on the placed database of top-place-5 in a scratch folder, each with one change, without repair and without hanging the SRAMs and branches back. These trials let the legalizer put clock buffers in the channels (soft blockages), which the plan does not allow, so their figures compare the builder's options and are not those of a plan-true tree. Arrivals are at the det_clk registers at SS with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Options
     - Mean
     - 5% to 95%
     - Setup
     - Hold
   * - -no_insertion_delay, clusters 20 and 30 um
     - 611.0
     - 505.9 to 699.2
     - -136.4
     - -157.9
   * - clusters 20 and 30 um, macro clusters 8 and 60 um
     - 599.8
     - 505.0 to 750.2
     - -244.3
     - -230.5
   * - -balance_levels, clusters 20 and 30 um
     - 613.8
     - 547.0 to 699.8
     - -258.6
     - -188.9
   * - -no_insertion_delay, -balance_levels, clusters sized by the builder
     - 608.9
     - 525.1 to 671.6
     - -121.4
     - -167.2

With -no_insertion_delay the clock gates join the register tree, and the split that top-cts-1 showed is gone. -balance_levels changed nothing measurable. A trace of single registers showed where the insertion goes: about 226 ps from the pin to the H-tree root at the die centre, eight trunk levels of 25 to 35 ps, and 150 to 250 ps more behind each clock gate. A last trial moved each clock gate to an earlier net of the ungated tree by the delay of its own subtree. It loaded the trunk, raised the ungated mean from 526.5 to 562.1 ps and did not narrow the spread (530.4 to 705.7 ps), so it was dropped.

Second tree (top-cts-2)
-----------------------

top-cts-2 builds the tree on top-place-6 with -no_insertion_delay and builder-sized clusters, then hangs the SRAMs and branches back at their lead and repairs. It took 31 minutes at 8 threads::

    mean register arrival at SS: 664.9 ps
    [INFO RSZ-0032] Inserted 14718 hold buffers.
    cts: WNS -286.4 ps, TNS -2842.2 ps
    cts: hold WNS -308.0 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-1
     - top-cts-2
   * - Mean register arrival, det_clk, SS
     - 872.5
     - 664.9
   * - Register arrival range
     - up to 963.4
     - 346.4 to 856.7
   * - Setup WNS after repair
     - -215.0
     - -286.4
   * - Hold WNS after repair
     - -338.6
     - -308.0
   * - Hold buffers
     - 14,221
     - 14,718
   * - Branch leads at SS (plan 317.1 to 347.1)
     - 286.8 to 444.0
     - 252.4, 323.2, 317.0, 345.9
   * - SRAM leads at SS (plan 70 to 90)
     - -17.8 to 88.8
     - 38.6 to 88.8, six of eight inside

The mean came down by 208 ps, but the registers still spread over 510 ps. Without channel sites, the tree's buffers over the stack are legalized far from their Steiner points, as the reset's were, and the east strip's leaves hang on crossings like this one::

               451.2  149.4  654.8 ^ wire15783/A (BUFx24_ASAP7_75t_L)
               856.7 ^ u_merge/token[45]$_SDFF_PP0_/CLK

The worst setup path runs from that late east register (856.7 ps) across the stack to a side buffer pointer in the west clocked at 346.4 ps. A tree for this floorplan needs a planned trunk: one subtree per region (west, north band, east strip), the east fed along the north band where rows exist, and the regions balanced by delay at their roots. That was not built in this pass.

Not checked
-----------

Every sign-off check of det_top until the sign-off run below.

Global and detailed route (top-grt-1)
-------------------------------------

Global route on top-cts-2 took 19 minutes at 12 threads and left no overflow, with M3 the fullest layer (26.7%) and M6 at 3.3%. It repairs slew and capacitance only (124 buffers in 121 nets). A first try that also repaired hold was stopped after 35 minutes on 5,628 endpoints at -318.6 ps::

    Total          8908761       1399807           15.71%             0 /  0 /  0
    grt: WNS -306.4 ps, TNS -7666.2 ps
    grt: hold WNS -318.6 ps

On routed parasitics the crossings read worse than the placement estimate, because they run on M2 to M4 (one data crossing has 683.8 ps of slew and 226.6 ps of wire delay). Detailed route (top-route-1) ran at 14 threads and about 30 GB. Pin access and the first pass took about 75 minutes, and each later pass about 20::

    [INFO DRT-0199]   Number of violations = 23648.
    [INFO DRT-0199]   Number of violations = 2867.
    [INFO DRT-0199]   Number of violations = 1822.

It was in its fourth pass when this record was written and could not finish within the session, so the top has no routed layout, GDS or sign-off run yet. A top route needs about three hours at this size and should start at the beginning of a session.
