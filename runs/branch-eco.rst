det_branch ECO on the routed database
=====================================

The ECO stage fixes the last timing misses on the routed database. Its first mode (branch-eco-1 to 3) repaired hold with new cells, legalized them and routed the changed nets again; none of those runs ended with a routed result. Its second mode, the threshold-voltage swap of branch-eco-4, changes no wire, and the finish stage now takes its result.

Threshold-voltage swap (branch-eco-4)
-------------------------------------

The three flavors of an ASAP7 cell (RVT, LVT and SLVT) share one footprint and one pin layout and differ only in the implant, so a swap keeps every wire and needs no detailed route. The stage (flow/lib/eco.tcl in swap mode, flow/lib/vt_swap.tcl) reads the routed database at SS and FF, the functional SDC with the ports driven and loaded as the branch's sign-off configuration drives and loads them (BUFx4, 15 fF), and an extraction of the routed database made in a session of its own. Then:

- setup rounds: every cell on a path with less than 10 ps of setup slack goes one flavor faster (RVT to LVT, LVT to SLVT) if the hold slack at its output keeps 15 ps;
- hold rounds: on every path with less than 3 ps of hold slack the cell with the most setup slack above 40 ps goes one flavor slower;
- clock network cells, clock gates and macros are never swapped, and SLVT cells stay under 20% of the level's cells (specification: at most 25%).

The cells of every failing path are listed before the first swap, because a swap ends the path objects of the timing graph (the first try crashed there). The stage saves the result and times it afresh in a child session (flow/lib/eco_judge.tcl): in the swapping session the timing after the swaps read a setup WNS of -444.4 ps, and the same database read afresh +15.0 ps.

branch-eco-4 ran at 4 threads on the routed database of branch-route-3, in the previous build folder::

    eco: before the swap setup WNS -15.8 ps on 1 endpoints, hold WNS -3.6 ps on 6 endpoints
    setup: 10 cells faster (LVT to SLVT)
    hold: 33 cells slower (25 BUFx2, 1 INVx3 and 7 SDFHx1, LVT to RVT)
    hold WNS +3.0 ps (swapping session)
    eco-judge: setup WNS +15.0 ps, 0 violations

The run's database was lost with that build folder before it went through the finish stage and sign-off. Setup read -15.8 ps in the stage and -23.2 ps in sign-off on the same routed database; the stage drives the ports with the same cell and load as sign-off, and the 7 ps between the two were not traced.

Swap on the rebuilt branch (branch-eco-5)
-----------------------------------------

branch-eco-5 ran the swap on branch-route-5 at 10 threads in 177 s::

    eco: before the swap setup WNS -43.2 ps on 2 endpoints, hold WNS -3.0 ps on 18 endpoints
    eco: 12 cells faster, 66 slower; SL 12 of 75043 cells (0.0%)
    eco-judge: setup WNS 14.6 ps on 0 endpoints, hold WNS 3.1 ps on 0 endpoints

The finish stage then stopped on its result at fill: filler_placement matches the filler to the implant of the cells beside it and found no RVT filler (DPL-0050, "No fillers found for RVTN"), because the swap had put RVT cells among the LVT ones and the fill list named LVT cells only. The finish stage now takes every fill and physical cell in each flavor that the database holds (flow/lib/final.tcl).

Fixes on branch-route-5 (branch-eco-6 and 7)
--------------------------------------------

branch-signoff-5 left four misses on branch-route-5 with branch-eco-5. Probes on its final database, timed at SS on its SPEF, traced each one.

