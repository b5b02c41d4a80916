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
