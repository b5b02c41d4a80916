det_top clock tree and global route for closure
================================================

These runs rebuilt det_top on the committed scripts in a new build folder, then looked for the causes behind the top's large setup and hold misses at global route. They are trials: the top was timed from its clock tree on by views written from the global-routed branch (branch-grt-4, at SS, TT and FF, one corner a session) in place of the routed branch's views, which did not exist yet. Every top figure here is therefore an estimate, and none of these databases was routed.

Placement (top-place-10)
------------------------

top-place-10 ran synthesis to detailed placement at 5 threads on the closure floorplan, with the placed view of branch-place from the same rebuild. It repeats top-place-9 to the figure::

    gplace: WNS -127.1 ps, TNS -7034.9 ps
    place: WNS -16.4 ps, TNS -26.9 ps
    channels: 5 logic cells moved out, 253 repeaters and clock buffers in place

Clock tree as committed (top-cts-9)
-----------------------------------

top-cts-9 built the designed tree on top-place-10 at 6 threads in 36 minutes::

    designed tree: 19 trunk and arm stages, centre at 188.4 um, arms of 3 stages to 43.8 and 333.0 um and to the north band, 708 west, 222 east and 231 north sinks
    designed tree: 128 subtree nets, 124 behind clock gates
    branch clock feed u_branch0 to 3: leads 343.1 to 356.2 ps at SS (plan 339.5 to 369.5)
    RSZ-0032 Inserted 20401 hold buffers.
    cts: WNS -165.1 ps, TNS -753.9 ps
    cts: hold WNS -163.8 ps

A probe session dumped the SS clock arrival of each of the 12,570 det_clk register clock pins with the first clock gate on its path. The regions' means agree, but the registers behind clock gates do not:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Arrival at SS, min / mean / max (ps)
   * - ungated
     - 1,049
     - 430 / 506 / 569 (the four branch clock pins, 197 to 213 ps, aside)
   * - behind a clock gate
     - 11,521
     - 489 / 576 / 714
   * - behind u_merge/u_capture_gate
     - 320
     - 640 / 676 / 714
   * - behind the u_llr field gates (36 gates)
     - 48 or 49 each
     - about 73 to 77 ps before the mean of all registers

The tree builder builds each gated clock's subtree on its own and hangs the gate on its parent's tree as if it were a register, so a gate's registers come late by the gate's delay and its subtree's depth, or early where that subtree is shallow. 112 of the 124 gates lay more than 15 ps from the mean of all registers (570.3 ps). The worst hold path after repair runs from east_config_s1[2] (384.1 ps at SS, early) to the scan input of u_merge/capture[18] (683.7 ps, behind the capture gate).

Global route as committed (top-grt-5)
-------------------------------------

top-grt-5 routed top-cts-9 globally at 6 threads in 65 minutes, with no overflow after extra iterations::

    grt: WNS -520.7 ps, TNS -865417.6 ps
    grt: hold WNS -468.7 ps

The worst setup path launches at u_east_reset/delay_q[2] and ends at u_merge/engine_layer[0]. Its launch clock is 1,061.6 ps late at SS, because the north clock arm loses 274.1 ps on the wire from clktrunk_centre2 to clkarm_north0 (821 ps of slew) and 201.5 ps on the wire from clkarm_north3 to clkarm_north4 (604.5 ps of slew). Those two wires should each climb about 100 um straight over a branch on M7. Their route guides show otherwise: clkarm_north3_clk runs east along the top channel on M4 to x = 320 um, up the east side of u_branch0 on M5 and back west along the north band (no M7 at all), and clktrunk_centre2_clk has 394 um of M4 against 14 um of M7. Of the 2,949 M7 guides of the whole design, none lies over a branch.

The global router's capacity was read in probe sessions on top-place-10's grid database with every standard cell removed and one net from (188.4, 297.8) to (188.4, 395.0) um:

.. list-table::
   :header-rows: 1

   * - Probe
     - M6 capacity
     - M7 capacity
     - Route of the one net
   * - as built
     - 1,124,855
     - 1,142,196
     - round the stack's east end on M2 and M3
   * - the top's M7 straps removed
     - 1,124,855
     - 1,228,173
     - the same
   * - branch abstract with obstructions on M1 to M5 only
     - 2,057,959
     - 3,419,487
     - straight up on M7
   * - branch abstract with obstructions on M1 to M4 only
     - 3,375,553
     - 3,419,487
     - straight up
   * - M6 obstruction inset by 1 um
     - 1,159,821
     - 1,210,071
     - round the stack

Three further probes that removed the obstruction boxes and the supply pins of the branch master inside the database changed nothing, because the boxes stayed (the master still held its 8 obstructions afterwards); the abstract copies above were read as a new master and swapped in. Without blocks M6 and M7 would each hold about 3.4 million track-gcells. The global router blocks the layer above each layer that a block obstructs, so the branch's M6 obstruction over the whole outline also took M7 away over the stack. The detailed router works with the exact obstructions and has no such rule. The top's power straps on M7 cost less than 8% of the layer.

Fixes
-----

- Clock gate balance (flow/lib/cts.tcl, balance_clock_gates, called by the designed tree before the branch feeds are measured). Each gate whose registers' mean arrival lies more than 15 ps from the mean of all registers comes off its net and is hung on the net of the ungated tree, within reach, whose arrival brings its registers nearest the mean. The trunk's nets are left out, and a net takes at most one moved gate a pass, in up to six passes. A gate that stays early gets clock buffers in front of its clock pin, one more a pass.
- M7 over the branches at global route (flow/det_top/grt_begin.tcl and grt_end.tcl). The branches take a copy of their abstract without the M6 obstruction for global route, with the branches' timing views under the copy's name, and M6 over each branch is kept from the top by a full region adjustment. The save hook gives them the abstract back, so that the routed database, the detailed route and the views keep the real abstract.
- An SRAM clock pin that finds no net late enough within reach gets clock buffers in front of it until its lead is in range (design(lead_delay_buffer)).

Results
-------

