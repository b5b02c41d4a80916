det_top floorplan for closure
=============================

The first full pass (top-route-3) left the top's logic in a ring around the branch stack, whose channels were blocked for placement. Nets that crossed the stack ran unrepeated for 250 um or more, the reset's crossing headed the setup misses, and the clock tree spread the port registers over 325 ps. The floorplan was redrawn as the specification's Floorplan section now gives it, and each change was judged at placement and at the clock tree before routing.

Changes
-------

- The channels keep their rows. Global placement sees them under hard blockages, which are taken off once it has finished, so that repair buffers, crossing repeaters and clock buffers can stand there. After detailed placement any logic cell that the legalizer put into a channel is moved out while the channel's own cells are held in place.
- Global routing keeps 90% of M2 in the channels for pin access, so that the crossings run on M4 and M6.
- The list bay and its blockages are gone. The west region is the SRAM column behind the port band and one strip of logic east of it, sized at 54% with a growth of 1.21 from synthesis to routing.
- The eight top SRAMs stand 1.08 um apart, so that no M4 pin faces the edge of the next macro (seven of top-route-3's router violations lay there).
- det_clk and det_rst_n enter the west edge within 8 um of the middle channel.
- det_rst_n closes the east strip's port gates through buffers only, so it is carried along the middle channel by a chain of BUFx16f repeaters, one at each mouth and one every 80 um between.
- The die follows the branch: with the 262.76 x 89.10 um branch of branch-route-3 it is 346.79 x 405.63 um, 140,668 um2, against the goal of 142,000.

Placement runs
--------------

top-place-8 ran the new floorplan on the synthesis of the reset stages (commit 5a26e8a) with the placed view of the branch before its port buffers were limited. top-place-9 added the reset's repeater chain along the middle channel and the clock and reset pins beside it, on the placed view of branch-route-3. A trial run on the older synthesis (trial-place-1, not recorded in the run list) first showed that the stage hook that clears the channels could not read its cell pattern; that was fixed before top-place-8.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-7 (first pass)
     - top-place-8
     - top-place-9
   * - Die
     - 378.3 x 405.6 um, 153,460 um2
     - 346.8 x 405.6 um, 140,668 um2
     - 346.8 x 405.6 um, 140,668 um2
   * - WNS, TNS after global placement (est.)
     - not recorded
     - -121.3 ps, -924.8 ps
     - -127.1 ps, -7,034.9 ps
   * - WNS, TNS after detailed placement (est.)
     - -113.9 ps
     - -136.4 ps, -275.8 ps, 4 endpoints
     - -16.4 ps, -26.9 ps, 2 endpoints
   * - Cells, cell area
     - 83,001, 11,845.5 um2
     - 84,932, 12,040.4 um2
     - 85,398, 12,077.9 um2
   * - Channel cells after placement
     - none (blocked)
     - 256 repeaters and clock buffers, 3 logic cells moved out
     - 253 repeaters and clock buffers, 5 logic cells moved out

Lines from the report of top-place-8::

    llr_valid (output)                    518.0  654.4 -136.4 (VIOLATED)
    prior_ready (output)                  473.0  605.6 -132.6 (VIOLATED)
    u_prior_in/ready_q$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L)  878.0  882.1   -4.1 (VIOLATED)

The two worst paths run from det_rst_n to the east port gates. The resizer's buffers on that net were spread over the west region and the stack, with one wire of 290 ps of slew. top-place-9 carries the net along the middle channel on the repeater chain above (5 repeaters; 5 loads west and 2 east of the stack's centre), and its worst endpoint is -16.4 ps. Every other endpoint met setup within 5 ps, so the logic itself no longer limits the top at placement.

Clock tree probes
-----------------

Each probe ran the clock tree stage on trial-place-1's placement up to the tree, and read the register clock arrivals by region with placement parasitics at SS (max) and FF (min). Probes 3 to 5 leave the SRAM and branch clock pins off the tree, so they show the tree alone.