- Port register skew and the res_valid clock slew have one cause. clknet_2_2__leaf_det_clk_regs, a second-level net of the register tree, drives seven leaf buffers across 84 by 54 um, and the tree builder also hung the register u_chain/res_valid on it. The global router keeps the clock layers (M4 to M6) only for clock nets that drive no register: in branch-grt-6 the guides of the 780 clock nets held 1,902 M4 and 701 M5 boxes on the nets without a register, and 10,052 M2, 4,683 M3 and 405 M4 boxes on the nets with one. The one register thus put the whole net on M2 and M3, including a 34 um M3 run to clkbuf_leaf_29. Wire delay reached 38.9 ps to res_valid (118.9 ps of slew at SS, 114.4 ps at TT in sign-off). Into clkbuf_leaf_27 it was 32.1 ps, with 109.4 ps of slew, and that BUFx8 then took 50.0 ps against about 33 ps at a sharp input. Its 17 registers came at 363 ps against the mean of 296 ps, which is the port register skew.
- The two slew pins are one net. u_chain/_65790_ (AO21x1) drives 26.1 fF of wire to u_chain/u_gain_operand/q[19]/D: 334.7 ps at its output and 343.1 ps at the pin. The path keeps 326.6 ps of setup slack, so no timing repair looked at it.
- The short: elem_data[88] runs from its M4 pin at (0.0, 24.6) um down on M3 at x 3.672 um to its hold buffer hold9042 at (5.13, 15.93) um. Its M3 wire (x 3.654 to 3.690 um) overlaps by 3 nm the M3 pad (x 3.687 to 3.777 um) of a VDD via stack, from the M2 rail at y 17.0 um to the M5 strap at x 3.672 um.

The ECO stage now runs a level's own edits of the routed database before the swap, in a session of its own (flow/lib/eco_fix.tcl, with det_branch's edits in flow/det_branch/eco_edits.tcl). Each edit is a rule:

- every register on a clock net that also drives clock buffers moves to the nearest of those buffers whose net clocks registers, and both nets are routed again;
- repair_design on the extracted parasitics, with 10% margin on slew and capacitance;
- the nets named in the route's violation report, and those of the cells under each violation, lose their wires.

Only new and changed cells move; the rest stay locked. Their nets and the named nets are then routed again.

branch-eco-6 (8 threads) found four registers on trunk nets::

    eco-fix: before the edits setup WNS -43.2 ps, hold WNS -3.0 ps
    eco-fix: store_we_q$_SDFF_PN0_ moved from clknet_2_1__leaf_det_clk_regs to clknet_leaf_13_det_clk_regs (clkbuf_leaf_13_det_clk_regs, 15.2 um away)
    eco-fix: u_chain/res_valid$_SDFF_PN0_ moved from clknet_2_2__leaf_det_clk_regs to clknet_leaf_27_det_clk_regs (clkbuf_leaf_27_det_clk_regs, 28.9 um away)
    eco-fix: 4 registers moved off trunk clock nets
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 1 buffers in 2 nets.
    route_take_off: 1 violations, 1 cells near them, wires of 6 nets taken off
    eco-fix: 1 cells added, 2 new, resized or moved, wires of 13 nets taken off
    [INFO DRT-0199]   Number of violations = 436.

The other two registers were in u_chain/u_demap, on the first level of its product_clk tree. The router's first pass took about 22 minutes and left 415 violations, 436 after its repair step, against the one that the route had left. That pass takes the wires off every net in each of its windows, so a detailed route after an ECO is a whole detailed route of the branch, however few nets changed. The route session then ran detailed_route again for as long as the count kept falling, and each call starts with such a pass. The run was stopped by hand in its second pass. The route session now runs detailed_route once, for up to the level's 64 passes, and writes its database whatever is left. The stage fails if any violation remains.

branch-eco-7 (9 threads) ran the stage as committed in 2e0f127, with the same edits. Its route session stopped twice in the router's third pass, each time about 40 minutes in, on a pin that no edit had touched::

    [INFO DRT-0199]   Number of violations = 436.
    [INFO DRT-0199]   Number of violations = 279.
    [ERROR DRT-1231] Pin u_chain/u_e12/q\[75\]$_DFF_P_/D does not have access point
    [INFO DRT-0199]   Number of violations = 436.
    [INFO DRT-0199]   Number of violations = 288.
    [ERROR DRT-1231] Pin u_chain/lane_g\[1\].u_lane/_4288_/B does not have access point

The route stage's repair round on branch-route-5 had stopped on the first of these pins as well. Each stop starts the route again with the pin's net taken off, so each costs a whole first pass. The run was stopped by hand after the second stop. The edits that need a route stay in flow/det_branch/eco_edits.tcl but are off (eco_routed_edits 0) until the stop is understood, and the two clock misses and the two slew pins stay open.