top-cts-10 ran the gate balance with a reach of 60 um and no gate buffers, at 3 threads in 50 minutes::

    clock gates, pass 1: 112 of 124 gates more than 15 ps from the mean register arrival 549.3 ps, worst 103.2 ps
    clock gates, pass 6: 62 of 124 gates more than 15 ps from the mean register arrival 556.0 ps, worst 65.8 ps
    RSZ-0032 Inserted 11421 hold buffers.
    cts: WNS -165.2 ps, TNS -758.9 ps
    cts: hold WNS -160.0 ps

After the passes the gates lie within -66.8 and +38.6 ps of the mean; the early ones (1,540 registers behind u_side and the u_merge side gates at about -66 ps) have no later net within reach. Hold repair added 11,421 buffers against 20,401.

top-grt-6 routed top-cts-10 globally with M7 open over the branches, at 4 threads in 26 minutes::

    M7         Vertical      3419487       2310889          32.42%
    Total          7616831       1480977           19.44%             0 /  0 /  0
    grt: WNS -220.5 ps, TNS -14390.8 ps
    grt: hold WNS -201.7 ps

.. list-table::
   :header-rows: 1

   * - Global route
     - top-grt-5 (as committed)
     - top-grt-6 (gate balance, M7 open)
   * - Worst setup (ps)
     - -520.7
     - -220.5
   * - Setup TNS (ps)
     - -865,417.6
     - -14,390.8
   * - Worst hold (ps)
     - -468.7
     - -201.7
   * - Overflow
     - 0
     - 0

The worst setup paths of top-grt-6 are det_rst_n to the outputs llr_valid (-220.5 ps) and prior_ready (-209.9 ps), the port gates that det_rst_n closes through buffers, against the 518 ps left by the output budget; the worst det_clk path is u_det_reset/stage2_n to prior_ready (-107.2 ps). The worst hold path is the read data of u_bundle/g_pair[2].u_ram/u_lo (-201.7 ps): that macro's clock pin found no net late enough within reach and kept a lead of 368.1 ps against 80 to 140 (top-cts-10's lead report). The fallback with clock buffers in front of the pin came after this run.

Reset bypass and the committed tree (top-cts-12, top-grt-7)
-----------------------------------------------------------

The det_rst_n misses of top-grt-6 ran through the reset synchronizer's test-mode bypass: det_rst_n into u_det_reset's mux (NAND2 and OA21), through u_east_reset's mux (AO21) and the LLR block's valid gate to llr_valid, 736.3 ps against the 518 ps that the bound of one period leaves after the output budget. test_mode selects nothing but that bypass, and the flow had left it free after the tree together with scan enable, so the flow timed a test-mode path against the mission-mode bound; sign-off's func mode holds test_mode at 0, and the test modes give det_rst_n 4,000 ps. The flow now keeps test_mode at 0 after the tree (flow/lib/common.tcl, load_constraints) and leaves scan enable alone free. The port gates' own path, det_rst_n through five BUFx16f repeaters in the middle channel to the AND gate, is the one the specification plans (514.3 ps, Crossings).

top-cts-12 ran the committed clock tree stage (gate balance with a 100 um reach and clock buffers in front of gates that stay early, SRAM fallback) on top-place-10 at 6 threads in 3,076 s, timed with the same views of branch-grt-4 as the runs above; top-grt-7 routed it globally at 4 threads in 2,182 s::

    clock gates, pass 1: 112 of 124 gates more than 15 ps from the mean register arrival 549.3 ps, worst 103.2 ps
    clock gates, pass 6: 61 of 124 gates more than 15 ps from the mean register arrival 566.4 ps, worst 68.6 ps
    clock gates, delay pass 1 to 4: 16, 6, 3 and 6 early gates got one clock buffer more
    branch clock feed u_branch0 to 3: leads 360.6 to 364.4 ps at SS (plan 339.5 to 369.5)
    [INFO RSZ-0046] Found 10756 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 12960 hold buffers.
    cts: WNS -12.0 ps, TNS -39.3 ps
    cts: hold WNS -147.7 ps
    Total          7616872       1498805           19.68%             0 /  0 /  0
    grt: WNS -92.3 ps, TNS -11338.2 ps
    grt: hold WNS -159.4 ps

After the tree the gates lie within -15.5 and +44.1 ps of their registers' mean (cts.clock_gates.rpt, against -66.8 to +38.6 ps in top-cts-10), and the reset paths meet at both stages (llr_valid +3.6 ps after the tree, +0.4 ps at global route; prior_ready +15.1 and +8.8 ps). The SRAM leads at SS are 83.9 to 132.8 ps except u_bundle/g_pair[2].u_ram/u_lo, which found no net early enough within reach and sits 48.9 ps behind the mean (-61.3 ps at FF); the fallback adds buffers only in front of a pin that is too early. At FF three more leads are under 40 ps (25.6, 30.6 and 38.8 ps).

The worst setup path of top-grt-7 (-92.3 ps) runs inside the list stage, u_list/estimate[10] to u_list/operand_y[24]: the launch register sits behind u_estimate_gate and its clock arrives at 685.5 ps (late derate), the capture register behind u_operand_gate at 566.6 ps (early derate), so about 70 ps of the miss is skew between two gated subtrees that the tree stage measured closer on placement parasitics. The worst hold paths after repair are the bw_data inputs into u_bw/data_q (-145.6 ps at SS after the tree): those registers arrive about 59 ps after the mean at SS, the input's minimum delay of 0 counts from the mean, and the OCV of 5% on two unshared clock paths of about 600 ps adds about 60 ps; hold repair stopped with 10,756 endpoints found and 12,960 buffers inserted. The cause stands as in top-cts-9: the tree builder builds each gated subtree on its own, so the gates' registers spread, and the top's insertion of about 580 ps makes every unshared clock path costly in OCV.

Gate drift after the balance (top-cts-13, not kept)
---------------------------------------------------

