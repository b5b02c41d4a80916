det_top integration notes
=========================

det_top is the detector that the modem places once per downlink carrier, so the chip holds two copies. Each is a hard block with its own supply straps and flip-chip bump landings, and it holds four copies of the hardened det_branch. The chip team receives both levels from `make handoff`, which writes them under build/handoff with a manifest that names the run and commit of every file. The figures below come from the specification, the sign-off configuration and the recorded runs, and each names its run. The layout figures are those of top-route-3 and branch-route-2. The top's floorplan is being redesigned for a die of at most 142,000 um2, so the outline and pins will change with the release run.

Views
-----

Every layout, view, netlist and SPEF is written from the routed layout of its level. The timing views are written one corner a session, and the top's views time the branches by the branch's own routed views.

.. list-table::
   :header-rows: 1

   * - View
     - det_top
     - det_branch
   * - Layout
     - gds/det_top.gds, with the branch layout and the kit's cells
     - gds/det_branch.gds
   * - Abstract
     - lef/det_top.lef
     - lef/det_branch.lef
   * - Timing
     - lib/det_top_slow.lib, _typical, _fast
     - lib/det_branch_slow.lib, _typical, _fast
   * - Netlist, logical
     - netlist/det_top.v, with supplies det_top.pg.v
     - netlist/det_branch.v, det_branch.pg.v
   * - Netlist, physical
     - netlist/det_top.physical.v, det_top.physical.pg.v
     - netlist/det_branch.physical.v, det_branch.physical.pg.v
   * - Parasitics
     - spef/det_top_slow.spef, _typical, _fast
     - spef/det_branch_slow.spef, _typical, _fast
   * - Constraints
     - sdc/det_top_func.sdc, _shift, _capture, and the sources
     - sdc/det_branch_func.sdc, _shift, _capture, and the sources
   * - Placement
     - def/det_top.def
     - def/det_branch.def

The logical netlists leave out fill, decap and tap cells, and the physical ones keep them (132,689 at det_top and 89,629 in the branch). A netlist that names det_branch expects the branch netlist or its views beside it.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Supply
     - Temperature
   * - slow
     - SS
     - 0.63 V
     - 100 C
   * - typical
     - TT
     - 0.70 V
     - 25 C
   * - fast
     - FF
     - 0.77 V
     - 0 C

The kit has one view of fakeram_256x64, a typical one, so every SRAM delay at SS and FF is an estimate and is derated by 10% in the constraints. The kit also has one extraction rule set, so the three SPEF files of a level are the same extraction. Each abstract covers the whole outline with obstructions on the Vt layers and every metal its level uses (M1 to M9 at det_top, M1 to M6 in the branch). det_top's supply pins are the M9 straps listed below, and the branch's are M6 straps.

Outline and pins
----------------

The tables below are printed by `python3 scripts/handoff/pin_table.py build/det_top/final/det_top.def` from the final DEF of top-route-3. They will be printed again from the release run. Signal pins are on M4 on the west and east edges and on M5 on the north edge. The south edge has no pins.

Outline 378.324 x 405.63 um (153,460 um2), origin at the south-west corner.

.. csv-table::
   :header: Edge, Pins, Dir, Layer, Count, From (um), To (um)

   west, bw_bundle[6:0], in, M4, 7, 193.836, 203.244
   west, smp_data[95:0], in, M4, 96, 193.932, 211.596
   west, smp_bundle[6:0], in, M4, 7, 194.220, 208.908
   west, bw_data[63:0], in, M4, 64, 194.316, 207.756
   west, bw_lane[3:0], in, M4, 4, 195.372, 208.140
   west, smp_sos, in, M4, 1, 195.948, 195.948
   west, det_rst_n, in, M4, 1, 196.908, 196.908
   west, smp_slot, in, M4, 1, 198.444, 198.444
   west, bw_ready, out, M4, 1, 201.036, 201.036
   west, bw_valid, in, M4, 1, 205.260, 205.260
   west, bw_slot, in, M4, 1, 208.236, 208.236
   west, smp_valid, in, M4, 1, 208.428, 208.428
   west, smp_ready, out, M4, 1, 210.348, 210.348
   west, det_clk, in, M4, 1, 364.428, 364.428
   north, scan_in[20:0], in, M5, 21, 104.364, 373.644
   north, test_mode, in, M5, 1, 184.140, 184.140
   north, scan_en, in, M5, 1, 184.236, 184.236
   north, apb_clk, in, M5, 1, 186.444, 186.444
   north, apb_prdata[31:0], out, M5, 32, 186.540, 191.340
   north, scan_out[20:0], out, M5, 21, 186.732, 355.980
   north, apb_paddr[7:0], in, M5, 8, 187.020, 189.708
   north, apb_pwdata[31:0], in, M5, 32, 187.116, 376.236
   north, apb_penable, in, M5, 1, 188.940, 188.940
   north, apb_psel, in, M5, 1, 189.420, 189.420
   north, apb_pslverr, out, M5, 1, 190.956, 190.956
   north, apb_pwrite, in, M5, 1, 191.148, 191.148
   north, apb_pready, out, M5, 1, 191.436, 191.436
   north, apb_rst_n, in, M5, 1, 191.532, 191.532
   east, llr_data[95:0], out, M4, 96, 194.796, 204.300
   east, llr_valid, out, M4, 1, 194.892, 194.892
   east, llr_sos, out, M4, 1, 194.988, 194.988
   east, llr_ready, in, M4, 1, 195.084, 195.084
   east, llr_last, out, M4, 1, 195.180, 195.180
   east, prior_data[95:0], in, M4, 96, 303.660, 312.972
   east, prior_valid, in, M4, 1, 308.268, 308.268
   east, prior_ready, out, M4, 1, 311.052, 311.052