The short needs no route. The signal's wire lies where the router put it, and the supply stack beside it is one of many on the same rail, 2.7 um apart. The rule for a short between a signal and a supply on M3 or M4 therefore takes off the stack's vias and pads at the short, and leaves the rail, the strap and the signal as they are. Any other kind of violation fails the stage. A fix session that changes no cell, connection or signal wire writes its database without a route (flow/lib/eco_fix.tcl).

The first form of the rule (branch-eco-8) took every via whose box touched a window of 50 nm around the short, five shapes in all. A probe of its final database showed that one of them was the M1 to M2 via array of the VDD rail at y 17.0 um, which runs the whole row. The run was stopped before its views and sign-off. The rule now takes only shapes that lie wholly within 150 nm across and 50 nm along the rail (branch-eco-9, 8 threads, 349 s)::

    eco-fix: short net:elem_data[88] net:VDD on M3 at (3.687, 16.993) um: 4 shapes of the VDD via stack taken off
    eco-fix: 187 s, no signal wire changed, no route
    eco: before the swap setup WNS -43.2 ps on 2 endpoints, hold WNS -3.0 ps on 18 endpoints
    eco: 12 cells faster, 66 slower; SL 12 of 75043 cells (0.0%)
    eco-judge: setup WNS 14.6 ps on 0 endpoints, hold WNS 3.1 ps on 0 endpoints

The four shapes are the V4, V3 and V2 vias of the stack at (3.672, 17.0) um and its M3 pad. A probe of the final database found the rail's M1 to M2 via array and the M5 strap in place.

Sign-off on branch-eco-9 (branch-signoff-6)
-------------------------------------------

The finish stage, the GDS and the three views were made again from branch-eco-9. `signoff run signoff/det_branch.toml -j 8 --record` then took 25 min 40 s::

    PASS  lvs          7 of 7 items passed, 494 s
    OPEN  electrical   16 of 19 items passed, 642 s
    PASS  slack        54 of 54 items passed, 646 s
    OPEN  clocks       9 of 15 items passed, 1018 s
    PASS  routing      6 of 6 items passed, 1136 s
    PASS  drc          3 of 3 items passed, 1385 s
    PASS  ir           2 of 2 items passed, 1515 s
    SIGNOFF OPEN det_branch (not signed off): 25 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Routing and LVS now pass, and their pending rows went before the run. Setup (+16.7 ps), hold (+3.1 ps at FF), IR drop (2.42 mV, 0.346%), power (31.6 mW) and utilization (54.4%) read as in branch-signoff-5, and the recorded figures did not change. Two items stay open, both on the pending list:

- clocks: port register skew 66.8 ps at SS, 57.4 ps at TT and 51.4 ps at FF, at u_chain/u_demap/mod_q[0] behind clkbuf_leaf_27. Clock pin slew at TT is 114.4 ps at u_chain/res_valid in all three modes.
- electrical: 0.343 ns at u_chain/u_gain_operand/q[19]/D and 0.335 ns at u_chain/_65790_/Y at SS, in all three modes.

Both need the routed edits that stopped on DRT-1231.

Slew swap on branch-route-6 (branch-eco-11 to 13, branch-signoff-8)
--------------------------------------------------------------------

branch-signoff-7 left two slew items, one data pin at 0.3243 ns at SS against 0.32 ns and two clock pins at 61.4 ps at TT against 60 ps. Probes of its final database (slewdist-data-ss, slewdist-clk-tt, branchslew-leaf) found that only two data pins were within 10% of the limit at SS, both on AO21x1 drivers of u_chain/u_gain_operand::

    DRV u_chain/_65838_ AO21x1_ASAP7_75t_L : 1 pins, {u_chain/u_gain_operand/q\[0\]$_DFF_P_/D 314.2}
    DRV u_chain/_65836_ AO21x1_ASAP7_75t_L : 1 pins, {u_chain/u_gain_operand/q\[1\]$_DFF_P_/D 324.3}

The two clock pins hang on one leaf, a BUFx8 at (83.1, 59.7) um whose twelve registers and dummy load (clkload134, a BUFx12f) spread from x 73.1 to 111.2 um, against the 20 um cluster diameter that the clock tree stage asks for. q[181] lies 28 um east of the leaf buffer. At SS the same pin reads 70.1 ps. None of the four registers that the tree stage moved off trunk nets is on this leaf.