A probe of top-cts-12's database (the SS arrival of each det_clk register with its first clock gate, with the judging derates) found the gates at -67 to +104 ps from the mean at the end of the stage, against -15.5 to +44.1 ps in the stage's own balance report, and u_bw's three port gates at +75 to +104 ps. top-cts-13 (4 threads, same placement and views) tried three changes in the top's tree script: the clock nets repaired and the gates balanced a second time after the first balance, clock buffers in front of the leaf nets of ungated registers that lay early (27 buffers), and a 160 um reach for the SRAM clock pins. Its first try stopped when the second balance reused the first one's buffer names (clkgate_delay_0); with the first balance adding no buffers it ran through::

    clock gates, pass 1 (second balance): 47 of 124 gates more than 15 ps from the mean register arrival 569.8 ps, worst 44.7 ps
    clock gates, pass 6 (second balance): 36 of 124 gates more than 15 ps from the mean register arrival 569.6 ps, worst 53.1 ps
    clock leaves: 27 clock buffers in front of early registers
    [INFO RSZ-0032] Inserted 11628 hold buffers.
    FLOW-WARNING 4 clock pins outside their planned lead at SS
    cts: WNS -48.5 ps, TNS -289.9 ps
    cts: hold WNS -146.3 ps

The stage's end hook now writes the gates' offsets once more after repair and legalization (cts.clock_gates_end.rpt). Against the balance report of the same run the gates moved by -25.1 to +90.6 ps relative to the mean (median -24.3 ps; u_list/u_distance_gate +90.6 ps, u_list/u_rounded_gate +60.9 ps, u_prior_xfer's record gates about +47 ps), so the balance is undone by the steps after it: the branch feeds and SRAM pins hung on the tree, repair and the hold buffers' legalization, which moves clock buffers and gates. The wider SRAM reach left four pins outside their range (22.1 to 158.6 ps at SS). Setup was worse and hold no better than top-cts-12, so the tree script and the reach went back to top-cts-12's; the end report stays. The balance has to come after the last step that moves the clock cells, or those cells have to be held in place from the balance on.

SRAM clock feeds (top-cts-14)
-----------------------------

Two probes on top-cts-12 and top-grt-7 (trial databases) found where the drift between the tree stage and global route comes from. The register arrivals moved by +33.2 ps on average (standard deviation 16.3 ps) from the tree stage to global route, but by region: +35 to +63 ps in the west region, +16 to +27 ps in the east strip and about +5 ps in the north band. The wire delay of each clock net, compared between the two stages, moved by 1.4 ps on average for nets of the upper tree levels and 1.0 ps for leaf nets, so the drift is not spread over the tree. It sits in a few nets, first among them clknet_1_0_0_clkarm_west2_clk_regs, one of the two nets below the west subtree's root: 94.3 ps of wire at SS after the tree and 157.9 ps at global route. Its driver stood at (28.2, 189.3) um, and the lead step had hung two SRAM clock pins on it, u_bundle/g_pair[2].u_ram/u_hi at (5.5, 68.1) um and g_pair[0].u_ram/u_hi at (5.5, 240.4) um, 144 and 74 um of wire away. Every west register below that net took the wire's delay as well. The same step loaded the nets after the gate balance, which explains the gate drift that top-cts-13 measured.

Each top SRAM clock pin now gets a BUFx12f of its own at the driver of the net that it taps (flow/det_top/cts_tree.tcl, SRAM clock feeds). The tapped net takes one input pin, and the buffer drives the wire to the macro. The tap is the net of the ungated tree, the trunk and branch feeds left out, driven within 100 um of the pin, whose driver arrival plus the feed's delay comes nearest the mean less the lead of 110 ps. The feed's delay is measured on each try, and the next try aims with it. The stage's end hook writes the SRAM leads at SS and FF after repair (cts.sram_leads.rpt).

top-cts-14 ran the stage with this change on the committed placement (top-place at 0c888f4, timed with branch-route-5's views) at 6 threads in 2,283 s::

    clock gates, pass 6: 45 of 124 gates more than 15 ps from the mean register arrival 560.3 ps, worst 55.6 ps
    branch clock feed u_branch0 to 3: leads 341.9 to 346.6 ps at SS (plan 323.5 to 353.5)
    SRAM clock feed u_bundle/g_pair\[2\].u_ram/u_lo/u_macro: tap clknet_1_0_1_clkarm_west2_clk_regs (77.0 um from the pin), lead 75.1 ps at SS (plan 80.0 to 140.0)
    [INFO RSZ-0046] Found 10776 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 847 hold buffers.
    cts: WNS -4.1 ps, TNS -7.4 ps
    cts: hold WNS -89.4 ps

.. list-table::
   :header-rows: 1

   * - Tree stage
     - top-cts-12
     - top-cts-14 (SRAM feeds)
   * - Worst setup (ps)
     - -12.0
     - -4.1
   * - Worst hold (ps)
     - -147.7
     - -89.4
   * - Hold buffers
     - 12,960
     - 847
   * - Gates from their registers' mean, end of stage (ps)
     - -67 to +104 (probe)
     - -21.0 to +54.7
   * - Gate drift from the balance to the end of the stage (ps)
     - -25.1 to +90.6 (top-cts-13)
     - -12.4 to +7.7, median -1.6
   * - SRAM leads at SS (ps)
     - -48.9, 83.9 to 132.8
     - 75.8 to 131.8
   * - SRAM leads at FF (ps)
     - -61.3, 25.6 to 55.7
     - 23.4 to 65.9

The gates now keep their balance to the end of the stage, and hold repair added a fifteenth of the buffers. The balance itself still leaves 45 gates more than 15 ps from the mean (worst +55.6 ps), since no net within reach fits them. At FF four SRAM leads fall under 40 ps (23.4, 28.9, 34.1 and 38.2 ps). These four are the macros tapped 64 to 95 um away with SS leads of 76 to 98 ps, as the feed's wire keeps its delay at FF (specification, SRAM clock lead). The worst hold path is still bw_data into u_bw/data_q (-89.4 ps), whose register arrives 18.6 ps after the mean at SS. The input's minimum delay of 0 counts from the mean, with the early derate on the reference and the late derate on the register's clock, so the path needs about 100 ps of data delay, and repair gave it one BUFx2.

Second hold repair (top-cts-15)
-------------------------------

A probe session on top-cts-14's saved database ran repair_timing -hold with the stage's settings: it found 5,298 endpoints, inserted 6,499 buffers and reached the 10 ps margin, with setup unchanged at -4.1 ps. In the stage the same repair had stopped after 847 buffers with RSZ-0064. Why the repair gives up inside the stage was not found. The top's end hook (flow/det_top/cts_end.tcl) now repairs hold a second time on the legalized result, before the channels are cleared. top-cts-15 ran the stage so on the placement rebuilt at these scripts (identical to top-cts-14's), at 7 threads in 2,551 s::

    cts: WNS -4.1 ps, TNS -7.4 ps
    cts: hold WNS -89.4 ps
    [INFO RSZ-0032] Inserted 6752 hold buffers.
    cts end: setup WNS -31.3 ps, hold WNS 7.9 ps after the second hold repair

Up to the end hook it repeated top-cts-14 figure for figure, SRAM leads included. Hold now meets at SS and FF on placement parasitics with 7,599 hold buffers in all, against 12,960 in top-cts-12 with -147.7 ps left. Setup lost 27.2 ps to the hold buffers and their legalization.

Repair at global route (top-grt-9)
----------------------------------

top-grt-9 routed top-cts-15 globally at 7 threads with setup and hold repair on, as the top's settings now ask::

    Total          7616752       1587534           20.84%             0 /  0 /  0
    [INFO RSZ-0094] Found 438 endpoints with setup violations.
           0* | ... | -159.354 |  -118988.2 |   -29314.4 |    438 | u_list/operand_y\[19\]$_DFF_P_/D
        final | ... |  -68.485 |  -112211.9 |    -4033.0 |    183 | u_list/operand_x\[55\]$_DFF_P_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 4436 endpoints with hold violations.
            0 | ... | -78.989 | -46101.613 | u_list/list_bits[26]$_DFF_P_/SI

Global route had no overflow. On global-route parasitics the tree stage's result read -159.4 ps of setup, against -31.3 ps on placement parasitics. Hold read -79.0 ps on 4,436 endpoints, against +7.9 ps, and the worst of them is a scan input. Setup repair took about 55 minutes, mostly single-threaded (about 2.7 cores in use). It took the worst path from -159.4 to -68.5 ps, with 789 buffers, 1,185 cells sized up and 866 pin swaps. Hold repair followed, and it was still running when this record was committed (at about 08:20, 25 minutes into hold repair), so no figure after hold repair is given here.

Clock drift at global route (top-grt-probe-6 to 9)
--------------------------------------------------

Four probe sessions read top-cts-15's database (the branch views of branch-eco-9) in the state that the global route stage starts from, timed it on placement parasitics, routed it globally as that stage does, without any repair, and timed it again on global-route parasitics. top-grt-probe-6 (7 threads) dumped every register's clock arrival and every hold path in both states::

    probe cts: hold 7.88411006300082 setup -41.61859762351556
    probe grt: hold -78.98939867111507 setup -159.35419714178286

So the whole hold loss of top-grt-9 happens between the two parasitic estimates, before any repair. Of the 2,291 endpoints under 0 ps, 1,311 are D inputs, 927 scan inputs and 43 ports. At the worst of them the capturing register's clock came 75 to 117 ps later at FF on global-route parasitics, and the launching one 3 to 39 ps later. Over all 12,738 registers the FF arrival moved by a median of 27.6 ps and up to 140.5 ps. By region (register positions from the probe's database): the east strip's 5,111 registers and the north band's 842 moved by less than 20 ps (u_merge 14.9, u_llr 12.7 on average), while the west region's moved by 20 to 140 ps, most by 60 to 100 ps (u_bus_north and u_bus_south 78.8 and 78.9 on average, u_prior_xfer 70.7, u_list 64.8).

