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

On routed parasitics the crossings read worse than the placement estimate, because they run on M2 to M4 (one data crossing has 683.8 ps of slew and 226.6 ps of wire delay).

The first detailed route (top-route-1) ran at 14 threads and about 30 GB. Pin access took 8 minutes and the first three passes 48, 58 and 39 minutes::

    [INFO DRT-0199]   Number of violations = 23648.
    [INFO DRT-0199]   Number of violations = 2867.
    [INFO DRT-0199]   Number of violations = 1822.

It was in its fourth pass when the session ended, and left no database.

Detailed route, final and GDS (top-route-2)
-------------------------------------------

top-route-2 routes the same global route (top-grt-1) with the passes bounded at four (design(route_iterations) in the top's setup). It ran at 14 threads, peaked at 32 GB and took 2 hours 34 minutes. Its passes came out as top-route-1's did to the third, and the fourth cut the count to 75::

    [INFO DRT-0199]   Number of violations = 23648.
    [INFO DRT-0199]   Number of violations = 2867.
    [INFO DRT-0199]   Number of violations = 1822.
    [INFO DRT-0199]   Number of violations = 75.
    [INFO DRT-0199]   Number of violations = 15.
    route: 15 violations
    stage route: 9244 s

The 15 left are 13 metal spacings, one end-of-line spacing and one end-of-line keep-out: seven on M4 at the SRAM column (x 22.25 um, each macro's edge against the next macro's rdata[0] pin), seven on M3 (the three that the report names lie against the VDD or VSS rails), one on M1 in u_merge. The final stage (fill, netlists, extraction of 103,878 nets, picture) took 78 s and the GDS 27 s; the views of the top were written in one session a corner. The stages ran outside make through the flow's Tcl, since the branch's stamps predate later flow edits.

.. image:: top_route.png
   :width: 600

The layout picture shows the west region with its SRAM column at the left edge, the four branches in their column with the three channels between them, the north band above them and the east strip.

Sign-off (top-route-2)
----------------------

`signoff run signoff/det_top.toml -j 11 --record` on the routed top took 79 minutes, most of it in drc (4,717 s, 312 of 1,558 windows), and ended SIGNOFF FAIL::

    SIGNOFF FAIL det_top (not signed off): 8 passed; failed: equiv, crossings, macros, grid,
    antenna, power, corners, parasitics, sdc, record; open: gatesim, size, rtl, structure,
    placement, routing, ir, drc, lvs, slack, clocks, electrical, levels

Nine of the failures were pending rows written before the route with nothing failing under them (equiv, crossings, macros, grid, antenna, power, corners, parasitics, record); those rows are gone. The tenth, sdc, and the open structure item were gaps in the configuration: no [[timing.port]] gave the scan inputs a budget in func mode, and the 27 write-data bits above the widest register field were not listed as unread. Both are now in signoff/det_top.toml, and `signoff run --only structure,sdc` on the same layout passes them; that run is no sign-off. The misses that stand, each with its figure in signoff/pending:

.. list-table::
   :header-rows: 1

   * - Check
     - top-route-2
   * - slack, setup, func
     - -302.2 ps at SS (205 endpoints), -83.4 ps at TT; the worst path runs from u_merge/token[45] in the east strip to u_merge/side_read[3] in the west
   * - slack, hold
     - -347.7 ps at SS, -278.0 ps at TT, -237.9 ps at FF in func; -530.0 ps in shift at SS
   * - clocks
     - det_clk port register skew 253.9 ps at SS against 47.2; clock pin slew 155.0 ps at TT on 44 pins
   * - electrical
     - 188 pins over the slew limit at SS, worst 0.921 ns at the end of a stack crossing
   * - ir
     - VDD 4.00%, VSS 3.81% against 2.5%
   * - lvs
     - one real short (an M2 wire in the branch's north band, where the placed branch's abstract has no metal), four joins of a branch's constant result bits, 23 n-wells without a tap
   * - drc
     - 29 markers of M9's 2 um width limit at the bump landings
   * - placement
     - 347 cells beyond 30 um from a tap
   * - gatesim, rtl
     - test=backpressure fails on the final netlist, likely because its scan port step pulses scan_en, which in the stitched netlist also shifts every chain (read from the bench, not traced); 676 random-compare differences at u_branch3/elem_addr from cycle 0, cause not traced
   * - size
     - 79,163 cells against 54,000

The power figure of the run is 200.6 mW for the top with its four branches at TT, where each branch counts with its own run's 31.52 mW; it rests on the typical-only SRAM view and is an estimate.

The short in the branch's north band follows from building the top on the placed branch's abstract, whose obstructions end 0.3 um lower than the routed branch's. The top's next floorplan and route should take the routed branch's abstract. The joined constant bits come from the branch, where one tie cell drives result bits 83 to 80; a tie cell for each output port is the intended fix and was not tried.

Own checks on the routed top
----------------------------

`python3 scripts/checks/post_layout.py --build build` ran on the final outputs of top-route-2 and of branch-route-1. Flat timing read both final netlists, the top's SPEF and the branch's SPEF for each copy (read_spef -path), one session for each mode and corner, four to eight minutes each:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - func
     - -301.0 (204)
     - +43.3
     - -346.7 (1,795)
     - -242.3 (3,457)
   * - shift
     - +1,609.8
     - +1,722.9
     - -528.9 (37)
     - -387.9 (78)
   * - capture
     - +696.9
     - +815.0
     - -346.7 (1,754)
     - -242.3 (3,376)

Flat setup in func at SS (-301.0 ps) lies within 1.2 ps of sign-off's, which times the branches by their views. Each session also finds 2,732 drivers without parasitics: the unread write-data inputs and, inside the branches, the tree's dummy loads, tie cells and outputs that drive nothing (one was looked at). The port register check gives det_clk arrivals at the top's port registers of 353.3 to 824.5 ps at SS, and SRAM leads of 38.6 to 125.0 ps at SS (-11.5 ps at FF on one macro). Scan shift passed through all 21 chains of the top netlist and the four of the branch, the four-state runs passed but for the listed scan_out bits, and the layout targets passed but for the branch's 57.0% utilization.

Third pass: placement, clock regions and the single tree (top-place-7, top-cts-3, top-cts-4)
--------------------------------------------------------------------------------------------

The build folder was lost with the machine, so det_top was rebuilt from synthesis on the committed scripts, on the placed views of branch-route-2, with fixes for the misses of top-route-2: the branch abstract's obstructions take the whole outline (the LVS short in the branch's north band), and the bump landings are 16 um pads of three 1.6 um bars each way with 2.6 um slots (M9.W.5 and M9.S.8). A third fix, a tap at each end of a free row stretch that lies farther than the tap distance from a tap, landed in the floorplan stage while this placement was running: a later floorplan on the same scripts added 224 such taps (at the channel mouths and beside the list bay), but top-place-7, and everything built on it below, has none of them (9,588 taps). Placement at 4 threads (top-place-7)::

    place: WNS -113.9 ps, TNS -1041.5 ps
    cells             83081 (flops 12717, clock gates 124, buffers 3906, SLVT 0)
    taps              9588