.. list-table::
   :header-rows: 1

   * - Probe
     - Tree
     - West mean (min to max), SS
     - East mean, SS
     - North mean, SS
     - West mean, FF
   * - top-cts-probe-1
     - stock, -no_insertion_delay, pins hung
     - 755.1 (513.6 to 940.7)
     - 779.7
     - 834.1
     - 455.4
   * - top-cts-probe-2
     - designed, -no_insertion_delay, pins hung
     - 848.0 (679.6 to 1051.0)
     - 847.5
     - 829.9
     - 503.9
   * - top-cts-probe-3
     - designed, gates balanced, pins off
     - 630.6 (516.0 to 838.0)
     - 655.0
     - 648.3
     - 355.3
   * - top-cts-probe-4
     - designed, -no_insertion_delay, pins off
     - 670.8 (504.1 to 877.6)
     - 678.5
     - 658.4
     - 373.1
   * - top-cts-probe-5
     - designed, gates balanced, -balance_levels, pins off
     - 630.6 (516.0 to 838.0)
     - 655.0
     - 648.3
     - 355.3

The designed tree puts the three regions' means within 25 ps of each other at SS and within 19 ps at FF, where the stock tree left 79 ps between them. In probe 2 the trunk's stages were slow (turn to centre 228 ps) because the SRAM and branch clock pins were hung on trunk nets with long wires, and the trial placement's clock pin lay far from the channel. Within the west region the spread stays near 300 ps: the registers behind clock gates sit two to six levels deeper than the ungated ones. The flow now builds the designed tree with the gates balanced (probe 3). The spread within a region is still open.

A whole clock tree stage on top-place-9 with the designed tree (top-cts-trial-1, timed by the routed views of the earlier branch) showed why the pins matter. The branch clock pins, hung on trunk nets over wires of up to 150 um, loaded the trunk and ended 87 to 333 ps ahead of the mean register arrival (597.4 ps) against 302 to 332 ps. u_branch3's pin came 230 ps late, so hold at its inputs stood at -168.9 ps after 14,323 hold buffers. Each branch now gets a repeater chain of its own from the trunk's turn, lengthened one stage at a time until its lead is in range (top-cts-probe-6, on top-place-9):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-cts-trial-1
     - top-cts-probe-6
   * - Branch clock pin leads at SS
     - 332.6, 201.3, 160.1 and 86.9 ps
     - 320.3, 330.6, 330.3 and 331.3 ps (7, 8, 8 and 6 stages)
   * - Region means at SS (west, east, north)
     - mean of all 597.4 ps after repair
     - 558.9, 563.6 and 559.3 ps
   * - West region spread at SS
     - not read
     - 448.7 to 699.5 ps
   * - Region means at FF
     - not read
     - 310.6, 319.7 and 317.2 ps

top-cts-trial-1 also showed the func SDC's false path to the scan outputs missing once the flow freed scan_en after the tree (scan_out[15] at -4.4 ns). The SDC now names every scan output.


Clock tree and global route (top-cts-7, top-grt-3)
--------------------------------------------------

Both ran on top-place-9, timed by branch views written from branch-route-3's global route database (insertion 354.5 ps at SS), because the routed branch was not ready. top-cts-6 stopped in hold repair at the 20% buffer cap (RSZ-0060, 9,697 endpoints at -169.1 ps before repair). With scan_en free after the tree, the scan inputs' hold is repaired with the functional paths, so top-cts-7 raised the cap to 50%::

    branch clock feed u_branch0: 5 stages, lead 346.1 ps at SS (plan 339.5 to 369.5)
    branch clock feed u_branch3: 4 stages, lead 356.3 ps at SS (plan 339.5 to 369.5)
    mean register arrival at SS: 566.6 ps
    cts: WNS -164.4 ps, TNS -1115.8 ps
    cts: hold WNS -110.2 ps          (21,058 hold buffers)
    grt: WNS -234.5 ps, TNS -26112.0 ps
    grt: hold WNS -199.1 ps

Global route had no overflow (25.4% of the derated tracks). Seven of the eight SRAM clock pins took a lead of 74.0 to 129.3 ps at SS; u_bundle/g_pair[2].u_ram/u_lo found no earlier net within reach (6.7 ps).

Two causes stand out in the worst paths:

- det_rst_n to the port gates heads the list at the tree stage (-164.4 ps at llr_valid). That path runs through the synchronizer's and the region stage's test-mode bypass, which the flow times because it frees test_mode after the tree. With test_mode at 0, as sign-off's func mode holds it, the path does not exist.
- At global route the worst path (-234.5 ps, u_smp/valid_q to u_bundle/g_pair[2].we_hi_q) starts at a register in the north band whose clock arrives at 812.8 ps against a mean of 566.6 ps. Its leaf buffer is fed from a west-subtree node that the legalizer put into the top channel (clkbuf_3_6_0 at 146.0, 301.3 um), about 96 um south of its eleven leaf buffers in the band. That wire crosses u_branch0 on M7 alone and reached 517 ps of slew and 172 ps of delay. The north band's registers need a subtree of their own, entered from the band, rather than branches of the west and east subtrees drawn over the stack.