top-grt-probe-7 (7 threads) traced the clock network itself: each clock pin's arrival and slew at FF in both states, and the global route's guides of each clock net. The drift starts at the west arm (9.5 ps at the west entry) and grows in the west subtree's upper levels, whose routes detour through the congested west region (the congestion picture of top-grt-8 shows it red between the SRAM column and the branches). The worst single nets::

    net                                  wire at FF, tree stage -> global route   slew at FF
    clknet_1_0_0_clkarm_west2_clk        25.5 -> 87.4 ps                          85 -> 290 ps
    clknet_leaf_0_clkarm_west2_clk       14.7 -> 66.5 ps                          52 -> 221 ps
    clknet_leaf_11_u_bus_south/beat_clk  10.0 -> 60.2 ps                          38 -> 200 ps
    clknet_3_5__leaf_u_list/entry_clk    11.1 -> 50.7 ps                          38 -> 168 ps

clknet_1_0_0_clkarm_west2_clk drives six leaf buffers and a clock gate over 46 by 78 um from (30.9, 250.0) um. Its guides ran 370 um on M4 to M7: to the leaf buffer at (48.6, 180.9) um the route went west over the SRAM column to x = 2.3 um, down on M5 over the column to y = 164 um and back east on M6. One of its loads, a leaf buffer, stands in the 5 um port band west of the SRAM column (x = 2.8 um) and drives two clock gates 23 and 44 um east of it; the leaf buffer at (48.6, 180.9) um drives the clock gate of u_smp's port registers, which stands in the port band at x = 2.0 um. The subtree thus crosses the column twice.

Two variants of the global route were tried on the same database, each at 3 threads. top-grt-probe-8 put the clock nets on M6 and M7 only; it was still in the router's congestion iterations (28 of 50) after 55 minutes and was stopped. top-grt-probe-9 gave the 534 clock nets that clock no register directly (trunk, arms, subtree upper levels, clock gate inputs, SRAM and branch feeds) a rule of double width and spacing on M4 to M7::

    probe: ndr on 534 nets
    [INFO GRT-0018] Total wirelength: 1133360 um       (1085496 um in top-grt-probe-7)
    [INFO GRT-0303] Global routing runtime = 00:51:34   (00:13:20 at 7 threads)

