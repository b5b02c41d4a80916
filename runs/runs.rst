Runs
====

Each row is one run of the flow on the committed scripts, at SS with ideal clocks, 28 ps setup uncertainty and 5% derates (10% on the SRAMs). Slack is in ps. Area is the standard-cell area of the level, macros excluded. Stages not reached are left blank.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - branch-place-1
     - det_branch
     - detailed placement
     - -25.3
     - -391
     -
     -
     -
     - 96,272
     - 11,626
     - :doc:`branch-place`
   * - branch-place-2
     - det_branch
     - detailed placement
     - -75.6
     - -1,987
     - -8.1
     -
     -
     - 97,013
     - 11,688
     - :doc:`branch-place`
   * - top-gplace-1
     - det_top
     - global placement
     - -1,170.6
     - -535,373
     -
     - 70% of tiles (placer estimate)
     -
     - 73,604 (synthesis)
     - 9,430 (synthesis)
     - :doc:`top-place`
   * - top-place-2
     - det_top
     - global placement; detailed placement stopped (RSZ-0025)
     - -1,014.9
     - -431,881
     -
     -
     -
     - 73,604 (synthesis)
     - 9,430 (synthesis)
     - :doc:`top-place`
   * - branch-place-3
     - det_branch
     - detailed placement
     - +23.5
     - 0
     -
     -
     -
     - 67,450
     - 8,921
     - :doc:`branch-place`
   * - top-place-3
     - det_top
     - detailed placement, without the list stage pipeline
     - -1,393.0
     - -42,931
     -
     -
     -
     - 87,030
     - 12,285
     - :doc:`top-place`
   * - top-place-4
     - det_top
     - detailed placement
     - -683.5
     - -32,479
     -
     -
     -
     - 78,472
     - 11,319
     - :doc:`top-place`
   * - top-place-5
     - det_top
     - detailed placement
     - -139.7
     - -691
     -
     -
     -
     - 82,912
     - 11,829
     - :doc:`top-place`
   * - branch-route-1
     - det_branch
     - GDS, whole sign-off run
     - +31.3 (signoff, extracted)
     - 0
     - -36.7 (shift, scan_in[3])
     - 0 (global route)
     - 0 (router), DRC check passed
     - 74,804
     - 9,604
     - :doc:`branch-route`
   * - top-cts-1
     - det_top
     - clock tree
     - -215.0
     - -146,477
     - -338.6
     -
     -
     - 82,912 placed, 14,708 inserted by repair
     -
     - :doc:`top-route`
   * - top-place-6
     - det_top
     - detailed placement, reset split at the stack
     - -110.1
     - -586
     -
     -
     -
     - 82,903
     - 11,830
     - :doc:`top-place`
   * - top-cts-2
     - det_top
     - clock tree
     - -286.4
     - -2,842
     - -308.0
     -
     -
     - 82,903 placed, 14,718 hold buffers
     -
     - :doc:`top-route`
   * - top-grt-1
     - det_top
     - global route, slew repair only
     - -306.4
     - -7,666
     - -318.6
     - 0
     -
     -
     -
     - :doc:`top-route`
   * - top-route-1
     - det_top
     - detailed route, ended with the session in its fourth pass
     -
     -
     -
     -
     - 1,822 after the third pass
     -
     -
     - :doc:`top-route`
   * - top-route-2
     - det_top
     - detailed route in four passes, final, GDS, sign-off
     - -302.2
     - -7,129
     - -347.7
     - 0
     - 15
     - 79,163 (sign-off count, buffers and ties aside)
     - 13,638
     - :doc:`top-route`
   * - branch-eco-2
     - det_branch
     - ECO, stopped in detailed route (DRT-1231)
     -
     -
     -
     -
     - 487 after the first pass
     - 74,804 plus 190
     -
     - :doc:`branch-route`
   * - synth-booth-1
     - det_branch
     - synthesis
     -
     -
     -
     -
     -
     - 68,972
     - 8,549 (with the four macros' wrappers)
     - :doc:`branch-place`

   * - branch-route-2
     - det_branch
     - rebuilt from synthesis: detailed route, final, GDS, views, sign-off
     - +16.3
     - 0
     - +1.0
     - 0
     - 0
     - 66,626 (sign-off count, buffers and ties aside)
     - 9,621
     - :doc:`branch-route`

   * - top-place-7
     - det_top
     - detailed placement (on branch-route-2's placed view)
     - -113.9
     - -1,042
     - 
     - 
     - 
     - 83,081
     - 
     - :doc:`top-route`
   * - top-cts-3
     - det_top
     - clock tree with north and east regions (set aside)
     - -369.6
     - -35,847
     - -843.7
     - 
     - 
     - 
     - 
     - :doc:`top-route`
   * - top-cts-4
     - det_top
     - clock tree, single tree
     - -147.6
     - -4,939
     - -237.5
     - 
     - 
     - 
     - 
     - :doc:`top-route`
   * - top-grt-2
     - det_top
     - global route
     - -396.1
     - -37,410
     - -244.9
     - 0
     - 
     - 
     - 
     - :doc:`top-route`
   * - top-route-3
     - det_top
     - rebuilt on branch-route-2 (top-place-7, top-cts-4, top-grt-2): detailed route in four passes, final, GDS, sign-off
     - -212.1
     - -9,903
     - -285.5
     - 0
     - 22
     - 79,163 (sign-off count, buffers and ties aside)
     - 13,469
     - :doc:`top-route`
   * - branch-grt-3
     - det_branch
     - rebuilt from the floorplan (core 261.68 um wide, every input buffered): global route stopped on overflow
     - 
     - 
     - 9.6 (tree stage)
     - 95 (west edge, element bus port buffers)
     -
     -
     -
     - :doc:`branch-route`
   * - top-place-8
     - det_top
     - new floorplan (channel rows, 140,668 um2 die), detailed placement
     - -136.4
     - -276
     -
     -
     -
     - 84,932
     - 12,040
     - :doc:`top-floorplan`
   * - top-place-9
     - det_top
     - detailed placement, det_rst_n on a repeater chain along the middle channel
     - -16.4
     - -27
     -
     -
     -
     - 85,398
     - 12,078
     - :doc:`top-floorplan`
   * - top-cts-6
     - det_top
     - designed clock tree with branch clock feeds; stopped in hold repair at the 20% buffer cap (RSZ-0060)
     - -164.9
     -
     - -169.1 (before repair)
     -
     -
     -
     -
     - :doc:`top-floorplan`
   * - top-cts-7
     - det_top
     - designed clock tree, hold repair capped at 50%; timed by branch views estimated from branch-route-3's global route
     - -164.4 (det_rst_n through the test-mode bypass, timed by the flow with test_mode free)
     - -1,116
     - -110.2 (21,058 hold buffers)
     -
     -
     -
     -
     - :doc:`top-floorplan`
   * - branch-route-3
     - det_branch
     - rebuilt from placement (inputs buffered where they meet logic): detailed route in 4 h 18 min, final, GDS, views, whole sign-off (SIGNOFF OPEN, 25 passed)
     - -23.2
     - -23
     - -3.6
     - 0
     - 0
     - 69,016 (synthesis)
     - 9,678
     - :doc:`branch-route`
   * - branch-grt-4
     - det_branch
     - new build folder, committed grid (M5 every 5.4 um): synthesis to global route
     - -9.4
     - -32
     - 9.4
     - 0
     -
     - 69,020 (synthesis)
     -
     - :doc:`branch-route`
   * - branch-grt-5
     - det_branch
     - M5 straps every 2.7 um: synthesis to global route; SRAM leads at SS 73.0 to 86.5 ps
     - -17.0
     - -21
     - 7.1
     - 0
     -
     - 69,020 (synthesis)
     -
     - :doc:`branch-route`
   * - top-place-10
     - det_top
     - new build folder: synthesis to detailed placement, as top-place-9
     - -16.4
     - -27
     -
     -
     -
     -
     -
     - :doc:`top-cts`
   * - top-cts-9
     - det_top
     - designed clock tree as committed; timed by views of branch-grt-4
     - -165.1
     - -754
     - -163.8 (20,401 hold buffers)
     -
     -
     -
     -
     - :doc:`top-cts`
   * - top-grt-5
     - det_top
     - global route of top-cts-9; no M7 guide over any branch
     - -520.7
     - -865,418
     - -468.7
     - 0
     -
     -
     -
     - :doc:`top-cts`
   * - top-cts-10
     - det_top
     - clock gates hung again by their registers' mean arrival
     - -165.2
     - -759
     - -160.0 (11,421 hold buffers)
     -
     -
     -
     -
     - :doc:`top-cts`
   * - top-grt-6
     - det_top
     - global route of top-cts-10 with M7 open over the branches
     - -220.5 (det_rst_n to llr_valid)
     - -14,391
     - -201.7
     - 0
     -
     -
     -
     - :doc:`top-cts`
   * - top-cts-11
     - det_top
     - gate buffers and 100 um reach; stopped at its end on a Tcl error after the script was edited during the run, nothing saved
     -
     -
     -
     -
     -
     -
     -
     - :doc:`top-cts`
   * - top-cts-12
     - det_top
     - committed tree stage (gate balance and gate buffers), test_mode held at 0 after the tree
     - -12.0
     - -39
     - -147.7 (12,960 hold buffers)
     -
     -
     -
     -
     - :doc:`top-cts`
   * - top-grt-7
     - det_top
     - global route of top-cts-12
     - -92.3 (u_list, skew between two gated subtrees)
     - -11,338
     - -159.4
     - 0
     -
     -
     -
     - :doc:`top-cts`
   * - branch-cts-6
     - det_branch
     - SRAM leads aimed at 120 ps at SS
     - 0.0
     - 0
     - +7.5 (5,587 hold buffers)
     -
     -
     -
     -
     - :doc:`branch-route`
   * - branch-grt-6
     - det_branch
     - global route of branch-cts-6
     - -20.6
     - -25
     - +9.2
     - 0
     -
     - 75,225
     -
     - :doc:`branch-route`
   * - top-cts-13
     - det_top
     - second gate balance after clock net repair, early leaves delayed, 160 um SRAM reach (not kept)
     - -48.5
     - -290
     - -146.3 (11,628 hold buffers)
     -
     -
     -
     -
     - :doc:`top-cts`
   * - branch-route-5
     - det_branch
     - detailed route in rounds; round 0 of 30 passes kept, repair round stopped by hand
     -
     -
     -
     -
     - 1 (short, elem_data[88] against VDD on M3)
     -
     -
     - :doc:`branch-route`
   * - branch-eco-5
     - det_branch
     - threshold-voltage swap on branch-route-5
     - +14.6 (-43.2 before)
     -
     - +3.1 (-3.0 before)
     -
     -
     - 75,043
     -
     - :doc:`branch-eco`
   * - top-cts-14
     - det_top
     - SRAM clock feeds (a buffer of its own at the tapped net's driver), placement at 0c888f4, branch-route-5's views
     - -4.1
     - -7
     - -89.4 (847 hold buffers)
     -
     -
     -
     -
     - :doc:`top-cts`
   * - top-grt-8
     - det_top
     - global route of top-cts-14, slew and capacitance repair only
     - -76.3 (u_list/estimate[8] to operand_y[21])
     - -8,263
     - -93.7
     - 0
     -
     -
     -
     - :doc:`top-cts`
   * - top-cts-15
     - det_top
     - as top-cts-14, with a second hold repair at the end of the stage
     - -31.3
     -
     - +7.9 (7,599 hold buffers)
     -
     -
     -
     -
     - :doc:`top-cts`
   * - top-grt-9
     - det_top
     - global route of top-cts-15 with setup and hold repair; hold repair not finished at the record
     - -68.5 after setup repair (-159.4 before)
     - -4,033 (endpoints)
     - -79.0 before hold repair
     - 0
     -
     -
     -
     - :doc:`top-cts`
   * - branch-eco-6
     - det_branch
     - ECO fixes on branch-route-5 (four registers off trunk clock nets, one slew repair, the short's nets), stopped by hand in the second route pass
     -
     -
     -
     -
     - 436 after the first pass
     -
     -
     - :doc:`branch-eco`
   * - branch-eco-7
     - det_branch
     - the same, one route session; stopped twice on DRT-1231 in the third pass, stopped by hand
     -
     -
     -
     -
     - 288 after the second pass
     -
     -
     - :doc:`branch-eco`
   * - branch-eco-8
     - det_branch
     - short fix by the supply via stack only; took the rail's M1 to M2 via array too, stopped before sign-off
     -
     -
     -
     -
     -
     -
     -
     - :doc:`branch-eco`
   * - branch-eco-9
     - det_branch
     - short fix by the supply via stack (four shapes), then the swap as branch-eco-5
     - +14.6 (-43.2 before)
     -
     - +3.1 (-3.0 before)
     -
     -
     - 75,043
     -
     - :doc:`branch-eco`
   * - branch-cts-7
     - det_branch
     - registers off trunk clock nets (four moved)
     - 0.0
     - 0
     - +9.7
     -
     -
     -
     -
     - :doc:`branch-route`
   * - branch-grt-7
     - det_branch
     - global route of branch-cts-7, slew repair with 10% margin
     - -30.4
     - -47
     - +7.1
     - 0
     -
     -
     -
     - :doc:`branch-route`
   * - branch-route-6
     - det_branch
     - detailed route in rounds; round 0 of 30 passes kept, repair round stopped by hand
     -
     -
     -
     -
     - 3 (two M3 spacings to VSS, one M3 short to VDD, at the west pin edge)
     -
     -
     - :doc:`branch-route`
   * - branch-eco-10
     - det_branch
     - the three supply via stacks taken off, then the swap
     - -0.3 (-51.6 before)
     -
     - +3.2 (-5.6 before)
     -
     - 0
     - 75,030
     -
     - :doc:`branch-route`
   * - top-cts-16
     - det_top
     - as top-cts-15, HB delay cells free for the second hold repair
     - -4.1
     - -7
     - +8.9 (3,992 hold buffers)
     -
     -
     -
     -
     - :doc:`top-cts`
   * - top-grt-10
     - det_top
     - global route of top-cts-16, double-width clock nets, setup and hold repair
     - -14.0 (-78.3 before repair)
     - -62
     - +7.6 (-26.1 before repair)
     - 0
     -
     -
     -
     - :doc:`top-cts`
   * - top-cts-17
     - det_top
     - as top-cts-16, on the views of branch-eco-10 (build folder)
     - -4.1
     - -7
     - +8.9 (3,992 hold buffers)
     -
     -
     -
     -
     - :doc:`top-cts`
   * - top-grt-11
     - det_top
     - global route of top-cts-17 as top-grt-10 (build folder)
     - -72.0 (-58.8 before repair, -15.9 after setup repair)
     - -2,624
     - -14.6 (1,204 hold buffers)
     - 0
     -
     -
     -
     - :doc:`top-cts`
   * - branch-cts-8
     - det_branch
     - clock tree, rebuild from synthesis on a new machine (dea883e)
     - 0.0
     - 0
     - +9.7
     -
     -
     -
     -
     - :doc:`branch-route`
   * - branch-grt-8
     - det_branch
     - global route with repair
     - -30.4
     - -46.9
     - +7.1
     - 0
     -
     -
     -
     - :doc:`branch-route`
   * - branch-route-7
     - det_branch
     - detailed route, one round of 30 passes at 10 threads; the ECO's edits stopped
     -
     -
     -
     -
     - 10
     -
     -
     - :doc:`branch-route`
   * - top-place-12
     - det_top
     - detailed placement, 6 um channels (build folder)
     - -96.2
     - -186.3
     -
     -
     -
     - 83,942
     - 11,945.9
     - :doc:`top-floorplan`
   * - top-place-13
     - det_top
     - detailed placement, region reset stages held at their regions' centres
     - -17.2
     - -17.2
     -
     -
     -
     - 84,271
     - 11,969.3
     - :doc:`top-floorplan`
   * - top-place-14
     - det_top
     - stitch and detailed placement, chains in gate order
     - +1.4
     - 0
     -
     -
     -
     - 84,283
     - 11,975.7
     - :doc:`top-cts`
   * - top-cts-22
     - det_top
     - clock tree of top-place-12 with branch-grt-8's views (trial folder)
     - -62.3
     -
     - +8.1 (12,283 hold buffers)
     -
     -
     -
     -
     - :doc:`top-cts`
   * - top-cts-23
     - det_top
     - clock tree of top-place-14 with branch-grt-8's views (trial folder)
     - -90.0
     - -348.6
     - +10.0 (4,724 hold buffers)
     -
     -
     -
     -
     - :doc:`top-cts`
   * - top-grt-16
     - det_top
     - global route of top-cts-22 with pin walls (trial folder)
     - 0.0
     - 0
     - +5.0 (51 hold buffers)
     - 0
     -
     -
     -
     - :doc:`top-cts`
   * - top-grt-17
     - det_top
     - global route of top-cts-23 (trial folder)
     - -22.2
     - -40.9
     - +5.0 (57 hold buffers)
     - 0
     -
     -
     -
     - :doc:`top-cts`
   * - top-place-15
     - det_top
     - stitch (windows of 16) and detailed placement of top-place-13's global placement (trial folder)
     - +1.2
     - 0
     -
     -
     -
     -
     -
     - :doc:`top-cts`
   * - top-cts-24
     - det_top
     - clock tree of top-place-15 with branch-grt-8's views (trial folder)
     - -18.2
     - -36.2
     - +9.9 (8,055 hold buffers)
     -
     -
     -
     -
     - :doc:`top-cts`
   * - branch-cts-9
     - det_branch
     - clock tree, rebuild from synthesis on a new machine (a13978a)
     - 0.0
     - 0
     - +9.7
     -
     -
     -
     -
     - :doc:`branch-route`
   * - branch-grt-9
     - det_branch
     - global route with repair
     - -30.4
     - -46.9
     - +7.1
     - 0
     -
     -
     -
     - :doc:`branch-route`
   * - branch-route-8
     - det_branch
     - detailed route, one round of 30 passes at 8 threads
     -
     -
     -
     -
     - 10
     -
     -
     - :doc:`branch-route`
   * - branch-cts-10
     - det_branch
     - clock tree on the grid without west-edge stacks (9f5990d)
     - 0.0
     - 0
     - +9.7
     -
     -
     -
     -
     - :doc:`branch-route`
   * - branch-grt-10
     - det_branch
     - global route with repair
     - -101.0
     - -149.8
     - +7.7
     - 0
     -
     -
     -
     - :doc:`branch-route`
   * - branch-route-9
     - det_branch
     - detailed route, one round of 30 passes at 8 threads; the ECO stage stopped on a short
     - -140.3 (extracted)
     -
     - -2.4
     -
     - 8
     -
     -
     - :doc:`branch-route`
   * - branch-cts-11
     - det_branch
     - clock tree, first hold repair with HB delay cells
     - -0.2
     - -0.4
     - +9.7 (3,010 hold cells)
     -
     -
     -
     -
     - :doc:`branch-route`
   * - branch-grt-11
     - det_branch
     - global route with repair
     - -2.3
     - -3.6
     - +9.8 (330 hold cells)
     - 0
     -
     - 72,343
     -
     - :doc:`branch-route`
   * - branch-route-10
     - det_branch
     - detailed route, one round at 8 threads, zero after five passes
     - +15.8 (extracted)
     -
     - -0.1
     -
     - 0
     -
     -
     - :doc:`branch-route`
   * - branch-eco-14
     - det_branch
     - threshold-voltage swap, finish, GDS and views
     - +15.8
     - 0
     - +3.1
     -
     - 0
     - 72,161
     -
     - :doc:`branch-route`
   * - branch-signoff-10
     - det_branch
     - whole sign-off, SIGNOFF PASS (27 checks)
     - +17.8
     - 0
     - +3.1
     -
     - 0
     -
     - 9,519.9
     - :doc:`branch-route`
   * - branch-grt-12
     - det_branch
     - global route with pins three tracks apart (trial, set aside)
     - -23.7
     - -88.2
     - +3.5 (876 hold cells)
     - 0
     - 
     - 
     - 
     - :doc:`branch-route`
   * - top-route-10
     - det_top
     - detailed route of top-grt-20, one round of 64 passes at 8 threads (trial folder)
     - 
     - 
     - 
     - 
     - 16
     - 
     - 
     - :doc:`top-route`
   * - top-eco-1
     - det_top
     - threshold-voltage swap on top-route-10 with the routed branch views, finish, GDS
     - +10.9
     - 0
     - +2.3
     - 
     - 16
     - 95,057
     - 
     - :doc:`top-route`
   * - top-signoff-1
     - det_top
     - whole sign-off of top-eco-1 (trial folder)
     - +10.9
     - 0
     - +5.0 (func); -314.7 (shift)
     - 
     - 16
     - 
     - 
     - :doc:`top-route`
   * - top-place-16
     - det_top
     - synthesis of a13978a, floorplan to detailed placement
     - +3.2
     - 0
     -
     -
     -
     - 83,835
     - 11,934.0
     - :doc:`top-cts`
   * - top-cts-25
     - det_top
     - clock tree of top-place-16 with branch-grt-9's views (trial folder)
     - -31.9
     - -51.8
     - +9.8 (15,463 + 1,090 hold cells)
     -
     -
     -
     -
     - :doc:`top-cts`
   * - top-grt-18
     - det_top
     - global route of top-cts-25, stopped with overflow
     -
     -
     -
     - not removed
     -
     -
     -
     - :doc:`top-cts`
   * - top-cts-26
     - det_top
     - clock tree, HB delay cells in the first hold repair (trial folder)
     - -31.5
     - -58.7
     - +10.0 (8,130 + 23 hold cells)
     -
     -
     -
     -
     - :doc:`top-cts`
   * - top-grt-19
     - det_top
     - global route of top-cts-26 with repair
     - -1.1
     - -1.1
     - +5.0
     - 0
     -
     -
     -
     - :doc:`top-cts`
   * - top-cts-27
     - det_top
     - clock tree, and a repeater chain for each SRAM clock pin (trial folder)
     - -37.3
     - -49.0
     - +10.0 (8,085 + 19 hold cells)
     -
     -
     -
     -
     - :doc:`top-cts`
   * - top-grt-20
     - det_top
     - global route of top-cts-27 with repair
     - +0.1
     - 0
     - +5.0
     - 0
     -
     -
     -
     - :doc:`top-cts`
   * - top-place-19
     - det_top
     - synthesis of a13978a, floorplan to detailed placement by make with branch-route-10's views, 29 port buffers at the end
     - +3.2
     - 0
     - 
     - 
     - 
     - 83,835 (before the 29)
     - 11,934.0
     - :doc:`top-route`
   * - top-cts-28
     - det_top
     - clock tree of top-place-19, scan outputs timed in func (stopped after the stage)
     - -4,019.0
     - -71,739.3
     - +10.0
     - 
     - 
     - 
     - 
     - :doc:`top-route`
   * - top-cts-29
     - det_top
     - clock tree of top-place-19
     - -39.3
     - -53.4
     - +10.0 (8,370 + 22 hold cells)
     - 
     - 
     - 
     - 
     - :doc:`top-route`
   * - top-grt-22
     - det_top
     - global route of top-cts-29 with repair, M7 kept off the branches' west edges
     - +0.1
     - 0
     - +5.0
     - 0
     - 
     - 95,377 (with taps)
     - 
     - :doc:`top-route`
   * - top-route-11
     - det_top
     - detailed route of top-grt-22 by make, one round of 64 passes at 12 threads
     - 
     - 
     - 
     - 
     - 10
     - 
     - 
     - :doc:`top-route`
   * - top-eco-2
     - det_top
     - threshold-voltage swap on top-route-11, finish, GDS, by make
     - +10.7
     - 0
     - +5.0
     - 
     - 10
     - 95,368
     - 
     - :doc:`top-route`
   * - top-signoff-2
     - det_top
     - whole sign-off of top-eco-2
     - +10.7
     - 0
     - +5.0
     - 
     - 10
     - 95,377
     - 13,161.8
     - :doc:`top-route`
   * - top-cts-30
     - det_top
     - clock tree of top-place-19 with a port register balance in the end hook (trial folder; stopped by a segmentation fault in the hook)
     - -39.3
     - -53.4
     - +7.3 (before the hook)
     - 
     - 
     - 
     - 
     - :doc:`top-route`
   * - branch-route-11
     - det_branch
     - rebuild by make from synthesis on the committed scripts (branch-cts-12: -0.2 ps, hold +9.7 ps; branch-grt-13: -2.3 ps, TNS -3.6 ps, hold +9.8 ps); detailed route, one round at 8 threads, zero after five passes
     - +15.8 (extracted)
     -
     - -0.1
     - 0
     - 0
     -
     -
     - :doc:`line-ends`
   * - branch-eco-16
     - det_branch
     - threshold-voltage swap and the supply pad trim (26,011 stacks), finish, GDS and views
     - +15.8
     - 0
     - +3.1
     -
     - 0
     - 72,161
     -
     - :doc:`line-ends`
   * - branch-signoff-11
     - det_branch
     - whole sign-off, SIGNOFF PASS (27 checks)
     - +18.4
     - 0
     - +3.1
     -
     - 0
     -
     - 9,519.9
     - :doc:`line-ends`
   * - top-place-20
     - det_top
     - synthesis to detailed placement by make with branch-route-11's placed views, 29 port buffers at the end
     - +3.2
     - 0
     -
     -
     -
     - 83,639 (before the 29)
     -
     - :doc:`line-ends`
   * - top-cts-31
     - det_top
     - clock tree of top-place-20 by make with the trimmed branch's views
     - -39.3
     - -53.4
     - +10.0
     -
     -
     - 95,372
     -
     - :doc:`line-ends`
   * - top-grt-23
     - det_top
     - global route with the M6 obstruction over the branches and the M7 keep-out 0.6 um inside their west edges
     - +0.2
     - 0
     - +5.1
     - 0
     -
     - 95,372
     -
     - :doc:`line-ends`

Placement runs leave the hold, overflow and DRC columns empty except where the placed report gave a figure. The det_top placement runs time the branches through an estimated view written from the placed branch database, so every top figure there is an estimate. The figures of top-route-2 are those of its sign-off run, with the routed clock trees and extracted parasitics; the branches are timed there by their routed views.

Other runs
----------

- branch-eco-3: the ECO stage on a copy of branch-route-2, with hold repaired on extracted parasitics (19 hold buffers, hold -35.8 ps before); detailed route stopped in its third pass on DRT-1231 at an untouched scan input, and the retry ran out of memory (:doc:`branch-eco`).
- synth-units-1: synthesis of both levels summed by unit (det_top's own logic 82,244 cells, 12,726 flops, 10,491 um2; det_branch 69,016 cells, 5,734 flops, 8,551 um2), for the specification's unit table.
- top-ir-1: the det_top grid's static drop estimated on top-route-3's layout and power, 24.8 and 26.2 mV for the first grid (as sign-off) and 10.2 and 9.4 mV for the new one (:doc:`top-ir`).
- top-gatesim-1 to 3 and top-compare-1: the gate-level backpressure trace, the bench fixed, the reset runs on a synthesized netlist and the lock-step RTL compare (:doc:`top-gatesim`, :doc:`top-rtl-compare`).
- handoff-1: the hand-off script on branch-route-2 and top-route-3, 21 items failed (:doc:`handoff`).
- route-rounds-test-1: the route stage's rounds, resume and stamp refusal on a small block of the installed flow's examples (:doc:`branch-route`).
- branch-ir-probe-1 and 2: static drop of branch-cts-4 and branch-cts-5 with the same estimated power, 1.28 and 0.72 mV (:doc:`branch-route`).
- top-grt-probe-1 to 5: the global router's M6 and M7 capacity over the branches with the abstract as built and with its obstructions cut back (:doc:`top-cts`).
- top-grt-probe-6 to 10: global route of top-cts-15 and top-cts-16 without repair, with each register's clock arrival and each clock net's guides dumped before and after; probe 8 (clock nets on M6 and M7 only) was stopped in the router's congestion iterations (:doc:`top-cts`).
- top-cts-probe-1 to 9 and top-cts-trial-1: clock tree trials on the new floorplan's placements (:doc:`top-floorplan`).
- top-route-4 and top-route-5: detailed routes of the closure floorplan's global routes, stopped (17,795 violations after two passes with double-width clock nets; 317 after twenty passes with default width) (:doc:`top-route`).
- top-route-diag-5: the first two passes of top-route-5 again with the router's report after each (:doc:`top-route`).
- top-grt-15: global route of top-cts-17 with lower-layer adjustments, stopped in its overflow iterations; top-route-6: top-route-5 repeated with round 0 bounded, ended by a machine restart in its third pass (:doc:`top-route`).
- top-place-11 and top-cts-21: the 6 um channels in a trial folder, repeated as top-place-12 and top-cts-22 (:doc:`top-route`).
- top-route-diag-8: the first three passes of the detailed router on top-grt-20, 22,949, 2,928 and 1,847 violations against top-route-5's 26,235, 3,791 and 2,813 (:doc:`top-route`).
- top-bench-1 and 2, copy-xfer-1 and 2, top-function-1: the reset mend's tests on the RTL before and after it, and the function checks of sign-off on the mend (:doc:`top-reset`).
- top-sdc-1, scan-shift-top-3, post-layout-2 and top-rtl-2: on top-route-10 with top-eco-1, the shift and capture SDCs with the crossings and the reset bypass (slack, constrained, exceptions, sdc and crossings pass), the scan trace through the output gates (21 of 21 chains), the own post-layout checks (9 of 9 against the pending list) and the rtl check alone (the tool row's 676 differences again) (:doc:`top-route`).
- top-grt-probe-11 and 12: global route without repair of top-place-20, as committed and with the M6 obstruction over the branches and the M7 keep-out 0.6 um inside their west edges; short-edge-gaps-branch-1 and 2: the line-end gap check on the branch's GDS before and after the supply pad trim, 3,764 M3 tip-to-side gaps of 21.0 nm and none (:doc:`line-ends`).
- flat-timing-top-3, port-clock-top-3 and the rest of post-layout-3: the own post-layout checks on top-route-11 with top-eco-2, 9 of 9 against the pending list; flat timing meets setup and hold in every mode (:doc:`top-route`).