North band subtree (top-cts-probe-7 to 9)
-----------------------------------------

The north band's registers now take a subtree of their own, under an arm that climbs from the trunk's centre through the top channel into the band, over u_branch1 and u_branch0 on M7. Each probe ran the tree stage up to the tree on top-place-9, as before:

.. list-table::
   :header-rows: 1

   * - Probe
     - North arm
     - Means at SS (west, east, north)
     - Means at FF
     - North spread at SS
   * - top-cts-probe-6
     - none (north registers in the west and east subtrees)
     - 558.9, 563.6, 559.3 ps
     - 310.6, 319.7, 317.2 ps
     - 450.0 to 588.6 ps
   * - top-cts-probe-7
     - 3 stages, as the west and east arms
     - 555.0, 562.3, 491.3 ps
     - 302.4, 310.5, 269.8 ps
     - 418.5 to 527.8 ps
   * - top-cts-probe-8
     - 5 stages
     - 555.3, 562.3, 518.6 ps
     - 302.6, 310.5, 284.3 ps
     - 451.5 to 560.7 ps
   * - top-cts-probe-9
     - 8 stages
     - 555.8, 562.3, 560.4 ps
     - 302.9, 310.5, 306.8 ps
     - 502.0 to 611.3 ps

The band's subtree (846 sinks) is shallower than the west and east ones, so its arm carries the difference in buffers, which scale with the corner as the subtrees' buffers do: with eight stages the three means lie within 7 ps at SS and 8 ps at FF. The flow builds the tree of probe 9. It has not been through a whole tree stage with repair, and the spread within the west and east regions (461.6 to 692.0 and 439.2 to 714.1 ps at SS) is still open.

Narrower channels and region reset stages (top-place-12, top-place-13)
-----------------------------------------------------------------------

The channels are 6 um wide and the west region and east strip 68.5 and 32.5 um (runs/top-route.rst, the channels' guide usage). top-place-12 repeats the trial top-place-11 in the build folder, from a fresh synthesis, with the placed view of branch-place of this build (a rebuild from synthesis on the committed scripts), at 5 threads: the same die (364.88 x 387.63 um, 141,438 um2), 83,942 cells, 11,945.9 um2 of cells, and WNS -96.2 ps, TNS -186.3 ps on two endpoints, the port gates of llr_valid and prior_ready. Global placement took 1,873 s.

Both misses start at u_east_reset/delay_q[2]. A probe of the placed database found all three region reset stages clustered beside the synchronizer in the west region, at about (64, 336) um, so the east stage's output, which resets the east strip, ran from x 65 um along the north band to the port gates at x 348 um through five buffers (about 300 ps of wire and buffers). The floorplan stage now holds each region's reset stage at the centre of the region that it resets (flow/det_top/floorplan_end.tcl): the cells stand side by side in the row there, held (FIRM) through global placement and released for legalization. The crossing from the synchronizer to each stage is then a register-to-register path of a whole cycle.

top-place-13, with that change, 4 threads::

    region reset stages: 7 cells of u_west_reset held at (45.66, 187.65) um
    region reset stages: 7 cells of u_north_reset held at (182.44, 380.70) um
    region reset stages: 7 cells of u_east_reset held at (348.08, 187.65) um
    region reset stages: 12 cells released
    place: WNS -17.2 ps, TNS -17.2 ps
    cells             84271 (flops 12726, clock gates 124, buffers 5026, SLVT 0)
    cell area         11969.3 um2

llr_valid and prior_ready now meet with 99.7 and 34.9 ps. The one failing endpoint is a list stage path of 26 logic stages (u_list/operand_x[49] to u_list/g_cancel[1].iq[22], -17.2 ps), which the later repair steps take. Of the 21 held cells only the 12 gates were still held at the end of global placement: the scan stage, which runs between the floorplan and global placement, swaps each flop to its scan cell and so leaves the 9 flops unplaced (a probe read their status in the floorplan, scan and grid databases). Global placement put them beside their held gates, so each stage still stands at its anchor. The synchronizer u_det_reset itself was placed beside the east stage, at (343, 197) um, about 343 um from the det_rst_n pin; its reset input is asynchronous, and every path from it to the three stages is register to register.