It ran all 50 congestion iterations and ended without overflow. The register arrivals at FF now moved by a median of -11.8 ps (80% between -32.4 and -1.9 ps), against +27.7 ps (80% between 9.0 and 86.5 ps) without the rule: the wide nets come out faster than the tree stage's M5 estimate, and evenly. 53 registers still moved by more than 30 ps, all on leaf nets of u_list's gated subtrees (order_clk and rounded_clk). A leaf net clocks registers, so the router routes it on the signal layers, and with the wide clock nets taking more of the west region's tracks these detoured further: clknet_3_4_0_u_list/rounded_clk took 249.4 ps of wire and 829 ps of slew at FF, against 25.1 ps after the tree and 52.4 ps at global route without the rule.

The top now takes the rule at global route (flow/det_top/grt_begin.tcl). The clock tree stage's second hold repair also frees the HB delay cells (flow/det_top/cts_end.tcl). A check for registers on nets that also drive leaf buffers, the branch's cause (branch-eco record, Fixes on branch-route-5), found none at the top (top-cts-16: "cts tree: 0 registers moved off trunk clock nets"), so the top does not take that rule; top-cts-16 ran it as a trial version of the stage.

top-cts-16 ran the tree stage with the freed HB cells on top-cts-15's placement and views, at 7 threads in 2,603 s::

    [INFO RSZ-0032] Inserted 847 hold buffers.
    cts: WNS -4.1 ps, TNS -7.4 ps
    cts: hold WNS -89.4 ps
    [INFO RSZ-0032] Inserted 3145 hold buffers.
    cts end: 5781 HB delay cells
    cts end: setup WNS -4.1 ps, hold WNS 8.9 ps after the second hold repair

The second repair met hold with 3,145 buffers against 6,752 and left setup at -4.1 ps against -31.3 ps; the stage now adds 3,992 hold buffers in all against 7,599. The count of HB cells is higher than the buffers inserted, since the repair also sized earlier hold buffers into HB cells.

Global route with the double-width clock nets (top-grt-probe-10, top-grt-10)
----------------------------------------------------------------------------

top-grt-probe-10 routed top-cts-16 globally with the rule, without repair, at 7 threads (global routing 8 min 21 s, 15 congestion iterations, no overflow)::

    probe cts: hold 8.938988474063498 setup -4.1215919730875
    probe grt: hold -26.087715425551522 setup -78.32023949592406

201 endpoints lay under 0 ps of hold (2,291 on top-cts-15 without the rule), the worst u_list/list_bits[10] from u_list/near_bits[1]. The register arrivals at FF moved from the tree stage by -45.7 to +19.2 ps (80% between -32.5 and -7.5 ps, median -16.9 ps), with none of top-grt-probe-9's late leaf nets left.

top-grt-10 then ran the global route stage on top-cts-16 as committed (825fa42), with setup and hold repair, at 7 threads in 3,149 s::

    clock nets of double width: 534
    Total          7616752       1570650           20.62%             0 /  0 /  0
           0* | ... |  -78.320 |  -114905.5 |    -4961.0 |    256 | u_prior_in/ready_q$_SDFF_PP1_/D
        final | ... |  -10.219 |  -110557.1 |      -28.0 |      7 | u_list/g_cancel\[1\].iq\[22\]$_DFF_P_/D
    [INFO RSZ-0046] Found 890 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -26.088 | -1272.416 | u_list/list_bits[10]$_DFF_P_/D
    final |       0 |       6 |            0 |    +0.1% |   8.697 |   0.000 | u_bus_south/cand_sym[37]$_DFF_P_/SI
    grt: WNS -14.0 ps, TNS -61.7 ps
    grt: hold WNS 7.6 ps

Setup repair took about 17 minutes (288 buffers, 415 cells sized up) against about 55 minutes in top-grt-9, and hold repair, which found 890 endpoints under its 10 ps margin (worst -26.1 ps), ended at +8.7 ps after 6 buffers, with a warning that not every endpoint reached the margin (RSZ-0064). How 6 buffers cleared that much was not traced. With no overflow, hold met and setup 14.0 ps short on global-route parasitics, this is the first global route of the top that is ready for detailed routing. It is a trial on the views of branch-eco-9. The same stages then ran on the rebuilt branch's views (branch-eco-10) in the build folder, by `make top-grt THREADS=7` at 825fa42. top-cts-17 took 2,228 s and repeated top-cts-16 within a buffer::

    branch clock feed u_branch0: 7 stages, lead 331.9 ps at SS (plan 316.0 to 346.0)
    [INFO RSZ-0032] Inserted 848 hold buffers.
    cts: WNS -4.1 ps, TNS -7.4 ps
    cts: hold WNS -89.4 ps
    [INFO RSZ-0032] Inserted 3144 hold buffers.
    cts end: setup WNS -4.1 ps, hold WNS 8.9 ps after the second hold repair

Its global route (top-grt-11, 3,137 s) read, on the same scripts::

       0* | ... |  -58.777 |  -114708.5 |    -4327.5 |    235 | u_list/operand_y\[21\]$_DFF_P_/D
    final | ... |  -15.931 |  -110527.1 |      -31.1 |      3 | u_list/list_symbol\[13\]$_DFF_P_/D
    [INFO RSZ-0046] Found 976 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -30.313 | -1272.640 | u_list/rounded[31]$_DFF_P_/SI
    final |       0 |    1204 |            0 |    +0.1% |  10.001 |   0.000 | u_bus_north/cand_sym[23]$_DFF_P_/D
    grt: WNS -72.0 ps, TNS -2623.8 ps
    grt: hold WNS -14.6 ps

Against top-grt-10, hold repair here needed 1,204 buffers against 6, and after their legalization setup fell from -15.9 to -72.0 ps and hold from +10.0 to -14.6 ps. Before hold repair the two runs were alike (worst -30.3 ps at u_list/rounded[31]/SI here, -26.1 ps there, total -1,272.6 and -1,272.4 ps), so why one repair took 1,204 buffers and the other 6 was not found. Not ready for detailed routing.

Resistance-aware global route (top-grt-12)
------------------------------------------