top-cts-3 tried clock regions on that placement: the north band's 256 clock pins and the east strip's 131 went under region buffers of their own, the east fed from the west end of the north band over three repeaters 85 um apart, and each region's entry was hung on the main tree at the lead that its subtree measured, with the lead search counting 0.5 ps per um of wire. It took 33 minutes at 4 threads::

    clock region north: 1211 registers, 263.9 ps from clkregion_north/A
    clock region east: 4467 registers, 607.2 ps from clkregion_east_trunk0/A
    clkregion_east_trunk0    lead 312.0 ps at SS (plan 592.2 to 622.2)
    [INFO RSZ-0032] Inserted 16385 hold buffers.
    cts: WNS -369.6 ps, TNS -35847.1 ps
    cts: hold WNS -843.7 ps

The east subtree takes 607 ps from its entry, mostly the trunk along the north band and the clock gates' own subtrees, so even hung 312 ps ahead of the mean its registers arrive about 300 ps late, and with the wire cost the SRAM clock pins found only nets 255 to 311 ps ahead of the mean. A first trial without the wire cost hung the trunk on a tree net 300 um away and loaded it with 970 fF (3.3 ns of delay). The regions were set aside (the code stays in the clock tree stage, unused), and top-cts-4 builds the single tree of top-cts-2 on top-place-7, at 3 threads in 35 minutes::

    mean register arrival at SS: 649.8 ps
    [INFO RSZ-0032] Inserted 14736 hold buffers.
    cts: WNS -147.6 ps, TNS -4938.6 ps
    cts: hold WNS -237.5 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-2
     - top-cts-3 (regions)
     - top-cts-4
   * - Setup WNS after repair
     - -286.4
     - -369.6
     - -147.6
   * - Hold WNS after repair
     - -308.0
     - -843.7
     - -237.5
   * - Hold buffers
     - 14,718
     - 16,385
     - 14,736
   * - Mean register arrival, det_clk, SS
     - 664.9
     - 664.1
     - 649.8
   * - SRAM leads at SS (plan 70 to 90)
     - 38.6 to 88.8
     - 255.6 to 311.1
     - 50.3 to 89.9, five of eight inside
   * - Branch leads at SS (plan 302.3 to 332.3)
     - 252.4 to 345.9
     - 302.8 to 317.3
     - 128.0, 305.7, 371.5, 351.0