Positions run along the edge: y on the west and east edges, x on the north and south edges.

.. csv-table::
   :header: Supply, Layer, Straps, Width (um), First x (um), Last x (um)

   VDD, M9, 7, 1.6, 39.200, 339.200
   VSS, M9, 8, 1.6, 14.200, 364.200

The sample and bundle write pins sit together on the west edge, about 18 um long at mid-height, and the LLR pins face them on the east edge. The prior pins sit about 110 um higher on the east edge, and the APB, test and scan pins on the north edge.

Clocks
------

det_clk clocks everything but the register block, and apb_clk clocks the register block alone. The two are asynchronous. Both run at 10 ns in shift and capture.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, func
     - Insertion at SS, min to max (ps)
     - TT (ps)
     - FF (ps)
   * - det_clk
     - 943 ps
     - 328.1 to 864.1
     - 261.2 to 716.0
     - 222.1 to 627.4
   * - apb_clk
     - 10 ns
     - 59.9 to 73.2
     - 45.1 to 56.7
     - 37.1 to 48.1

The insertion figures are the least and greatest clock tree paths, rise or fall, that the top's timing views give (top-route-3). Without derates the mean det_clk arrival at the registers is 598.9 ps at SS and 401.5 ps at FF, and the det_clk port registers lie between 388.4 and 713.1 ps at SS (own port clock check, top-route-3). The chip's clock tree should therefore count det_top as a sink about 600 ps deep at SS. The spread of the port registers is not closed (see below).

Resets
------

Each reset enters a two-flop synchronizer of its own domain. It asserts at once, forces the domain's ready and valid outputs low from the asserting edge on, and releases on the second edge of its clock after the pin rises. The two resets may come in any order and overlap, except that after power-up apb_rst_n must have been low for at least its minimum length before det_rst_n first rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low
     - After release
   * - det_rst_n
     - det_clk
     - 4 det_clk cycles with both clocks running
     - smp_ready and prior_ready high after the fifth edge, bw_ready after the sixth
   * - apb_rst_n
     - apb_clk
     - 4 apb_clk cycles with both clocks running
     - apb_pready high after the second edge

In func the constraints bound each reset from its pin to one period of its own clock (943 ps and 10,000 ps), ignoring clock latency, and do not check its hold. In shift and capture test_mode bypasses the synchronizers, and both resets are timed like any other input, except that removal from each pin to its synchronizer's two flops is not checked, since the bypass leaves their output unused there. After a det_clk reset the block stays stopped until software has written ENABLE to 0, as the interface notes describe.

Port budgets and constraints
----------------------------

Budgets count from the mean register arrival of the port's clock. Each resolved SDC states them against a reference register whose arrival is nearest that mean. Every input is driven by BUFx4_ASAP7_75t_L, every output carries 5 fF, and every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - func, max (ps)
     - shift and capture, max (ps)
   * - smp_*
     - det_clk
     - 425
     - 4,000
   * - bw_*
     - det_clk
     - 380
     - 4,000
   * - prior_*
     - det_clk
     - 470
     - 4,000
   * - llr_*
     - det_clk
     - 425
     - 4,000
   * - apb_p*
     - apb_clk
     - 4,000
     - 4,000
   * - scan_in 0 to 19, scan_in 20
     - det_clk, apb_clk
     - 4,000, setup cut, hold timed
     - 4,000
   * - scan_out 0 to 19, scan_out 20
     - det_clk, apb_clk
     - 4,000, cut
     - 4,000