The worst path of top-grt-11 after hold repair (-72.0 ps, u_list/valid_q[7] to u_list/operand_y[88]) spent 206 ps in three wires: net18810 carried 101 ps with 306.8 ps of slew at its far sink, u_list/net38046 55 ps and net13300 50 ps. A probe of the two global routes read the guides of those nets. In top-grt-11 net18810 ran 80 um on M2 and 128 um on M3, where top-grt-10 had put it 13 um on M2 and 100 um on M5, and net13300 ran 143 um with one BUFx10 behind it. The layer assignment does not weigh resistance, so a long net takes whatever layer the congestion leaves, and the incremental routes after each repair place the nets that the repair changed, which are the near-critical ones, on the tracks still free. Whether that also explains why the two hold repairs differed was not traced.

Two trials ran the global route stage on top-cts-17 (the build's tree on branch-eco-10's views), 7 threads each, with the global router's resistance-aware layer assignment and 10% of the nets taken as critical (global_route -resistance_aware -critical_nets_percentage 10), and with a second setup repair after the hold repair's legalization. top-grt-12a kept the 10 ps hold margin and top-grt-12b took 5 ps, which is the top's ECO hold margin:

======================================  ===============  ===============  ===============
After                                   top-grt-11       top-grt-12a      top-grt-12b
======================================  ===============  ===============  ===============
global route, setup / hold              -58.8 / -30.3    -46.9 / -11.8    -46.9 / -11.8
setup repair                            -15.9            -4.0             -4.0
hold repair (endpoints, buffers)        976, 1,204       969, 1,060       458, 492
legalization, setup / hold              -72.0 / -14.6    -5.9 / -2.8      -5.9 / +4.6
second setup repair, setup / hold       (none)           -1.0 / -2.8      -1.0 / +4.6
overflow                                0                0                0
stage time                              3,137 s          3,835 s          3,098 s
======================================  ===============  ===============  ===============

The global route itself took 14 to 15 minutes against 6. The hold TNS before repair fell from -1,272.6 to -551.6 ps. top-grt-12b is the first global route of the top that meets hold and is within 1.0 ps of setup (TNS -1.2 ps), and its database went to the build folder for the detailed route. Its script differed from the stage's only in taking the options from the environment and printing the probe lines. Its slew report still lists 19 pins. The worst eight are the inputs of the five reset synchronizers' test-mode gates (u_apb_reset/_07_/B at 426.9 ps against 320). Their net is test_mode, driven by one BUFx4 at the port across 630 um to the four branches and the synchronizers. The functional SDC holds test_mode at 0, and the resizer leaves a net with a constant alone. A probe on the same database with the case lifted buffered it (224.3 ps with four buffers). wire19339/A (334.3 ps) hangs on a 160 um net that still runs on M2.

The stage as committed at f848300 then ran on top-cts-17 (top-grt-13, 2 threads, 4,838 s beside the detailed route), with slew repair now lifting the case analysis on test_mode. It repeated top-grt-12b within a few buffers (491 hold buffers, setup -1.0 ps, TNS -1.7 ps, hold +4.6 ps, no overflow), and the test_mode pins are gone from its slew report, which lists 9 pins up to 334.3 ps (wire19339/A, a 160 um net on M2, and seven buffer outputs from 320.6 to 325.7 ps). Its database replaced top-grt-12b's in the build folder for the next detailed route. Its tree stage (top-cts-17) ran on branch-eco-10's views and its global route on branch-eco-13's, whose slow and fast libraries, as global route copies them, are equal to branch-eco-10's line for line. Its congestion map shows the west region, between the SRAM column and the branches, and the east strip as the fullest parts of the die, with the channels between them:

.. image:: top_congestion_grt13.png

Clock rule of double spacing (top-grt-14)
-----------------------------------------

top-route-4 on top-grt-12b's database stopped with 17,795 violations after two passes, and the markers of a repeat of its first pass lay mostly on the clock nets of double width (detailed route record, top-route-4). The rule of grt_begin.tcl now keeps the default width on M4 to M7 and only doubles the spacing. The stage ran with it on top-cts-17 at 14 threads (top-grt-14, 1,720 s), on the same 535 clock nets, with the resistance-aware layers, the 5 ps hold margin and the second setup repair of top-grt-13. The stage's log and reports:

======================================  ====================  ====================
After                                   top-grt-13            top-grt-14
======================================  ====================  ====================
global route, setup                     -46.9                 -42.7
setup repair                            -4.0                  -7.9
hold before repair (worst, total)       (not kept)            -2.5, -6.4
hold repair (endpoints, buffers)        457, 491              176, 2
second setup repair, setup              -1.0                  -0.3
stage end, setup / TNS / hold           -1.0 / -1.7 / +4.6    -0.3 / -0.3 / +2.5
overflow                                0                     0
pins over the slew limit at SS          9 (worst 334.3)       5 (worst 350.3)
======================================  ====================  ====================

So the narrower clock wires did not bring back the detours that the double width had been added against: hold before repair was within 2.5 ps, and the repair took two buffers (RSZ-0064 left endpoints inside the 5 ps margin, none below zero). The worst slew pin is place17086/Y at 350.3 ps, with place16894/Y, u_bus_north/_685_/Y, place17067/Y and place17073/Y from 320.8 to 323.8 ps; the ECO stage's swap repairs data drivers over 288 ps. top-grt-14's database is the one routed in top-route-5.

Ungated register subtrees (top-cts-18 to 20, trials)
----------------------------------------------------

The port clock check, run on top-grt-14's database with global-route parasitics in place of its usual placement estimate (a copy of scripts/checks/port_clock.tcl that differs in that one call), passed every SRAM lead (91.9 to 137.9 ps at SS, 50.5 to 81.4 ps at FF) and failed the det_clk port registers: 408 from 415.7 to 545.4 ps at SS around a mean of 521.3 ps, worst -105.6 ps at u_llr/beat1_ready[8], and -65.0 ps at FF. 31 port registers lie beyond 47.2 ps at SS and 28 at FF, 28 of them on one subtree. Grouped by the net that clocks them, the registers read, at SS and FF:

======================================  =========  ===============  ===============
Registers                               count      mean at SS       mean at FF
======================================  =========  ===============  ===============
west region, ungated subtree            666        -58.0            -37.3
east strip, ungated subtree             141        -91.7            -56.3
north band, ungated subtree             219        -48.8            -29.2
behind the 124 clock gates              11,532     +5.4             +3.4
======================================  =========  ===============  ===============