A flavor swap changes no footprint and no pin, so it keeps every wire. The ECO stage's swap now starts with a slew step. The driver of any data pin over 288 ps at SS (90% of the 320 ps limit) goes one flavor faster, if hold allows. So does the driver of any register clock pin over 57 ps at TT, which a session with only the typical corner lists, because a session with several corners reports the slow slew. The first run (branch-eco-11) stopped on a list read that dropped the escapes of the leaf's name, and branch-eco-12 swapped both AO21x1 and two clock leaves. One of those was clkbuf_leaf_9_det_clk (59.7 ps at an ICG's clock pin), which also clocks the SRAM u_store/pair_g[1].u_ram/u_lo. Its read data then launched earlier, and hold at three of its read registers fell to -2.5 ps, with no cell on those paths for the hold rounds to slow::

    eco-judge: setup WNS -0.4 ps on 1 endpoints, hold WNS -2.5 ps on 3 endpoints

A driver that also clocks a macro is now left alone. branch-eco-13 then swapped three cells and read as branch-eco-10 did::

    eco-clock-slew: clkbuf_leaf_7_u_chain\/u_e4\/gated_clk drives u_chain/u_e4/q\[181\]$_DFF_P_/CLK at 61.4 ps at TT
    vt_swap: 3 drivers of pins over the slew limits
    eco: 37 cells faster, 89 slower; SL 37 of 75030 cells (0.0%)
    eco-judge: setup WNS -0.3 ps on 1 endpoints, hold WNS 3.2 ps on 0 endpoints

The finish stage, the GDS and the three views followed by `make branch-gds branch-final-views THREADS=3`. The own port clock check on the final database (port-clock-branch-8) passed all 21 items with the figures of port-clock-branch-7 (+39.3 ps at SS and +29.9 ps at FF, SRAM leads 101.9 to 128.7 ps at SS and 47.1 to 68.3 ps at FF). `signoff run signoff/det_branch.toml -j 3 --record` (branch-signoff-8, 61 minutes beside the top's detailed route) then passed every item of clocks and electrical, and failed both checks only for their pending rows::

    FAIL  electrical   19 of 20 items passed, 2117 s
            fail pending/*: nothing fails under the pending row det_branch:electrical: remove the row
    FAIL  clocks       15 of 16 items passed, 3341 s
            fail pending/*: nothing fails under the pending row det_branch:clocks: remove the row
    SIGNOFF FAIL det_branch (not signed off): 25 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Both rows went from the pending list, and a second whole run on the same layout (branch-signoff-9, `signoff run signoff/det_branch.toml -j 3 --record`, 60 minutes) passed::

    PASS  electrical   19 of 19 items passed, 2068 s
    PASS  slack        54 of 54 items passed, 2074 s
    PASS  clocks       15 of 15 items passed, 3251 s
    SIGNOFF PASS det_branch: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +3.1 ps and hold +3.2 ps (+4.0 and +3.2 ps in branch-signoff-7), power 31.5 mW, and the recorded figures went to runs/signoff.csv.

The leaf's spread was not traced to the clustering. The swap fixes the figure on this database, and the tree stage still builds such a leaf.

Third run (branch-eco-3)
------------------------

branch-eco-3 ran the reworked stage on the routed database of branch-route-2 at 3 threads, while another detailed route ran on the same machine. The stage now differs from branch-eco-2 in four ways:

- Repair reads an extraction of the routed database (per corner, slow and fast) instead of placement parasitics.
- repair_tie_fanout runs only where a tie net has more than one load. Every one of the 182 TIELO cells in branch-route-2 drives one pin or none, and the tool replaced all of them when run unconditionally (a trial session on the same database).
- Every cell that the repair leaves unchanged is LOCKED during detailed_placement, so that only new and resized cells move.
- A DRT-1231 stop is caught, the wires of the net on the named pin are taken off, and the route starts again.

Repair and legalization behaved as intended::

    eco: hold WNS -35.8 ps on 23 endpoints before repair
    [INFO RSZ-0046] Found 39 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 19 hold buffers.
    total displacement         26.1 u
    max displacement            5.6 u
    eco: 19 cells new, resized or moved, wires of 0 nets taken off

The resizer had already taken the wires off the 36 nets that it changed, so the stage found none left on the nets of the new cells. Pin access in the route session found an access point on every pin (``#stdCellPinNoAp = 0``). Detailed route then stopped in its third pass, on a pin that the ECO did not touch::

    [INFO DRT-0199]   Number of violations = 302.
    [INFO DRT-0199]   Number of violations = 279.
    [ERROR DRT-1231] Pin u_chain/u_recip2/stage_g\[5\].quotient_q\[8\]$_DFF_P_/SI does not have access point
    eco: attempt 1 stopped at u_chain/u_recip2/stage_g\[5\].quotient_q\[8\]$_DFF_P_/SI, wires of net5972 taken off

The second detailed_route started in the same session. The first one had kept its memory after the error, and the kernel stopped the process during pin access at 21.9 GB after 66 minutes.

Diagnosis
---------

- The stops do not come from cells that the ECO moved. In branch-eco-3 no old cell moved, and the flop on the named pin and the older hold buffer that drives it (hold5972) were both left as they were.
- All three runs went through the first pass and stopped in the second or third, and each named the scan input of a flop in u_chain/u_recip2. The second and third passes took as long as the first, which suggests that they route every net of each window again and so reach pins that the first pass left alone.
- The 279 violations after the second pass were all metal spacing (70 on M1, 209 on M2). The first pass had left the same counts, so the second pass did not reduce them. Where they lie was not traced, because the DRC report is written only at the end of the route.
- Why an untouched pin loses its access point in the later passes was not found.

Fix
---

Detailed route now runs in a child session. The stage writes the repaired database, and the child routes it, writes the routed database and extracts it. On a DRT-1231 stop, the stage takes the wires off the nets on the named pins in its own copy, writes it again and starts a new child. The stage fails when a stop names only nets whose wires are already off, or when the route leaves violations. The finish stage refuses an ECO database that is older than the routed one, because its make rule follows only the routed database.

The child loop was run twice with a stand-in for detailed_route on the same repaired database, so no routing took place. In branch-eco-loop-1 the stand-in raised DRT-1231 on the pin above once. The stage took off net5972, started a second child and finished (``stage eco: 151 s, 2 route sessions``). In branch-eco-loop-2 the stand-in raised the error every time, and the stage stopped as it should, with ``detailed route stopped on DRT-1231 with nothing left to take off``. The same kind of bad-input run showed the finish stage's check failing on an ECO database older than the routed one.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - branch-eco-1
     - branch-eco-2
     - branch-eco-3
   * - Routed database
     - branch-route-1
     - branch-route-1
     - branch-route-2
   * - Threads
     - 8
     - 4
     - 3
   * - Parasitics for repair
     - placement
     - placement
     - extracted
   * - Hold WNS before repair (ps)
     - not recorded
     - not recorded
     - -35.8 (23 endpoints)
   * - Cells added
     - 182 TIELO, 8 hold buffers
     - 182 TIELO, 8 hold buffers
     - 19 hold buffers
   * - Router violations by pass
     - 566, 324
     - 487
     - 302, 279
   * - End
     - DRT-1231
     - DRT-1231
     - DRT-1231, then out of memory
   * - Runtime
     - not recorded
     - 41 min for the first pass
     - 66 min (pin access 7.8 min, passes 21.2 and 27.1 min)
   * - Hold WNS after the ECO
     - not reached
     - not reached
     - not reached

On placement parasitics the same database read -36.0 ps on 23 endpoints, and repair inserted 2 hold buffers instead of 19 (trial session), so the two estimates disagree on which endpoints need a buffer.

Open
----

- The repair mode has not finished a run, and it is not used.
- The child loop has not yet run with the real router. At 3 threads a route session takes about an hour before it reaches the pass in which DRT-1231 appears. Running with more threads, and without a second route on the machine, should take less time.
- The constant M1 and M2 spacing violations after the first two passes were not traced.
- Functional setup after the ECO is not checked by the stage, which times the shift SDC alone.
- The delay cell for endpoints left by repair_timing was tried in a trial session (a BUFx2 on one scan-enable pin raised its slack by 28 ps). No endpoint was left in branch-eco-3, so the stage has not used it.
- With design(eco_repair_hold) the top can skip hold repair as its global route stage does. No top ECO has been run.