Every path between det_clk and apb_clk is bounded to 943 ps in both directions, ignoring clock latency, with its hold unchecked, in every mode. In shift no such path reaches a scan input, since each chain runs on one clock, so none is captured there. test_mode and scan_en are held by case analysis in each mode, so their own timing binds nothing.

The SDC sources under sdc/source read a proc of the sign-off tool for the mean arrival. The resolved files sdc/det_top_func.sdc, _shift and _capture need nothing else, because sta wrote them from the routed netlist at SS with every reference resolved. They are the ones to use at the chip.

Supply
------

The block takes VDD and VSS from flip-chip bumps. Each rail's bumps stand on its own M9 straps, 1.6 um wide and running the full height, on a 50 um grid, so VDD and VSS alternate every 25 um along a row. Each bump lands on a 16 um square pad of M9, slotted into three bars each way because M9 may be at most 2 um wide.

.. list-table::
   :header-rows: 1

   * - Rail
     - Strap columns, x (um)
     - Bump rows, y (um)
     - Bumps
   * - VDD
     - 7, from 39.2 to 339.2
     - 8, from 25 to 375
     - 56
   * - VSS
     - 8, from 14.2 to 364.2
     - 8, from 25 to 375
     - 64

The workload power of one det_top with its four branches is 200.3 mW at TT (top-signoff-2 on top-route-11, an estimate on the typical SRAM view). At 0.70 V that is 286 mA on each rail, about 5.1 mA for each VDD bump and 4.5 mA for each VSS bump on average.

The static IR drop limit of 3% per rail is shared between the levels, because the top's drop reaches every branch at its pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V
     - Measured
   * - det_top, bumps to the branch pins and its own cells
     - 2.5%
     - 17.5 mV
     - VDD 1.50%, VSS 1.28% (top-signoff-2 on top-route-11)
   * - det_branch, from its M6 straps
     - 0.5%
     - 3.5 mV
     - VDD 0.337%, VSS 0.286% (branch-signoff-10 on branch-route-10)

Test
----

The block has 21 scan chains. In shift both clocks run at 10 ns (100 MHz), test_mode is 1 and scan_en is 1. Capture is the same with scan_en at 0. The change of scan_en is not timed, so the tester must hold scan_en steady for a full 10 ns cycle on either side of it. In capture the test program never pulses det_clk and apb_clk in the same capture cycle, because hold between them is not timed. test_mode bypasses the reset synchronizers, whose four flops are the only flops off the chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Where
   * - 0 to 15
     - det_clk
     - 1,433 or 1,434
     - through the branches, 4b to 4b+3 in u_branch b
   * - 16 to 19
     - det_clk
     - 3,139 or 3,140
     - det_top
   * - 20
     - apb_clk
     - 166
     - register block

A shift through every chain passed on the routed netlists of top-route-11 and branch-route-10 with the cell models (post-layout-3). scan_out is 0 whenever scan_en is 0.

What is not signed off
----------------------

det_branch is signed off: branch-signoff-10 on branch-route-10 ends SIGNOFF PASS. det_top is not: its last whole run, top-signoff-2 on top-route-11 (built by make), ends SIGNOFF FAIL with 24 checks passing; slack passes in every mode and corner, and flat timing with the branches' netlists meets setup and hold (flat-timing-top-3). The misses that matter at the chip, the first five on the pending list and the last two found by the hand-off script's run on earlier layouts:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - det_clk port register skew
     - 119.1 ps at SS, 72.3 ps at FF, against 47.2 ps; worst u_llr/llr_sos early
     - top-signoff-2
   * - Clock pin slew at TT
     - 84.8 ps on 31 of 12,727 clock pins, against 60 ps
     - top-signoff-2
   * - Slew
     - 35 pins over 0.32 ns at SS, worst 0.375 ns
     - top-signoff-2
   * - Layout, det_top
     - 10 router shorts on M6 inside the branch outlines at their west edges, one of them a short to VDD in LVS on the merged GDS
     - top-signoff-2
   * - RTL compare, det_top
     - the random compare finds 676 differences in cycle 0, at the unreset stage-2 bus copies, which the compare's reading of the RTL merges into one register; the proof covers the outputs and 12,432 of 12,835 next states
     - top-signoff-1, top-rtl-2, top-signoff-2
   * - SRAM layout
     - fakeram_256x64 is an empty cell in both GDS files, because the kit has no layout for it
     - handoff-1
   * - Branch timing views
     - clock-to-output arcs 2.6 to 10.9 ps earlier than the routed branch at the same corner (not measured again since)
     - handoff-1

The SRAM layout must be merged from the memory's own delivery before the chip's stream is checked. The early branch outputs matter only where det_top is timed from the branch views, as in the top's own sign-off. At the chip det_top is timed from its own views, and those were written with the branches timed by their views, so the same error is inside them.