The gate balance of the tree stage brings the gated registers, nine in ten, to the mean and so sets it; the tree builder's subtrees for the ungated registers under the three region entries are a few buffer levels shallower (14 buffers from the pin to u_prior_in/ready_q against 17 to u_llr/llr_data[1]), and nothing moves them. Their offsets at FF are 0.61 to 0.64 of those at SS, as for buffer delay. A probe of the east subtree's paths on the same database found at least 103.1 ps of setup slack at SS on every path that it launches, so a delay of about 60 to 90 ps in front of it costs no setup there; the paths it captures from the llr_ready input had 10.6 ps, which such a delay only adds to.

balance_register_subtrees (flow/lib/cts.tcl) puts BUFx4 stages in front of each ungated subtree's root on its entry net while its registers' mean lies more than 15 ps before the mean of all registers. Three trials ran the tree stage on the build's placement (top-place at 0c888f4, as top-cts-17), 2 threads each, in scratch folders:

======================================  ===============  ===============  ===============  ===============
After the tree stage                    top-cts-17       top-cts-18       top-cts-19       top-cts-20
======================================  ===============  ===============  ===============  ===============
order                                   gates only       subtrees, gates  subtrees, gates  gates, subtrees
SRAM taps judged at                     SS               SS               SS and FF        SS and FF
buffers in front of register subtrees   0                9                9                22, stopped
buffers in front of early gates         24               195              195              24
gates outside 15 ps after six passes    45               90               90               45
mean register arrival at SS             573.0            595.7            595.7            (stopped)
hold buffers, first and second repair   848 + 3,144      5,496 + 4,934    4,208 + 4,956    (stopped)
setup / hold at the stage's end         -4.1 / +8.9      -30.2 / +8.5     -30.2 / +8.5     (stopped)
stage time (s)                          2,228            3,126            3,832            (stopped)
======================================  ===============  ===============  ===============  ===============

In top-cts-18 the three subtrees took 25 to 28 ps a BUFx4 at SS and came within -10.8 to -1.1 ps of the mean after four passes (cts.register_subtrees.rpt). The gate balance then ended with its gates closer to the mean than in top-cts-17 (-17.2 to +39.3 ps against -23.8 to +50.2 ps) but needed eight times the buffers in front of early gates, and the port clock check, on placement parasitics, passed the det_clk port registers at both corners (worst +44.1 ps at SS at u_llr/beat1_ready[1], +27.9 ps at FF) and failed four SRAM leads at FF (-24.6 to 39.2 ps). Those SRAMs had taken taps 86 to 100 um away, where the wire to the pin keeps its delay at FF.