The worst setup paths after top-cts-4 start at det_rst_n and end at llr_valid and prior_ready (-100.1 ps in the stage's report), and the setup skew on det_clk is 435.8 ps between u_bus_south and u_branch2's clock pin. top-cts-4 differs from top-cts-2 only in its placement (top-place-7 against top-place-6); why its setup came out 139 ps better was not traced.

Global route (top-grt-2)
------------------------

Global route on top-cts-4 took 446 s at 14 threads and left no overflow. Setup fell from -147.6 ps on placement parasitics to -396.1 ps on routed ones::

    Total          8756823       1388188           15.85%             0 /  0 /  0
    grt: WNS -396.1 ps, TNS -37409.9 ps
    grt: hold WNS -244.9 ps

The worst path is the synchronized reset's crossing to the east strip (-287.4 ps at u_merge/token[0]): the repeater pair at the mouths of the middle channel is joined by a net of about 250 um that arrives with 707 ps of slew and 234 ps of wire delay, and a second unbuffered crossing inside u_merge adds 229 ps more::

               128.5   17.2  128.3 ^ det_rst_west_repeater/A (BUFx16f_ASAP7_75t_L)
     1   50.0   30.0   48.5  176.8 ^ det_rst_west_repeater/Y (BUFx16f_ASAP7_75t_L)
               707.2  234.4  411.2 ^ det_rst_east_repeater/A (BUFx16f_ASAP7_75t_L)
     ...
     1   49.5   22.4   35.7  697.0 v u_merge/wire31920/Y (BUFx16f_ASAP7_75t_L)
               689.6  228.5  925.5 v u_merge/wire31919/A (BUFx16f_ASAP7_75t_L)

With the branch's obstructions now over its whole outline on M1 to M6, the congestion map shows the channels lightly used and the branch stack fully blocked below M7. Nets that cross the stack are left to route through the channels or on M7 as the router chooses; a layer assignment or repeater plan for them is the next step for timing.

.. image:: top_congestion.png

Detailed route, finish and sign-off (top-route-3)
-------------------------------------------------

Detailed route on top-grt-2 ran at 14 threads with the passes bounded at four and took 3,909 s: pin access 2 minutes, then 23,390, 2,888, 1,783 and 93 violations after the passes and 22 after the last repair. The 22 are 12 metal spacings, 7 rechecks and 3 end-of-line keep-outs; seven are M4 spacings at the SRAM column (x 22.25 um, each macro's edge against the next macro's rdata[0] pin, as in top-route-2) and the rest lie on M3 against the VDD and VSS rails. The finish stage took 48 s, the GDS about a minute, and the three timing views were written one corner a session. Reading the SPEF there reports 16 clone nets and instances of u_merge's side clock gate as not found (STA-1648, STA-1650); that was not traced.

`signoff run signoff/det_top.toml -j 14` took 40 minutes (drc 2,005 s) and ended::

    SIGNOFF FAIL det_top (not signed off): 16 passed; failed: crossings, drc, record; open: gatesim, size, rtl, placement, routing, ir, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

The three failures were of the configuration, not of the layout: the func SDC now times hold from the scan inputs, so crossings found the 16 scan inputs into the branches unlisted (listed since, and `--only crossings` passes on the same layout), the DRC row of the pending list had nothing left to fail (the slotted 16 um landings pass M9.W.5 and M9.S.8, and the deck found no marker), and the record's figures had moved. Against top-route-2:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - top-route-2
     - top-route-3
   * - Setup at SS, func
     - -302.2 ps
     - -212.1 ps (166 endpoints); met at TT
   * - Hold at SS, func
     - -347.7 ps
     - -245.1 ps (1,890 endpoints)
   * - Hold in shift at SS
     - -530.0 ps
     - -285.5 ps
   * - det_clk port register skew, SS
     - 253.9 ps
     - 205.5 ps
   * - Slew over 0.32 ns at SS
     - 188 pins, worst 0.921 ns
     - 196 pins, worst 1.074 ns
   * - Unbuffered ports
     - 206
     - 21
   * - IR drop VDD, VSS
     - 4.00%, 3.81%
     - 3.55%, 3.74%
   * - DRC markers
     - 29 (M9.W.5)
     - 0
   * - LVS
     - 5 shorts, 23 untapped n-wells
     - no short, 20 untapped n-wells
   * - Router violations (sign-off reading)
     - 15
     - 15
   * - Power, workload
     - 200.6 mW
     - 200.1 mW

The taps and n-well misses stand because top-place-7 predates the row-stretch taps. The gate-level backpressure run and the RTL random compare fail as in top-route-2.

The own checks (`python3 scripts/checks/post_layout.py --build build`, on top-route-3 and branch-route-2) ended "post-layout checks: 8 passed, 0 failed", every miss on the pending list: flat setup -212.7 ps at SS in func, flat hold -254.2 ps at SS and -191.8 ps at FF in func and -283.6 ps in shift, 2,772 drivers without parasitics; det_clk port registers from 388.4 to 713.1 ps at SS; SRAM leads at SS from 37.9 to 113.7 ps and at FF down to -8.3 ps; layout targets 21 of 22 (branch utilization 57.1%); scan shift 21 of 21 chains at the top and 4 of 4 in the branch; four-state 11 of 11 on the RTL and 10 of 11 on the routed netlist (scan_out).

.. image:: top_route.png

With the crossing listed and the pending rows rewritten, a second whole run on the same layout, `signoff run signoff/det_top.toml -j 14 --record` (40 minutes), ended::

    SIGNOFF OPEN det_top (not signed off): 18 passed; open: gatesim, size, rtl, placement, routing, ir, lvs, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

and wrote det_top's rows of runs/signoff.csv.

Detailed route on the closure floorplan (top-route-4, stopped)
--------------------------------------------------------------

top-route-4 routed top-grt-12b (runs/top-cts.rst) in the build folder with the route stage run by hand (`flow/lib/route.tcl`, 12 threads, one round of at most 64 passes, as flow/det_top/route_begin.tcl sets), beside the branch's finish stage and sign-off at 3 threads. Pin access took 8 minutes. The passes went::

    [INFO DRT-0199]   Number of violations = 43273.
    [INFO DRT-0267] cpu time = 09:31:43, elapsed time = 00:54:08, memory = 21413.29 (MB), peak = 24420.37 (MB)
    [INFO DRT-0199]   Number of violations = 17795.
    [INFO DRT-0267] cpu time = 13:28:01, elapsed time = 01:19:37, memory = 22269.68 (MB), peak = 26634.63 (MB)

On the first floorplan, top-route-3 had 23,390 violations after its first pass and 2,888 after its second, in about an hour for four passes at 14 threads. At 17,795 after 2 h 14 min the route could not converge within the session, so it was stopped in its third pass. The router writes its violation report only at the end, so the types and places of the violations were not read. A repeat of the first two passes on the same database (12 threads, 2 h 16 min) gave the same 43,273 and 17,795, so the route repeats exactly at a pinned thread count, and wrote the router's report. A short script read its 15,385 markers by type, region and source::

    type ('Rect Only', 'M5') 6641
    type ('Rect Only', 'M4') 2765
    type ('Lef58EolKeepOut', 'M2') 807
    type ('Rect Only', 'M6') 504
    region west region 8503
    region east strip 4775
    sources ('clock',) 10785
    sources ('signal',) 2560

Nearly two thirds of the markers are Rect Only on M4 to M6, and 10,785 name clock nets alone. These are the 534 clock nets that global route gives double width and spacing, whose wide wires meet at joins that are not rectangles. The non-default rule is therefore the main cause of the slow route, and the next route needs clock nets with the default width (double spacing only, or no rule). That has not been tried.

Against top-route-3 the layout differs in the floorplan (140,668 um2 against 153,460 um2, channels of repeater rows with M2 held at a 0.9 adjustment), in the 534 clock nets of double width and spacing on M4 to M7, and in the resistance-aware layer assignment of global route. Which of these makes the route slower was not tried.

Detailed route with the clock nets at default width (top-route-5, stopped)
--------------------------------------------------------------------------

top-route-5 routed top-grt-14 (the clock nets' rule at double spacing and default width, runs/top-cts.rst) in the build folder, with the route stage run by hand at 14 threads, one round of at most 64 passes. Pin access took 4 min 25 s. The router's counts after each pass, from its log:

==========  ==========================================  =========================================
Passes      violations                                  pass time
==========  ==========================================  =========================================
0 to 3      26,235, 3,791, 2,813, 647                   38.6, 58.0, 37.5, 20.6 min
4 to 11     530, 522, 518, 499, 489, 484, 475, 454      5.5, 2.1, 1.9, 2.1, 1.7, 1.7, 2.3, 4.6 min
12 to 19    454, 438, 406, 384, 353, 352, 335, 317      8.0, 5.1, 10.1, 11.2, 10.5, 1.6, 14.6, 14.6 min
==========  ==========================================  =========================================

Against top-route-4 the first pass left 26,235 violations against 43,273 and the second 3,791 against 17,795, so the double-width rule was the main cause of that route's slow start. From the fifth pass on the count fell by about 3% a pass, and the passes grew longer while the machine's load average read 2.6, 3.3 and 3.9 over the last 1, 5 and 15 minutes against 14 threads: the router then works only in the windows around the violations, and a few windows set each pass's length. On the branch the same router fell slowly in the same way and then dropped from 74 to 13 (branch-route-2, passes 12 to 13) and from 95 to 11 (branch-route-5, passes 15 to 16); no such drop came here by the twentieth pass. At 15 minutes a pass the 44 passes left could not end within the session, and the round saves its database only at its end, so the route was stopped after 4 h 19 min, in its twentieth pass. Its violation report was not written.

Where the violations stand
~~~~~~~~~~~~~~~~~~~~~~~~~~

The report of top-route-4's repeated first pass (above) holds 3,969 markers that name no clock net. Read with the same script, they lie in the west region (2,038; 218 more on the SRAM column's edge), the east strip (971) and over the branches (608, on M6 and M7), and only one in a channel. The 20 um tiles with most markers are all in the west region between the SRAM column and the branches: x 40 to 60 um at y 240 (379), 220 (215), 140 (205) and 160 (172), and x 20 to 40 um at y 240 (218). Most are M2 and M3 end-of-line keep-outs, M3 spacing and shorts on M2 to M6. These are the parts of the die that top-grt-13's congestion map shows fullest, with the list stage placed there.

A diagnostic route of top-grt-14 (top-route-diag-5: detailed_route with -drc_report_iter_step 1 and at most four passes, 14 threads, outside the flow, beside ci-I) repeated top-route-5's counts exactly (26,235 and 3,791 after the first two passes) and wrote the router's report after the second pass; it wrote none after the first. Read with the same script, its 3,791 markers lie in the west region (1,936; 190 more on the SRAM column's edge), the east strip (909), the north band (165) and along the branches (591), and 372 name a clock net. The 591 'over a branch' lie, all but 10, at x 55 to 60 um, that is on the branches' west edge at x = 57.02 um: shorts on M2 to M6 (about 520), cut spacing on V3 to V6 and spacing against the branch. In the west tiles with most markers (x 40 to 60 um, y 220 to 260 um) 211 of 560 lie at x = 57 um, and their sources are mostly u_list's cells and nets, the branch copies themselves and the branch_cand and pair_data nets. The branch abstract has 389 of its 492 signal pins on that edge, all on M4, 0.096 um apart (every second M4 track) over 72.4 um of its 89.1 um height, and the top's placement reaches the edge. So the route's hardest places are the four branches' west pin walls, where every second M4 track ends on a pin beside the list stage's cells, and the dense rows of the east strip (cell area 0.65 to 0.79 of the row area in the 20 um tiles at x 320 to 340 um, y 200 to 320 um, on top-grt-14's database; the narrow tiles at the east edge read up to 1.07, since a probe script counted each cell in the tile of its centre). Whether the slow tail of top-route-5 lies there too was not read: the diagnostic route's later reports come after this record.

Lower layers, pin walls and narrower channels (top-grt-15, top-route-6, top-place-11, top-cts-21)
-------------------------------------------------------------------------------------------------

The markers of top-route-diag-5 were mostly M2 and M3 end-of-line keep-outs, M3 spacing and shorts, and global route had used 28% of M2's tracks and 36% of M3's over the die against 13% of M4's, 11% of M6's and 10.5% of M7's. Two changes to global route were written (flow/det_top/grt_begin.tcl): a share of each named layer's tracks kept from the global router for pin access (design(layer_adjustments)), and pin walls, a strip 3 um wide west of each branch where M3 and M5 keep 80% of their tracks from it, so that the wires that enter the branch pins find room to turn there (design(pin_wall)).

top-grt-15 ran global route on top-cts-17's database in a build folder of its own with M2 at 0.45 and M3 at 0.40 and the pin walls. The derated resources fell to 675,989 on M2 and 1,070,858 on M3, against 906,943 and 1,429,043 in top-grt-14. The router could not remove its overflow: after 55 minutes it stood in the 29th of 50 extra iterations, against 15 iterations and 10.5 minutes for top-grt-14, and it was stopped there. The west region has no lower-layer tracks to spare, so design(layer_adjustments) stays unset; the pin walls stay set.

A probe script (chanuse) summed the global route guides of top-grt-14 by channel and layer:

==========================  ==============  ==============  ==============
Channel                     M2 (um)         M4 (um)         M6 (um)
==========================  ==============  ==============  ==============
channel 0-1                 2,575           5,572           1,087
channel 1-2 (middle)        3,370           14,841          2,598
channel 2-3                 3,040           5,008           2,136
==========================  ==============  ==============  ==============

Over the channels' length of 262.76 um, the busiest (channel 1-2) used about 57 of its 250 M4 tracks and 10 of its 187 M6 tracks. The 12 um channels therefore hold far more routing than the crossings take, while the two regions that the route could not finish are full. The floorplan now gives the channels 6 um (the specification allows at most 12 um), and the 18 um of height that this gives back widens the west region from 36.0 to 68.5 um and the east strip from 15.0 to 32.5 um within the 142,000 um2 goal; the placement density falls from 0.60 to 0.55, since the regions then stand at 41% (west) and 46% (east) of their rows.

top-route-6 started the same route as top-route-5 on top-grt-14 (a copy of its database, 14 threads) with round 0 bounded at ten passes, so that the round saves a database within a session. Its counts repeated top-route-5's exactly (26,235 after the first pass, 3,791 after the second); the machine was restarted in its third pass, which ended the run without a database.

top-place-11 placed the narrower channels in a build folder of its own, on the same synthesis and branch view: a die of 364.88 x 387.63 um (141,438 um2), a core of 363.80 x 386.55 um, west region 68.53 um, east strip 32.51 um, north band 12.15 um, with 5,904, 4,770 and 507 um2 of cells in the west, east and north regions. Placement ended with 83,942 cells and WNS -96.6 ps on two endpoints, det_rst_n to the port gates of llr_valid and prior_ready, and moved 4 logic cells out of the channels. The cells spread over the whole width of the west region, clustered at mid-height.

top-cts-21 built the clock tree on it (2,599 s). It was worse than top-cts-17 on the old floorplan in three ways: 44 of 124 clock gates lay more than 15 ps from their registers' mean (worst 49.6 ps, mean insertion 560.0 ps); two SRAM leads fell outside the plan (u_bundle/g_pair[2] lo at 49.7 ps at SS and 7.7 ps at FF, its tap 80 um away, and u_prior_buf hi at 71.7 and 23.7 ps); and hold repair added 12,275 buffers and 18 more (848 and 3,144 in top-cts-17) for 10,738 endpoints, the worst -102.3 ps at the scan input of u_merge/g_lambda[1].entry3[24]. Setup stood at -62.3 ps, from u_east_reset/delay_q[2] to llr_valid (-61.7 ps) and prior_ready (-55.7 ps), and from llr_ready to u_llr/element_taken (-21.1 ps). Its global route was started and ended by the same machine restart. The wider floorplan is therefore not yet judged on routing, and its clock tree needs work before a route.

Diagnostic routes of the 6 um channels (top-route-diag-6 and 7)
----------------------------------------------------------------

top-route-diag-6 runs the first two passes of the detailed router on top-grt-16 (10 threads, outside the flow, the router's report after each pass), for comparison with top-route-5's 26,235 and 3,791 violations after its first two passes on the 12 um channels. top-route-diag-7 ran the first pass on top-grt-17 (the chains in gate order) at 5 threads beside it; at 23 and 18 GB of memory the two left 6 GB free, so top-route-diag-7 was stopped after 53 minutes, before its first count. OpenROAD holds the log of top-route-diag-6 in its buffer: 90 minutes after the router started (14.2 CPU hours against about 8.4 for the pin access and first pass of top-route-5) it had written no count, and at 3 h 04 min and 29 CPU hours, near the session's end, still none, so the session's end stops it. The floorplan's effect on the detailed route is therefore not known. Against top-route-5's 38.6 and 58.0 minutes at 14 threads for its first two passes, these two passes are slower by the CPU time alone; whether that comes from the layout or from the thread count and the runs beside it was not separated. A next diagnostic route should write its log unbuffered (or read the router's per-pass report files) and run alone at 14 threads.

Diagnostic route of top-grt-20 (top-route-diag-8)
-------------------------------------------------

top-route-diag-8 runs the first three passes of the detailed router on top-grt-20 (the HB hold cells and the SRAM clock chains, runs/top-cts.rst) outside the flow, at 6 threads beside the branch's detailed route, under a terminal so that its log is written as it goes. Pin access took about 8 minutes. The first pass took 47 min 16 s (4 h 36 min of CPU) and peaked at 22.2 GB::

    Completing 100% with 15131 violations.
    [INFO DRT-0199]   Number of violations = 22949.
    Total wire length = 797453 um.

Against top-route-5 on the 12 um channels, whose first pass left 26,235 violations, the 6 um channels with the wider west region leave 22,949, 13% fewer. The router wrote no report after the first pass, as in top-route-diag-5. The second pass took 82 min at 6 threads and left 2,928 violations against top-route-5's 3,791, 23% fewer, with 794,985 um of wire::

    [INFO DRT-0199]   Number of violations = 2928.
    [INFO DRT-0267] cpu time = 08:01:44, elapsed time = 01:22:01, memory = 21519.97 (MB), peak = 23792.78 (MB)

Its report, read with a short script by the markers' centres, puts 1,616 in the west region between the SRAM column and the branches, 844 in the east strip, 290 on the branches' west edges (x 66 to 70.5 um), 123 in the north band, 53 on the SRAM column and 2 in the channels, and 270 name a clock net. The commonest are M2 end-of-line keep-outs (690), M2 and M3 rechecks (528), M3 spacings (217), V6 cut spacings (192) and M2 to M4 shorts (311). The 20 um tiles with most markers lie in the west region at mid-height: x 40 to 60 um at y 220 um (218), x 20 to 40 um at y 220 um (150), and x 40 to 60 um at y 120 and 200 um (93 and 92), the same part of the die that top-route-diag-5 found fullest, beside the list stage. The pin walls and the wider west region thus took about a quarter off the early counts, while the west region at mid-height still holds more than half of the markers. The third pass took 40 min 48 s and left 1,847 violations against top-route-5's 2,813 after its third, 34% fewer; the session's whole run took 2 h 50 min (16.6 CPU hours) and peaked at 23.8 GB. Of its markers 1,139 lie in the west region, 412 in the east strip, 249 on the branches' west edges, 34 in the north band, 11 on the SRAM column and 2 in the channels; end-of-line keep-outs (583), rechecks (349), shorts (314) and metal spacings (297) lead.

==========  ======================  ======================
Pass        top-route-5 (12 um)     top-route-diag-8 (6 um)
==========  ======================  ======================
0           26,235                  22,949
1           3,791                   2,928
2           2,813                   1,847
==========  ======================  ======================

Whether the route converges was not run: a whole route of this design takes longer than a session at this speed, and the round saves its database only at its end.

Whole route of top-grt-20 (top-route-10)
----------------------------------------

The route stage ran on top-grt-20 (a copy of its database in a trial folder, scripts of ecb27db) in one round of at most 64 passes, the router pinned at 8 threads (flow/det_top/route_begin.tcl) and its report written after every pass (design(route_report_step)). It ran beside branch-route-10, branch-signoff-10 and the branch trials, and took 15,821 s (4 h 24 min) with a peak of 26.2 GB. Its first three passes repeated top-route-diag-8 at 6 threads to the marker, report for report, so on this database the thread count did not change the route. The counts after each pass:

==========  ==========================================================  ==============================
Passes      violations                                                  pass time
==========  ==========================================================  ==============================
0 to 3      22,949, 2,928, 1,847, 265                                   47.7, 67.7, 36.2, 16.2 min
4 to 15     231, 225, 223, 220, 220, 219, 213, 209, 207, 193, 192, 192  about 1 min each
16 to 28    184, 174, 166, 146, 141, 138, 106, 106, 106, 112, 102, 102, 93   1 to 3 min each
29 to 63    26, 18, 17, 17, then 16 from the 33rd pass on                0.2 to 3.5 min each
==========  ==========================================================  ==============================

Against top-route-5 on the 12 um channels (647 after the fourth pass, 317 after the twentieth, in passes of up to 15 minutes), the fourth pass left 265 and the tail ran in passes of about a minute. The router ended with 794,949 um of wire and 944,972 vias, and the antenna check found nothing.

The reports show where the tail stood. After the second pass (2,928) the markers lay as in top-route-diag-8: 1,963 west of the branches' west edge at x = 69.066 um, of which 1,247 at the heights of the four branches' pin bands (736 at u_branch1's, y 205 to 247 um), and 847 in the east strip; u_list's nets were named in 1,579 of the west markers. After the 18th pass all 166 lay within a micron of the branches' west edge, 165 of them shorts on M2 to M6, 147 against the branch instances themselves: wires and vias that reach a pin of the branch inside its outline, where the branch abstract obstructs every layer. The 16 left at the end are all on M6 at that edge: six metal spacings and six end-of-line spacings at x 69.035 to 69.066 um between a top wire end and the branch's M6 obstruction, and four shorts reaching up to 0.1 um into the outline (nets pair_valid[1], pair_store_lane[3], net12765, net12767, net12775, net14104 and net14895, at u_branch0 to u_branch3). The branch's west pins fill every second M4 track over the bands, so every M4 track at the edge ends on a pin or lies between two, and a wire can only arrive on its pin's own track; and the abstract, written with every occupied layer obstructed over the whole outline (flow/lib/views.tcl), leaves the router no room inside the edge, although no cell stands in the branch's 0.54 um core margin (which of the branch's own shapes lie there was not read). No ECO rule takes these 16. Two causes are open for the next build: the pin spacing of the branch (a trial with three tracks is in runs/branch-route.rst) and the abstract's obstruction at the pin edge.

ECO, finish and sign-off of top-route-10 (top-eco-1, top-signoff-1)
-------------------------------------------------------------------

The ECO stage, the finish stage and the GDS then ran in the same trial folder on the scripts of d15eaa3, with the routed branch's views and GDS of branch-route-10 and branch-eco-14 (flow/lib/eco.tcl, final.tcl and gds.sh run by hand, 12 threads). The top's timing stages before the route had used branch-grt-9's views, whose abstract has the same pins line for line; the ECO stage and everything after it timed the branches by their routed views. The ECO stage (top-eco-1, 316 s) read setup -30.7 ps on 39 endpoints and hold -2.6 ps on 2 endpoints on the extracted parasitics, made 1,039 cells faster and 155 slower (SLVT 1,039 of 95,057 cells, 1.1%), and its judge read setup +10.9 ps and hold +2.3 ps. Its clock slew step found 27 clock drivers over 57 ps at TT. The finish stage took 77 s and the GDS 28 s. The layout picture (top_route.png) is of this database.

.. image:: top_route.png

The own post-layout checks (`python3 scripts/checks/post_layout.py --build build` in the trial folder) ran beside the sign-off:

- flat timing (flat-timing-top-1, both levels' netlists and parasitics): func setup -7.0 ps at SS on 1 endpoint, func hold -4.4 ps at SS and -0.1 ps at FF on 1 endpoint each, shift hold -314.7 ps at SS (14 endpoints, the toggle synchronizers) and capture hold -16.1 ps (3 endpoints); shift and capture meet setup; 2,738 drivers without parasitics in each session (the top ports' nets);
- port clock (port-clock-top-1): every SRAM lead within plan, 73.2 to 97.4 ps at SS and 48.1 to 62.4 ps at FF; det_clk port registers from 372.3 to 548.8 ps at SS (worst u_llr/out_valid -120.7 ps) and 232.6 to 335.0 ps at FF (-75.0 ps) against 47.2 ps; apb_clk port registers pass; the branch's check (port-clock-branch-10) passed 21 of 21;
- layout targets: 25 passed and 6 failed, all six M2 runs over 20 um in the three channels (24, 35 and 24 nets, mostly u_bus_north and u_bus_south); no withdrawn macro in either final netlist;
- memory map 41 of 41 and four-state on the RTL 11 of 11.

The scan shift checks of both levels and four-state on the final netlists first stopped in their simulator builds: the ECO stages' swaps had left RVT cells (8 in the branch, 155 in the top), and the cell models held LVT and SLVT only. The models now take the RVT Liberty too and the clock gate and physical cell stubs have RVT names (scripts/checks/scan_shift_cells.sh, tb/scan_shift_cells.v), and the models are made again when the list of Liberty files changes, not only when a file is newer. Run again (scan-shift-branch-2, scan-shift-top-2, four-state-netlist-2), the branch's scan shift passed 4 of 4 chains and four-state on the netlists 11 of 11, while the top's scan shift failed all 21 chains: its trace breaks the 16 branch chains at branch_scan_out[0] to [15] after 1,433 or 1,434 flops and the top's five after 3,139, 3,140 or 166 flops, and the simulation then measures no chain. That was not traced; its last pass was on top-route-3, before the top's scan outputs were gated with scan_en (signoff/pending).

`signoff run signoff/det_top.toml -j 6 --record` on it (top-signoff-1) ran in the trial folder's checkout (d15eaa3), which has no lock beside it, so lock was not applicable there; `signoff run --only lock` in the project's checkout is the lock's check. It took 82 minutes, drc the longest (4,919 s over 289 of the die's 1,443 windows, no judged marker), and ended SIGNOFF FAIL with 16 checks passing:

- pass: design, bench (16 of 16), structure, grid, equiv, coverage, crossings, macros, parasitics, corners, power, constrained, sdc and mutants; func setup +10.9 ps at SS (u_list/operand_y[66] to u_list/g_cancel[1].qq[14]) and hold +5.0 ps at FF (+9.1 ps at SS);
- the only fail of size, placement, lvs, gatesim and levels is that their pending rows had nothing left to cover, so the rows went: 79,250 cells, buffers and ties aside, within the 108,000 ceiling, every cell within 12.42 um of a tap, LVS on the merged GDS with no short, no open and no untapped well, the gate-level simulation of the final netlist passing, and the branch run of branch-signoff-10 passing on the same GDS and RTL; drc and goals pass, and power reads 200.2 mW;
- ir could not place one VSS source: signoff/det_top.power.toml still held the bump landings of a wider die. Regenerated from the grid stage's bump list (20b1cdb) and run again alone (top-ir-2, `signoff run --only ir --out ...`), the static drop is 1.50% on VDD (10.5 mV at u_bundle/g_pair[0] lo) and 1.28% on VSS (8.96 mV at u_branch2) against 2.5%, and that row went too;
- open on pending rows: electrical (21 slew pins at SS, 28 ports without a port buffer), slack (shift hold -314.7 ps at the toggle synchronizers, removal -16.1 ps at u_apb_reset), clocks (port register skew 115.8 ps at SS, 33 clock pins over 60 ps at TT), routing (the route's 16) and rtl (the tool row's 676 differences, repeated);
- fail with no row: exceptions, since set_false_path -to scan_out* matches no path in func; it now has a row.

The false path to the scan outputs was then dropped from the functional SDC, and `signoff run --only exceptions,constrained,sdc` on the same database (top-exceptions-1, 24 minutes) passed all three: constrained 26 of 26, sdc 30 of 30, and exceptions with 15 exceptions against 16, its only fail the pending row that had nothing left to cover, which went. The timed and excepted endpoints are those of top-signoff-1 (83,505 and 485), so no timing figure changes; the SDC enters every stage's inputs, so the next make of the top runs its stages again.
