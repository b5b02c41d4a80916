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

Fill, GDS and views
-------------------

The final stage fills the rows with decap and filler, writes the database, DEF, netlists and one SPEF (the kit has one extraction rule set, copied under each corner's name), and gds.sh streams the GDS with the fakeram macros as empty cells. The first stream stopped because klayout takes the format from the file name, and a .gds.tmp name gives none. The views are written one corner a session. Their clock insertion differs by corner as it should (max_clock_tree_path 332.1 ps at SS, 207.0 ps at FF).

First whole sign-off run
------------------------

`signoff run signoff/det_branch.toml -j 6` on the routed branch took 34 minutes. Every check that had only a stale pending row passed, among them gatesim, equivalence, crossings, placement, macros, grid, routing, DRC, LVS, corners, parasitics, power, coverage and mutants. These were left open::

    OPEN  structure    16 constant outputs (res_data[95:80]), 1 unread input (test_mode)
    OPEN  electrical   slew/func/SS: 123 pins over; worst u_chain/u_demap/dim_g[1].square_q[1]$_DFF_P_/D 0.8334 ns (at most 0.32)
    OPEN  slack        hold/shift/SS: -0.036716 ns, scan_in[3] to u_chain/lane_g[2].u_lane/b_q[11]$_DFF_P_/SI
                       hold/func/FF: -0.003617 ns on two scan inputs
    OPEN  ir           drop/VSS: 0.52529 % (at most 0.5), 3.68 mV
    OPEN  clocks       slew/func/TT: 66.154 ps (at most 60); 7 of 5734 pins over
    figures: synth_cells=68968 core_area_um2=21931 cell_area_um2=9604 power_mw=31.518 setup_slack_ns=0.031291 hold_slack_ns=-0.036716

- The result bits 95 to 80 are 0 by the specification, and the branch reads no test_mode, so both are now allowed with their reasons.
- The slew misses sit on constant nets. Synthesis maps each module's constants to one tie cell (hilomap -singleton), and repair_design leaves constant nets alone, so one TIELO drives 160 pins. The flow now gives every load its own tie cell after placement, and the ECO does the same on the routed database (182 TIELO cells).
- The hold misses are at scan inputs in shift mode, which the flow's functional SDC sets false. The ECO stage repairs hold with the shift SDC and scan enable free.
- The IR and clock slew misses need a denser M5 and M6 grid and a larger buffer on one leaf net. Neither was changed in this pass.

Second whole run
----------------

With the allowed constant and unread pins and the stale pending rows removed, a second whole run with --record on the same layout took 17 minutes at 12 cores and wrote runs/signoff.csv::

    SIGNOFF FAIL det_branch (not signed off): 23 passed; failed: record; open: ir, slack, clocks, electrical

The record check failed only because its pending row had nothing left to cover once the figures were written, and the row is gone. Structure, DRC, LVS, routing, grid, equivalence, gate simulation, power and every function check pass.

ECO on the routed database
--------------------------

branch-eco-1 ran the ECO stage on the routed database of branch-route-1 at 8 threads. The first tries stopped early. Repair on global-route parasitics failed because the stored guides do not cover every pin of the nets that the clock tree stage buffered (RSZ-0074), and a tie cell repair needs the parasitics estimated again before repair_design (EST-0104). With placement parasitics the stage gave each load of the shared tie nets a tie cell of its own and repaired hold with the shift SDC::

    [INFO RSZ-0042] Inserted 182 tie TIELOx1_ASAP7_75t_L instances.
    [INFO RSZ-0032] Inserted 8 hold buffers.

Its incremental detailed route then went through the whole die again (566 and 324 violations after the first two passes) and stopped on a scan input that it had not touched::

    [ERROR DRT-1231] Pin u_chain/u_recip2/stage_g\[2\].carry_g.remainder_q\[2\]$_DFF_P_/SI does not have access point

The known remedy is to destroy the wires of the nets on such pins as well, or every wire with the guides kept, and route again. That was not done in this pass, so the finish stage still takes the routed database, and the sign-off figures above are those of branch-route-1 before any ECO.

.. image:: branch_route.png

Second ECO try (branch-eco-2)
-----------------------------

branch-eco-2 repeats the ECO at 4 threads with one change: after legalization, every net of a new, moved or resized cell loses its wires, so that the router rebuilds them and their pin access. The repair was the same as before (182 TIELO cells, 8 hold buffers), and 241 nets lost their wires::

    eco: wires of 241 nets taken off for rerouting
    [INFO DRT-0199]   Number of violations = 487.
    [ERROR DRT-1231] Pin u_chain/u_recip2/stage_g\[2\].carry_g.remainder_q\[2\]$_DFF_P_/SI does not have access point

The router again went through the whole die (487 violations after the first pass, in 41 minutes) and stopped in its second pass on the same scan input as branch-eco-1. That flop was neither moved nor resized, so its access point is lost to a neighbour, not to its own wires. The next try takes the wires off every net and keeps the guides, which the kit's notes give at about 20 minutes for a smaller block. The finish stage still takes the routed database, and the branch figures stay those of branch-route-1.

Rebuild (branch-route-2)
------------------------

branch-route-2 rebuilds det_branch from synthesis on a new build folder with four changes against branch-route-1: synthesis gives each constant bit its own tie cell (hilomap without -singleton), the functional SDC keeps hold timed from the scan inputs (only their setup is a false path), the SRAM lead search counts half a ps of error per um of wire, and the abstract's obstructions take the whole outline. Placement ran at 8 threads (WNS +6.2 ps at placement), the clock tree, global route and detailed route at 10::

    cts: WNS 0.1 ps, TNS 0.0 ps
    cts: hold WNS 4.3 ps
    Total          2568440        494103           19.24%             0 /  0 /  0
    grt: WNS -0.8 ps, TNS -0.9 ps
    grt: hold WNS 9.9 ps
    route: 0 violations
    stage route: 2896 s

Detailed route converged in 2,896 s (13,228 violations after the first pass, 0 at the end). The SRAM clock leads at SS came out at 63.6 to 88.2 ps and at FF at 16.7 to 29.6 ps (the tree stage's report), so the wire cost did not lift the FF leads.

`signoff run signoff/det_branch.toml -j 10` on the result ended SIGNOFF FAIL only on stale pending rows (slack and IR now passed) and on the record. With the rows rewritten, `signoff run signoff/det_branch.toml -j 10 --record` ended::

    SIGNOFF OPEN det_branch (not signed off): 25 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures of that run: setup +16.3 ps at SS, hold +0.98 ps (worst of every mode and corner), static IR drop 0.372% on VDD and 0.359% on VSS against 0.5%, 0 router violations, 0 DRC markers in the 47 windows the deck ran, LVS clean, 66,626 cells buffers and ties aside (69,016 synthesized), 31.5 mW. Open: four input ports meet logic without a buffer (elem_first, elem_valid, rst_n, store_we), and clock pin slew at TT reaches 112.25 ps on 14 of 5,734 pins (u_chain/u_e24), against 60 ps. The leaf nets behind that slew were not traced.

.. image:: branch_route.png

Rebuild for closure (branch-grt-3, branch-route-3)
--------------------------------------------------

The branch is rebuilt from its floorplan with three changes: the core is sized from branch-route-2's growth to routing (261.68 x 88.02 um, for 54% after routing by the layout check's count of cells and macros over the core), the placement stage buffers the ports, and clock leaves are drawn tighter (16 sinks within 20 um) against the 37 um leaf wire behind the TT slew miss.

branch-grt-3 buffered every input and every output (386 and 85 BUFx4). Global route then overflowed at the west edge, where the element bus enters::

    M2              529055        188295           35.59%             3 /  0 / 32
    Total          2709757        520018           19.19%             7 /  4 / 95
    [ERROR GRT-0116] Global routing finished with congestion.
    bbox = (6.2700, 27.9300) - (6.8400, 28.5000) on Layer -   (srcs: elem_data[50] ... u_elem_data_pin/_042_)

Every congested box lay within 7.5 um of the west edge, among the element bus port buffers and the u_elem_data_pin registers. The port check of sign-off asks for a buffer where a port meets logic, and in branch-route-2 only the four inputs that reached logic failed it, so the placement stage now buffers an input only where one of its loads is not a register (8 of 386 inputs in the branch), and every output as before.

branch-route-3 ran from placement with that rule. The clock tree stage left the SRAM clock leads at 41.7 to 82.9 ps at SS and -11.0 to 31.6 ps at FF: three of the four pins found no net within reach that was early enough, so the FF leads miss the specification's 40 ps. Global route had no overflow (WNS -9.4 ps, hold +9.4 ps). Detailed route reached one violation (an M4 spacing) by its 25th pass, kept it through many slow passes and cleared it near the bound of 64::

    route: 0 violations
    stage route: 15466 s

The route took 4 h 18 min at 8 threads, against 48 minutes for branch-route-2, most of it in passes with one violation left. A whole `signoff run signoff/det_branch.toml -j 14 --record` on the result ended::

    SIGNOFF FAIL det_branch (not signed off): 21 passed; failed: power, ir, parasitics, slack, clocks, electrical

- clocks and electrical failed only on their pending rows: the clock pin slew at TT and the port buffers now pass, so the rows go.
- Utilization by the layout check's count is (9,677.6 + 2,819) / 23,033.4 um2 = 54.3% against 54% +/- 2.
- parasitics, power and ir fail on one cause. The four port buffers named after bus ports (cfg_layers[0] and [1], cfg_mod[0] and [1]) keep the port's brackets in the instance name. The netlist writes it as an escaped name (\cfg_layers[0]_port_buffer3181) and the SPEF with escaped brackets (cfg_layers\[0\]_port_buffer3181), so 8 nets have no parasitics and the power run stops.
- slack: setup -23.2 ps at SS on one input path (elem_data[151] to its pin register) and hold -3.6 ps at FF on 5 scan inputs in u_store.
- DRC, LVS, routing, grid, macros, equivalence, the bench, mutants and coverage pass.

The final stage now renames port buffers whose names hold brackets (cfg_layers_0__port_buffer3181 and three more), and the placement stage names new ones without them. With branch-route-3's routed database taken through the final stage, the GDS and the views again, the whole run ended::

    SIGNOFF OPEN det_branch (not signed off): 25 passed; open: ir, slack

Parasitics and power now pass (31.5 mW on the workload). Static IR drop reads 0.665% on VDD and 0.544% on VSS against 0.5%, both at u_chain/delaybuf_20_det_clk (105.3, 58 um), where branch-route-2's narrower core read 0.372% and 0.359% on the same grid; this was not traced. Setup misses by 23.2 ps on one input path and hold by 3.6 ps at FF on five scan inputs, as before.

Rebuild with a denser M5 grid (branch-cts-4 and 5, branch-grt-4 and 5, branch-route-4)
--------------------------------------------------------------------------------------

The build folder of branch-route-3 was lost with its machine, so the branch was rebuilt from synthesis on the committed scripts, with the ECO stage's swap and the RVT libraries of the kit now loaded (dont_use outside the swap). Synthesis gave 69,020 cells. Two builds ran side by side from the same netlist, 6 threads each up to the clock tree and 5 to 6 for global route:

- branch-cts-4 and branch-grt-4: the committed grid, M5 straps every 5.4 um;
- branch-cts-5 and branch-grt-5: M5 straps every 2.7 um, with M6 and everything else unchanged.

Cause of the IR miss. The floorplan stage puts the four SRAMs in one row at the north edge, and the rows of each 12 um pin channel between a facing pair are 8 um long between the 2 um macro halos (104.69 to 112.69 um in the first channel). At a pitch of 5.4 um one M5 pair crossed them (at 108.84 um), so each rail segment there was fed at one point, and the clock lead buffers of the SRAMs sit in those rows beside the macros' clock pins. branch-route-3's drop peaked there (u_chain/delaybuf_20_det_clk, 105.3 x 58 um). At 2.7 um three pairs cross every channel row.

Both clock tree databases were put through analyze_power_grid with the same estimated activity (0.15 on every net and input, 28.2 mW), fed at the M6 straps, in a probe session that is not part of the flow:

.. list-table::
   :header-rows: 1

   * - Probe
     - Grid
     - Worst static drop, VDD / VSS
     - Where
   * - branch-ir-probe-1, on branch-cts-4
     - M5 every 5.4 um
     - 1.28 / 1.17 mV
     - left end of the first pin channel's rows (104.76, 47.79 um), u_chain/u_e14
   * - branch-ir-probe-2, on branch-cts-5
     - M5 every 2.7 um
     - 0.72 / 0.72 mV
     - the SRAMs' own pin middles; no channel row in the worst ten

Sign-off's figure on branch-route-3 was 4.65 mV at 31.5 mW of workload power, so the probe's absolute figures are lower, and only the ratio between the two grids and the place of the peak are read from them. The grid stage now draws M5 every 2.7 um (flow/det_branch/grid.tcl).

The two builds compare as follows; branch-grt-4 repeats branch-route-3's global route to the figure::

    branch-cts-4:  WNS  -0.9 ps, hold 9.6 ps, 5,903 hold buffers; SRAM leads at SS 41.7 to 82.9 ps, at FF -11.0 to 31.6 ps
    branch-cts-5:  WNS  -0.1 ps, hold 7.6 ps, 5,911 hold buffers; SRAM leads at SS 73.0 to 86.5 ps, at FF 25.9 to 34.5 ps
    branch-grt-4:  no overflow, 18.94% of the derated tracks, M5 4.26%; WNS  -9.4 ps, hold 9.4 ps (832 hold buffers)
    branch-grt-5:  no overflow, 19.50% of the derated tracks, M5 4.48%; WNS -17.0 ps, hold 7.1 ps (552 hold buffers)

The denser grid leaves M5 with plenty of room, and its placement put every SRAM clock lead at SS inside 70 to 90 ps; at FF they stay under the specification's 40 ps. branch-route-4 routes branch-grt-5 at 10 threads.

branch-route-4 routed branch-grt-5 at 10 threads, beside the top's trial runs for most of its time. Its passes came down from 15,359 violations to 108 by the 13th, 17 by the 23rd and 3 by the 32nd, and still held 3 after the 39th, 3 h 20 min into the route, when this record was written. The route is bounded at 64 passes and cannot resume from a saved database, so the session's end stops it; the ECO, finish and sign-off of the denser grid have not run. A route that saves its database after a bounded number of passes and continues from it in a second session is still to be written.

Route in rounds that resume (route-rounds-test-1)
--------------------------------------------------

The route stage (flow/lib/route.tcl) now routes in rounds, each in an OpenROAD session of its own, and keeps each round's database as route_partial.odb with the stage's stamp. Round 0 routes the global-routed database with a first bound of passes (30 on the branch, flow/det_branch/route_begin.tcl); each later round takes the wires off the nets that the router's violation report names and off the nets of every cell within 1 um of a violation (flow/lib/route_take_off.tcl), and routes them again in at most 10 passes. A round that leaves no fewer violations than the one before is set aside. When the stage runs again with the same stamp, it resumes after the last saved round; a saved round with another stamp is refused and the route starts again.

route-rounds-test-1 ran the stage on a small block of the installed flow's examples (gcd, taken to global route by the installed flow at 1 thread), with round 0 bounded at one pass and two threads::

    route-round: 9 violations
    route: round 0 leaves 9 violations
    route_take_off: 6 x Lef58EolKeepOut
    route_take_off: 1 x Short
    route_take_off: 2 x Metal Spacing
    route_take_off: 9 violations, 355 cells near them, wires of 204 nets taken off
    route-round: 0 violations
    route: round 1 leaves 0 violations

A second run was stopped once round 0 had been saved; run again, the stage printed ``route: resuming after round 0 with 9 violations`` and finished as above. A third run, with route_partial.odb kept under another stamp, printed ``route_partial.odb is from other inputs, starting again`` and routed from the global-routed database. A report line that the take-off does not understand stops the round (tried on a made-up report). The block is tiny, so the round times say nothing about the branch.

Rebuild with the SRAM leads aimed at 120 ps (branch-cts-6, branch-grt-6, branch-route-5)
----------------------------------------------------------------------------------------

branch-cts-5 had left the SRAM clock leads at 0.36 to 0.40 of their SS value at FF, so the flow now aims for 120 ps at SS and accepts 105 to 135 ps (within the specification's 15 to 140 ps). The flow also keeps test_mode at 0 after the clock tree now (see runs/top-cts.rst, top-cts-12), which changes the shared flow script and so rebuilt the branch from its floorplan, on the same synthesized netlist. Floorplan to placement ran at 8 threads in 17 minutes, the clock tree in 713 s and global route in 1,432 s::

    u_store/pair_g\[0\].u_ram/u_hi/u_macro   lead 117.8 ps at SS (plan 105.0 to 135.0), 50.0 ps at FF
    u_store/pair_g\[0\].u_ram/u_lo/u_macro   lead 118.4 ps at SS (plan 105.0 to 135.0), 46.6 ps at FF
    u_store/pair_g\[1\].u_ram/u_hi/u_macro   lead 121.2 ps at SS (plan 105.0 to 135.0), 47.5 ps at FF
    u_store/pair_g\[1\].u_ram/u_lo/u_macro   lead 108.3 ps at SS (plan 105.0 to 135.0), 50.9 ps at FF
    cts: WNS 0.0 ps, TNS 0.0 ps
    cts: hold WNS 7.5 ps                     (5,587 hold buffers)
    grt: WNS -20.6 ps, TNS -24.9 ps          (5 endpoints, elem_data[146] to u_elem_data_pin/q[146] the worst)
    grt: hold WNS 9.2 ps                     (635 hold buffers; 75,225 cells)
    Total          2625048        507105           19.32%             0 /  0 /  0

Every SRAM lead now meets both corners' ranges at the tree stage. The setup misses at global route are input paths from the element bus to its pin registers, which the ECO stage's swap is for. branch-route-5 routes branch-grt-6 at 10 threads in rounds.

branch-route-5 ran the route stage in rounds on branch-grt-6 at 10 threads. Round 0 took its 30 passes in about 2 h 20 min (15,314 violations after the first pass, 954 after the fourth, 218 after the twelfth, 95 after the eighteenth) and left one::

    violation type: Short
        srcs: net:elem_data[88] net:VDD
        bbox = (3.6870, 16.9930) - (3.6900, 17.0270) on Layer M3
    route: round 0 leaves 1 violations
    route_take_off: 1 violations, 46 cells near them, wires of 96 nets taken off

Repair round 1 read the routed database in a new session and routed the whole die again, as the ECO route of branch-eco-3 had: 1,109 violations after its first pass and 634 after its second, about 20 minutes a pass. It could not have finished in the session, so it was stopped by hand after its second pass, and round 0's database (route_partial.odb, with its stamp) was moved to route.odb by hand, which is what the stage does when a repair round is set aside. The route therefore stands with one violation: a 3 nm overlap of elem_data[88] with a VDD shape on M3 at the west pin edge, which was not traced further. A repair round as written does not pay on this block: the router treats a routed database as a new route. Rounds that resume still bound a route to what a session can hold.

Finish and sign-off of branch-route-5
-------------------------------------

The ECO stage's swap (branch-eco-5, runs/branch-eco.rst) took setup from -43.2 to +14.6 ps and hold from -3.0 to +3.1 ps. The finish stage, GDS and the three views (one corner a session) then ran at 10 threads, and a whole `signoff run signoff/det_branch.toml -j 14 --record` took 19 minutes (branch-signoff-5)::

    FAIL  electrical   16 of 19 items passed
            fail slew/func/SS: 2 pins over; worst u_chain/u_gain_operand/q[19]$_DFF_P_/D 0.3431 ns (at most 0.32), u_chain/_65790_/Y 0.3347 ns (at most 0.32)
    FAIL  lvs          6 of 7 items passed
            fail shorts: 1 shorts: VDD to elem_data[88]
    FAIL  clocks       9 of 15 items passed
            fail port_skew/func/SS/det_clk: 0.06683 ns (at most 0.04715), u_chain/u_demap/mod_q[0]$_SDFF_PN0_/CLK at 0.3631, mean 0.2962; 16 of 536 port registers over
            fail slew/func/TT: 114.43 ps (at most 60), u_chain/res_valid$_SDFF_PN0_/CLK; 1 of 5734 pins over
    FAIL  routing      4 of 6 items passed
            fail shorts: 1 shorts: VDD to elem_data[88] on M3 at 3.688 17.010 um
    SIGNOFF FAIL det_branch (not signed off): 21 passed; failed: routing, ir, lvs, slack, clocks, electrical

The slack and IR checks failed only because their pending rows had nothing left to cover: setup is +16.7 ps and hold +3.1 ps in every mode and corner, and the static drop is 2.42 mV (0.346% against 0.5%) on the 2.7 um M5 grid. Power, parasitics, DRC, grid, macros, equivalence, gate simulation and every function check pass; utilization is 54.4% of the core, 31.6 mW. The own port clock check on the final database passes the four SRAM leads at both corners (103.3 to 120.0 ps at SS, 48.4 to 63.4 ps at FF) and fails the port register skew (+65.0 ps at SS, +50.9 ps at FF at u_chain/u_demap/mod_q[0]). The short, the port register skew and the two slews are on signoff/pending; none of them was traced in this run.

Registers off trunk clock nets (branch-cts-7, branch-grt-7, branch-route-6)
---------------------------------------------------------------------------

The port register skew and the res_valid clock slew of branch-signoff-6 come from registers that the tree builder hung on nets which also drive leaf buffers (runs/branch-eco.rst). The clock tree stage now moves each such register to the nearest leaf net right after the tree is built (flow/det_branch/cts_tree.tcl, with the rule in flow/det_branch/cts_sinks.tcl), and global route repairs slew and capacitance with 10% margin, for the AO21x1 net that reached 0.343 ns (flow/lib/grt.tcl). The branch was rebuilt from its clock tree on at 9d8ae9a, with `make branch-final-views branch-gds THREADS=8`.

branch-cts-7 took 636 s::

    cts tree: store_we_q$_SDFF_PN0_ moved from clknet_2_1__leaf_det_clk_regs to clknet_leaf_13_det_clk_regs (clkbuf_leaf_13_det_clk_regs, 15.4 um away)
    cts tree: u_chain/res_valid$_SDFF_PN0_ moved from clknet_2_2__leaf_det_clk_regs to clknet_leaf_27_det_clk_regs (clkbuf_leaf_27_det_clk_regs, 29.2 um away)
    cts tree: 4 registers moved off trunk clock nets
    cts: WNS 0.0 ps, TNS 0.0 ps
    cts: hold WNS 9.7 ps

The two others are the u_demap registers that branch-eco-6 found. The SRAM leads came to 107.8 to 120.7 ps at SS and 46.2 to 50.5 ps at FF.

branch-grt-7 took 3,636 s, against 1,432 s for branch-grt-6, since two probe sessions of the top ran beside it; global routing itself took 6 min 23 s and left no overflow. Slew repair added 2 buffers. Setup repair took the 302 endpoints from -49.0 to +0.0 ps (53 buffers, 168 cells sized up), and hold repair then found 660 endpoints and added 688 buffers; after legalization the stage read::

    grt: WNS -30.4 ps, TNS -46.9 ps
    grt: hold WNS 7.1 ps

branch-route-6 routed it in rounds at 8 threads. Round 0 took its 30 passes in 2 h 23 min (15,262 violations after the first pass, 74 after the 13th, 13 after the 14th, 3 from the 28th on) and left three, all at the west pin edge on M3: two spacings to VSS at x 3.585 um (y 14.056 and 15.136 um) and one short to VDD at x 3.687 um (y 13.213 um), the same kind as branch-route-5's one short. Repair round 1 again routed the whole die anew (1,720 violations after its first pass, 15 min 33 s), and was stopped by hand for the same reason as in branch-route-5; round 0's database was moved to route.odb by hand, which is what the stage does with a round it sets aside, and the make then went on from the ECO stage. A repair round costs a whole detailed route on this block, so the branch should route in one round; that setting changes the route stage's inputs and waits for the next branch route.

The ECO stage (branch-eco-10, 296 s) took off the three supply via stacks beside the violations, by the short rule, which now also covers a spacing between a signal and a supply stack (flow/det_branch/eco_edits.tcl)::

    eco-fix: before the edits setup WNS -51.6 ps, hold WNS -5.6 ps
    eco-fix: metal spacing net:net3790 net:VSS on M3 at (3.585, 14.056) um: 4 shapes of the VSS via stack taken off
    eco-fix: metal spacing net:VSS net:net3907 on M3 at (3.585, 15.136) um: 4 shapes of the VSS via stack taken off
    eco-fix: short net:VDD net:net8860 on M3 at (3.687, 13.213) um: 4 shapes of the VDD via stack taken off
    eco: 34 cells faster, 90 slower; SL 34 of 75030 cells (0.0%)
    eco-judge: setup WNS -0.3 ps on 1 endpoints, hold WNS 3.2 ps on 0 endpoints

The one setup miss is elem_data[173] into its pin register u_elem_data_pin/q[173] through five hold buffers, all already SLVT. That register's clock arrives at 253.6 ps at SS against the 321.9 ps to which the input budget refers, 68.3 ps early, which is over the port register skew limit of 47.2 ps as well.

The finish stage, the GDS and the three views (one corner a session) followed in the same make. `signoff run signoff/det_branch.toml -j 8 --record` then took 23 min 44 s (branch-signoff-7), beside the top's tree stage::

    PASS  slack        54 of 54 items passed, 412 s
    OPEN  electrical   16 of 19 items passed, 407 s
            fail slew/func/SS: 1 pins over; worst u_chain/u_gain_operand/q[1]$_DFF_P_/D 0.3243 ns (at most 0.32)
    OPEN  clocks       12 of 15 items passed, 912 s
            fail slew/func/TT: 61.388 ps (at most 60), u_chain/u_e4/q[181]$_DFF_P_/CLK; 2 of 5734 pins over
    PASS  routing      6 of 6 items passed, 1347 s
    PASS  ir           2 of 2 items passed, 1399 s
    PASS  drc          3 of 3 items passed, 1424 s
    SIGNOFF OPEN det_branch (not signed off): 25 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +4.0 ps and hold +3.2 ps; the ECO stage's own judge had read -0.3 ps on one input path. The port register skew now passes (41.3 ps at SS against 47.2 ps, worst u_chain/u_demap/mod_q[0] at 336.4 ps against the mean of 295.2 ps), as does the res_valid clock slew; routing and LVS pass with the three supply stacks taken off, and the static drop is 2.33 mV (0.333%). Utilization is 54.4% and power 31.5 mW. Open are two clock pins at 61.4 ps of slew at TT (u_chain/u_e4/q[181]) and one data pin at 0.3243 ns at SS (u_chain/u_gain_operand/q[1]/D), each in all three modes. A probe of the final database (branchslew-ss and branchslew-tt) found the data pin's driver, u_chain/_65836_ (AO21x1), at (151.7, 51.8) um, about 70 um east of its register at (82.5, 52.9) um, and the clock pins on the leaf net clknet_leaf_7_u_chain/u_e4/gated_clk; neither was traced further. The own port clock check on the final database (port-clock-branch-7, `python3 scripts/checks/port_clock.py det_branch ...` as the post-layout checks call it) passed all 21 items::

    PASS  port registers det_clk slow: 536 from 281.6 to 342.6 ps (spread 61.0), mean insertion 303.3 ps over 5734 registers, worst +39.3 ps at u_chain/u_demap/mod_q[0]$_SDFF_PN0_/CLK (limit 47.2)
    PASS  port registers det_clk fast: 536 from 173.8 to 214.4 ps (spread 40.6), mean insertion 184.5 ps over 5734 registers, worst +29.9 ps at u_chain/u_demap/mod_q[0]$_SDFF_PN0_/CLK (limit 47.2)

with the SRAM leads at 102.0 to 128.7 ps at SS and 47.1 to 68.3 ps at FF. The layout picture below is of this branch.

.. image:: branch_route.png

Rebuild from synthesis on a new machine (branch-cts-8, branch-grt-8, branch-route-7)
-----------------------------------------------------------------------------------

The build folder was lost with its machine, so the branch was rebuilt from synthesis on the committed scripts (dea883e) with `make branch-views branch-final-views branch-gds THREADS=10`, the route in one round of 30 passes (flow/det_branch/route_begin.tcl). Synthesis to placement took about 8 minutes. The clock tree stage (branch-cts-8, 494 s) and global route (branch-grt-8, 3,447 s beside the top's placement) repeated branch-cts-7 and branch-grt-7 to the figure: the same four registers moved off trunk clock nets, WNS 0.0 and hold +9.7 ps after the tree, WNS -30.4 ps, TNS -46.9 ps and hold +7.1 ps after global route.

branch-route-7 routed it at 10 threads in 9,665 s, against 8 threads for branch-route-6. Its counts after each pass: 15,265, 3,587, 2,711, 1,013, 662 in the first five passes, 82 after the 21st, 10 from the 28th on. The 10 lie at the west pin edge between x 3.49 and 6.30 um and y 14.0 and 19.2 um: one M3 short to VDD, six metal spacings to VSS (five on M3, one on M4) and three M5 end-of-line keep-outs between elem_data[34] and another signal net. The ECO stage's edits took off three VSS via stacks and then stopped, since no via stack stands at the M4 spacing::

    eco-fix: before the edits setup WNS -49.3 ps, hold WNS -5.6 ps
    FLOW-ERROR no via stack of VSS at the metal spacing on M4 at (3.4880, 15.0960)

The same global route gave 3 violations at 8 threads and 10 at 10 threads, so the router's result depends on its thread count. The route stage now takes its thread count from design(route_threads) where a level sets it, and the branch sets 8 (flow/lib/route.tcl, flow/det_branch/route_begin.tcl). Whether 8 threads repeat branch-route-6 on this global route was not run in this session: a route takes about 2 h 40 min at 8 threads.

The branch build folder is not consistent after this session. The edit of the shared stitch stage (gate order for the top's chains, runs/top-cts.rst) changed the branch's stitch stamp, and the top's `make top-place` then ran the branch's stitch and placement stages again at 3 threads, beside this route, since the top's placement takes the branch's placed view. The branch's chains stay in snake order, but neither the rebuilt stitched database nor the rebuilt placement has the checksum of the first, so the next make of the branch starts again after the stitch stage, and the clock tree, global route and route above rest on the first placement.

Stacks off the west pin edge (branch-cts-9, branch-grt-9, branch-route-8)
-------------------------------------------------------------------------

The machine was replaced again, and the branch was rebuilt from synthesis on the scripts of a13978a with `make branch-views branch-final-views branch-gds THREADS=8`, the route pinned at 8 threads. This machine ran the stages about twice as fast: clock tree 257 s, global route 1,518 s and the route's 30 passes 4,835 s. branch-cts-9 and branch-grt-9 repeated branch-cts-8 and branch-grt-8 (setup 0.0 ps and hold +9.7 ps after the tree, WNS -30.4 ps and hold +7.1 ps at global route).

branch-route-8 repeated branch-route-7 pass by pass (15,265 and 3,587 after the first two passes, 82 after the 21st, 10 from the 28th on), at 8 threads against 10, and left the same 10 violations at the west pin edge. The thread count was therefore not what separated branch-route-6's 3 from branch-route-7's 10. The ECO stage stopped on them as before::

    FLOW-ERROR no via stack of VSS at the metal spacing on M4 at (3.4880, 15.0960)

A probe of the routed database listed the supply shapes there. The first M5 pairs stand at x 3.480 (VSS) and 3.672 um (VDD), 2.9 um inside the core, and the next at 6.180 and 6.372 um, and each pair drops a stack of VIA23, VIA34 and VIA45 with M3 pads onto every rail, every 0.27 um up the edge, where 423 pins sit on every second M4 track. The M4 spacing's stack had been taken off already by the M3 spacing just above it, since the ECO rule took each violation's shapes off before it looked at the next, and the three M5 end-of-line keep-outs between elem_data[34] and net3623 have no ECO rule at all.

Two changes follow. The ECO rule now finds every violation's shapes before any comes off, so two violations at one stack no longer stop it. The cause is taken away in the grid stage (flow/det_branch/grid.tcl, grid_finish): the stacks below M5 of the two pairs within 7 um of the west edge come off, 3,924 shapes in a trial of the grid stage, so the rails there are fed by the third pair, 8.3 um in, and the two pairs stay on the M6 straps. The branch was then rebuilt from the grid on these scripts (9f5990d), at 8 threads. Placement read +16.2 ps, the clock tree 0.0 ps and hold +9.7 ps (branch-cts-10, 229 s), and global route -101.0 ps and hold +7.7 ps (branch-grt-10, 420 s) against -30.4 ps in branch-grt-9: the worst path is again an element bus input into its pin register, elem_data[174] to u_elem_data_pin/q[174], through five BUFx2 hold buffers (313 ps at SS) with the pin register's clock 79 ps ahead of the budget's reference register. branch-route-9 took 4,913 s::

    passes 0 to 9:    15,054, 3,145, 2,449, 726, 615, 559, 531, 482, 436, 421
    passes 10 to 19:  420, 250, 227, 192, 150, 149, 147, 147, 107, 45
    passes 20 to 29:  34, 21, 17, 15, 9, 9, 8, 8, 8, 8

The 8 left lie at the same corner of the pin band, x 3.45 to 4.88 um and y 13.5 to 14.0 um, but now all between signal nets: two M2 shorts (u_elem_data_pin/net5753 against net8659, u_elem_data_pin/_159_ against net7229) and, between net6877 and net7060, an M5 spacing, an end-of-line spacing, three end-of-line keep-outs and a V4 cut spacing. The ECO stage read setup -140.3 ps and hold -2.4 ps on the extracted parasitics and stopped on the first short, which no ECO rule takes::

    FLOW-ERROR route violation Short on M2 at (3.4510, 13.5360) between net:u_elem_data_pin/net5753 net:net8659 has no ECO rule

The stacks were therefore one cause among others. The west pins start at y of about 14 um and hold 48 to 54 pins in every 5 um up to y = 60 um, so the violations sit where the densest band of pins begins and its wires fan out into the empty rows below it. The branch is not routed clean on this machine, its sign-off was not run, and no final views were written; the spread of the west pins, which the top's abstract would follow, is the next change to judge.

A probe session on branch-grt-10's database (global-route parasitics, both corners) timed the two worst inputs. Each passes through five BUFx2 hold buffers, three from the clock tree stage's repair and two from global route's, and holds far more hold slack than the 10 ps margin asks::

    elem_data[174] to u_elem_data_pin/q[174]: hold +141.3 ps at FF (the five buffers 136.2 ps), setup -101.0 ps at SS (the five buffers 296.4 ps)
    elem_data[173] to u_elem_data_pin/q[173]: hold +106.6 ps at FF, setup -35.7 ps at SS

So the repairs overshoot hold on these inputs by three or four buffers, and the setup miss at global route is theirs rather than the route's. Why global route's repair added two more where the path held this much slack was not traced; the input's budget refers to the register nearest the mean arrival, which the constraints choose anew in each session.

HB delay cells in the first hold repair (branch-cts-11, branch-grt-11, branch-route-10)
--------------------------------------------------------------------------------------

A probe of branch-cts-10's database traced the element bus inputs' hold buffers. elem_data[174] enters at (0.0, 32.4) um and runs through five BUFx2, which the repair had placed at the port and legalization had spread over the full rows by the pin band, at (1.5, 17.5), (15.5, 31.6), (0.6, 17.0), (14.6, 30.5) and (1.2, 17.5) um: about 20 um of wire a hop. Read with the stage's own constraints and placement parasitics, the path held +67.0 ps of hold at FF, where the repair had stopped at +10.0 ps on u_elem_data_pin/q[155] (the repair's own last line), and reading the SDC twice, as the stage does, gave the same. So the overshoot is the wire that legalization added behind the repair, and the rows that took the pushed buffers are those below the pin band where branch-route-9 left its 8 violations: 1,301 cells stood in x < 14 um, y 6 to 22 um there.

The first hold repair of the branch may now use the HB delay cells, as the top's does (design(hold_delay_cells), flow/det_branch/setup.tcl), so that one cell stands for a chain of buffers. The branch was rebuilt from its floorplan on the same synthesized netlist, at 6 threads:

==============================  ======================  ======================
Figure                          branch-grt-10           branch-grt-11
==============================  ======================  ======================
hold cells, tree stage          5,519 BUFx2             3,010 (HB and BUFx2)
hold cells, global route        610                     330
setup after the tree            0.0 ps                  -0.2 ps
hold after the tree             +9.7 ps                 +9.7 ps
setup at global route           -101.0 ps               -2.3 ps
hold at global route            +7.7 ps                 +9.8 ps
cells                           75,225                  72,343
global route wire               507,105 um              480,242 um
cells in x < 14, y 6 to 22 um   1,301 (route)           673
==============================  ======================  ======================

elem_data[174] now passes two HB4xp67 cells, at (0.6, 22.9) and (0.6, 22.7) um, and its register stands at (0.6, 31.6) um; the worst path at global route lies inside the chain (u_chain/u_scale_operand/q[2] to u_chain/u_scaled/q[100]). The SRAM leads after the tree are 107.8 to 120.7 ps at SS and 46.2 to 50.5 ps at FF, and the same four registers moved off trunk clock nets. Global route left no overflow.

branch-route-10 routed it in one round at 8 threads, beside the top's detailed route, in 3,068 s: 12,559, 1,597, 1,136, 31 and 0 violations after its first five passes (against 15,054, 3,145, 2,449, 726 and 615 in branch-route-9), with 276,222 um of wire and a peak of 21.1 GB. The router stopped at zero after the fifth pass, and the antenna check found no violation.

The ECO stage (branch-eco-14, 243 s) found no route violation to edit and read setup +15.8 ps and hold -0.1 ps on one endpoint on the extracted parasitics; its swap made 8 cells slower and none faster (no SLVT cell), and its judge read setup +15.8 ps and hold +3.1 ps. The finish stage, the GDS and the three views (one corner a session) followed in the same make (`make branch-final-views branch-gds THREADS=6`). The routed abstract has the pins of the global-routed view, line for line.

`signoff run signoff/det_branch.toml -j 6 --record` on it (branch-signoff-10, 21 min 40 s, beside the top's detailed route) ended SIGNOFF PASS with 27 checks passing: setup +17.8 ps and hold +3.1 ps over every mode and corner, 31.4 mW, 276,220 um of wire, 9,519.9 um2 of cells (53.9% of the core), static drop 2.36 mV on VDD (0.337%) and 0.286% on VSS, LVS with no short and no open of 72,654 nets, and every electrical, clock, routing and DRC item passing. The own port clock check on the final database (port-clock-branch-10) passed its 21 items: port registers +38.5 ps at SS and +27.3 ps at FF from the mean (limit 47.2), SRAM leads 102.9 to 126.0 ps at SS and 49.2 to 66.1 ps at FF. The layout picture below is of this branch.

.. image:: branch_route.png

Pins three tracks apart (branch-grt-12, set aside)
--------------------------------------------------

The branch's west pins fill every second M4 track, 46 to 52 pins in every 5 um from y 15.6 to 56.3 um, and at the top 1,247 of the 1,963 route markers west of the branches after the second pass of top-route-10 lay at the heights of the four branches' pin bands (736 at u_branch1's), which are 46% of the edge. A trial set place_pins to keep pins at least three tracks apart (0.144 um): the 303 element bus and candidate pins then filled y 1.2 to 44.5 um at 34 to 35 per 5 um, and the store and control pins y 48.7 to 60.2 um. Rebuilt from the floorplan on the same netlist at 6 threads, placement read +11.5 ps, the tree stage -2.8 ps and hold +8.3 ps with 3,015 hold cells, and global route -23.7 ps (TNS -88.2 ps, inside the chain: u_chain/u_post/q[60] to u_chain/u_gain/q[23]) and hold +3.5 ps with 876 hold cells against branch-grt-11's 330, with no overflow. Its detailed route was stopped in its first pass, when top-route-10 on the present pins fell to 184 violations with passes of about a minute (runs/top-route.rst): a new branch abstract would have meant placing and routing the top anew, which does not fit in the session, while the present branch, whose pins top-route-10 has, passes sign-off. The floorplan change was therefore not kept, and the branch build folder was put back to branch-route-10 and branch-eco-14 from a copy made before the trial. Whether the spread pins lower the top's markers was not run.