top-cts-19 judged each SRAM tap at both corners (fast_min 45 in the SRAM's plan, ten tries). Six SRAMs then met both corners (47.3 to 63.8 ps at FF), but u_bundle/g_pair[2] hi kept 38.0 ps at FF and u_bundle/g_pair[2] lo ended at 14.4 ps at SS and -16.3 ps at FF. A probe that listed every net of the ungated tree within 100 um of each SRAM clock pin on top-cts-19's database found only 27 near g_pair[2] lo's pin (y = 66.7 um), and the three with lead enough at their driver (109.8 to 138.1 ps at SS) stand 86.5 to 99.7 um away. The port clock check passed the port registers at both corners (408 from 558.6 to 613.4 ps at SS, worst +45.8 ps at u_west_reset/delay_q[2]; +30.6 ps at FF) and failed that SRAM's lead at both.

top-cts-20 balanced the gates first and the register subtrees after. The gate balance repeated top-cts-17's, but the gates that it had hung on the register subtrees' nets moved with each buffer put in front of a subtree, so the mean register arrival rose by about 17 ps a pass (563.3 to 681.6 ps at SS in eight passes) with all three subtrees still 10.0 to 34.6 ps early. It was stopped after that step.

Before the tree stage's first hold repair, top-cts-19 read hold at FF of -148.4 ps worst and -82,719 ps total (worst at u_merge/pointer4[1]/SI) against -109.4 and -119,271 ps in top-cts-17 (worst at u_bw/data_q[7]/D): less violation in all, but a deeper worst. The first repair of top-cts-17 stopped after 848 buffers at -90.5 ps (RSZ-0064) and its second, at the stage's end, took 3,144; top-cts-19's took 4,208 and 4,956. Where the extra buffers went was not read.

None of the three went to global route: top-cts-19's tree meets the port registers at the tree stage, but costs 26 ps of setup, more than twice the hold buffers, and an SRAM lead, and no cause for the larger hold repair was traced. The stage keeps top-cts-17's behaviour: design(register_balance) and the SRAM plan's fast_min stay unset in flow/det_top/setup.tcl, and the code for both stays in the stage for the next tree. The port registers on top-route-5 are therefore those of top-cts-17.

Not done
--------

- top-cts-11 ran the gate balance with a 100 um reach and buffers for early gates. The stage script was edited while it ran, and the run stopped at its end with a Tcl error (STA-0341, incomplete command) before it saved its database, so none of its figures is used and no global route ran on it. top-cts-10 also printed a Tcl error after the same kind of edit, but only after it had saved its database and printed its figures. The buffers for early gates and the SRAM pin fallback have therefore not been judged in a whole run.
- No detailed route of the top was started: global route still misses setup by 92.3 ps and hold by 159.4 ps (top-grt-7), and the top's views of the routed branch did not exist when these trials ran.
- A tree that balances gated subtrees as the tree builder does for its own tree (signoff help closing, Clock gates, trunks and fences: 25 ps of skew with the stock tree against 84 ps with own tap nets, at 72 gates on ASAP7) and a lower insertion delay have not been tried at the top.

Scan chains by clock gate (top-cts-22, stitch of top-place-14)
--------------------------------------------------------------

top-cts-22 built the clock tree on top-place-12 (the 6 um channels) in a build folder of its own, timed with views of this build's global-routed branch (branch-grt-8), at 3 threads, in 2,742 s. It repeated the trial top-cts-21 to the figure: hold repair found 10,728 endpoints and inserted 12,265 buffers, the second repair 18 more, and the stage ended at setup -62.3 ps (the east reset path that top-place-13 removes) and hold +8.1 ps. A probe of its database followed the loads of the 15,421 cells named hold*: 6,694 are scan inputs, 2,125 data inputs, 1,455 other logic inputs, and 6,821 the next hold buffer of a chain. Most of the repair is therefore hold at scan inputs, where a chain passes between flops on different clock gates' subtrees; the gate balance report of the same run puts the gates' register means up to 29 ps from the mean of all registers, and the ungated registers sit on subtrees of their own.

The stitch stage cut each chain's band into strips and took the flops in snake order, whatever their clock gate. With clock_plan(chain_order) set to gate (flow/det_top/clock.tcl), it now groups a band's flops by the clock gate that clocks them, takes the groups in the snake order of their centres and each group in snake order (flow/lib/stitch.tcl, gate_order), and logs how often each chain changes gate. On top-place-13's global placement (a probe run of the stitch stage into a folder of its own, then the stage itself for top-place-14)::

    snake order:  chain 16: 1675, chain 17: 1956, chain 18: 2268, chain 19: 1934 changes of clock gate (3,139 flops each)
    gate order:   chain 16:   41, chain 17:   92, chain 18:   73, chain 19:   49
    chain 20 (apb_clk, 166 flops): 0 in both

The scan links grow from 46,791 um to 79,404 um of Manhattan distance between each flop and the next (links over 100 um: 78 and 88), about 5% of the placement's half-perimeter wire length of 638,859 um.

top-place-14 runs the stitch and placement stages again on top-place-13's global placement with the chains in gate order (3 threads, 510 s for placement)::

    place: WNS 1.4 ps, TNS 0.0 ps

top-cts-23 built the clock tree on top-place-14 in a build folder of its own, with the same views of branch-grt-8, at 3 threads, in 2,087 s::

    [INFO RSZ-0046] Found 4747 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4710 hold buffers.
    cts: WNS -90.0 ps, TNS -348.6 ps
    cts: hold WNS 9.8 ps
    [INFO RSZ-0032] Inserted 14 hold buffers.
    cts end: setup WNS -90.0 ps, hold WNS 10.0 ps after the second hold repair

Against top-cts-22 the chains in gate order took the hold repair from 10,728 endpoints and 12,283 buffers to 4,747 endpoints and 4,724 buffers. The gates' register means at the end of the stage lie from -20.7 to +52.1 ps of the mean, 39 of 124 beyond 15 ps (top-cts-22: -15.1 to +57.3 ps, 33 of 124).

The east reset paths now meet (llr_valid +99.2 ps, prior_ready +34.9 ps, both from det_rst_n). The new worst paths are sample inputs into u_smp's port registers: smp_data[78] to u_smp/data_q[78] at -98.2 ps in a session on the stage's database (-90.0 ps in the stage), through nine hold buffers (418 ps at SS) that the stage's hold repair put on the input. In that session the same path holds +179.7 ps at FF, so the repair went far past what hold needed there (about 60 ps at FF). The input's hold budget refers to the mean register arrival through a register of u_llr in the east strip (314.7 ps at FF), and the capturing register arrives at 360.4 ps at FF but at 492.6 ps at SS against a mean of 559.8 ps: it stands behind the west arm, whose last stages drive long wires (clkarm_west2 30.6 ps and clkbuf_leaf_8 43.2 ps at FF), which keep their delay at FF while the east arm's buffers speed up. This is the port register skew between the arms that the specification's Clock section asks to balance by matched wire rather than by buffers; it is not fixed.

The SRAM clock feeds of top-cts-23 took taps 44.5 to 91.1 um from their pins, since the wider west region puts the leaf nets further from the SRAM column; four of the eight leads miss the plan's 40 ps at FF (u_bundle/g_pair[2] lo 35.8 ps at SS and -1.7 ps at FF, g_pair[2] hi 18.8 ps, u_prior_buf hi 18.5 ps and g_pair[0] lo 33.5 ps at FF). top-cts-17 on the 36 um west region met every lead. A feed for the SRAM column that does not depend on the leaf nets of the west region is still to be written.

top-grt-16 ran global route on top-cts-22 (5 threads, 2,118 s) with the pin walls: no overflow after 9 extra iterations, M2 26.73%, M3 34.64%, M4 12.74%, M5 25.26%, M6 8.96%, M7 7.73% of the derated tracks, 969,836 um of wire, and after repair WNS 0.0 ps and hold +5.0 ps (50 endpoints, 51 buffers); 16 pins stay up to 9 ps over the 320 ps slew limit, in u_bus_south and its repair buffers. Its congestion map shows the west region fullest at mid-height, between y of about 150 and 280 um, over its whole width, and the east strip at mid-height; the north and south ends of the west region stay nearly empty.

top-grt-17 ran global route on top-cts-23 (5 threads, 3,156 s): no overflow, but only after 30 extra iterations against 9 for top-grt-16, and with 1,040,677 um of wire against 969,836 um. The chains in gate order thus cost about 71 mm of routed wire for the 33 mm that they add between scan flops, more than the hold buffers that they save. Against top-grt-16 every layer is fuller: M2 28.75% (26.73%), M3 36.54% (34.64%), M4 15.49% (12.74%), M5 26.69% (25.26%), M6 10.53% (8.96%), M7 8.38% (7.73%), and the congestion map shows the west region's full band spread from y of about 120 to 330 um, against 150 to 280 um (runs/top_congestion_grt17.png against runs/top_congestion_grt16.png). After repair it read WNS -22.2 ps, TNS -40.9 ps and hold +5.0 ps (56 endpoints, 57 buffers); four pins lie far over the slew limit, each the input of the first hold buffer on a long input net (hold17901/A at 807 ps). The gate order therefore trades hold buffers for routing in the region that limits the route. A cheaper grouping, by gate within small tiles of the snake, has not been tried; the setting stays while the detailed route decides (runs/top-route.rst).
