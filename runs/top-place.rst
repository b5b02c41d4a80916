det_top placement
=================

det_top was placed against an estimated view of the branch written from the placed branch (branch-place-2 for the first two runs, branch-place-3 after). In the first two runs the die is 327 x 405 um, set by the branch column, with the eight top macros in the west column, a 40.5 um west region, a 20.3 um east strip and a 12.2 um north band.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-gplace-1
     - top-place-2
     - top-place-3
     - top-place-4
     - top-place-5
   * - Synthesized cells of the top's own logic
     - 73,604
     - 73,604
     - 73,604
     - 72,401
     - 82,182
   * - Core
     - 326 x 404 um
     - 326 x 404 um
     - 318.0 x 404.5 um
     - 313.0 x 404.5 um
     - 377.2 x 404.5 um
   * - Utilization reported at the floorplan
     - 83%
     - 83%
     - 36.3% (branches excluded)
     - 35.6% (branches excluded)
     - 20.5% (branches excluded)
   * - WNS, TNS after global placement
     - -1,170.6 ps, -535,373 ps
     - -1,014.9 ps, -431,881 ps
     -
     -
     - -328.5 ps, -11,986 ps
   * - Detailed placement
     - not run
     - stopped in repair
     - 87,030 cells, WNS -1,393.0 ps, TNS -42,931 ps, 488 failing endpoints
     - 78,472 cells, WNS -683.5 ps, TNS -32,479 ps, 352 failing endpoints
     - 82,912 cells, WNS -139.7 ps, TNS -691.1 ps, 8 failing endpoints

Lines from the logs::

    [INFO GPL-0042] Number of overflowed tiles: 288306 (70.15%)
    Startpoint: u_run/cfg_layers[1]$_SDFFE_PP0P_
    Endpoint: u_list/g_residual[3].ii[12]$_DFF_P_
                                -1170.6   slack (VIOLATED)
    [ERROR RSZ-0025] max utilization reached.

Diagnosis
---------

- The worst paths are inside det_list. A configuration-gated operand select, a 10 x 13 multiply and the accumulation of the soft cancellation run in one cycle, about 45 logic levels. The squares of the candidate distances have the same form.
- The top's own logic is 73,604 cells against the planned 18,000, and more than 11,000 of them are flops (element bus stages, prior transport, LLR buffer). It sits in the narrow west, east and north strips around the branch column, where the placer reports congestion on 70% of its tiles and repair runs out of room.

Fixes that follow
-----------------

- det_list is pipelined so that a multiply and its sum never share a cycle, and configuration selects come from registered decoded copies.
- Synthesis runs with Booth recoding.
- The west and east regions are widened for the top's real area, which changes the die.

Placement with the widened strips
---------------------------------

top-place-3 and top-place-4 use strips sized for the top's real area, no taps under the blocked channels, and no timing repair after legalization, because repair ran 35 minutes on the list stage's misses in an earlier trial and took only 140 ps off them. top-place-3 placed a netlist left in the build folder from before det_list was pipelined, and it is kept only as the placed figure of the unpipelined list stage. top-place-4 placed the pipelined RTL (latency 73).

In top-place-4 nearly every failing endpoint is in det_list. The worst path runs from an operand register through a Booth 10 x 13 multiply into the product register, with about 850 ps of logic and two repeated wires of about 150 ps each::

    Startpoint: u_list/operand_y[67]$_DFF_P_
    Endpoint: u_list/g_cancel[1].qq[14]$_DFF_P_
     1   46.1   22.8   35.7  184.9 v u_list/wire23277/Y (BUFx16f_ASAP7_75t_L)
               446.9  148.0  332.9 v u_list/place22162/A (BUFx6f_ASAP7_75t_L)
                            -683.5   slack (VIOLATED)

- Synthesis maps to a fixed ABC target of 1,100 ps, chosen for the branch so that stages that already fit are not upsized. At the top it leaves the list stage's multipliers too slow for the period.
- The west region is sized to hold its cells at 54%, so the list stage lies in a strip about 19 um wide east of the SRAM column over the whole 405 um height, and its operands travel far between registers and multipliers.

List stage bay
--------------

Trial runs in a separate build folder, on the same scripts with one setting changed at a time, separated the two causes. With the 1,100 ps target and a list bay, placed WNS was -279.4 ps but a configuration broadcast failed 1,163 endpoints. With the 800 ps target, placed WNS was -313.8 ps on 102 endpoints, and timing repair after legalization took it to -210.1 ps on 26, none of them in det_list. Targets of 700 and 600 ps gave a byte-identical det_list, because the Booth multiplier alone takes about 720 ps without wires. A group fence for det_list was also tried and given up: global placement counted every fixed cell of the die against the region's free area, so the region never spread. A second bay for the merge narrowed the east strip and spread the prior converter, and was worse (-260.3 ps).

top-place-5 takes the 800 ps target, the list bay, timing repair, and the east pins moved to the ends of the edge that their logic faces (priors at the north end, next to the band that carries them west, LLRs centred on the stack)::

    core              377.24 x 404.46 um
    cells             82912 (flops 12717, clock gates 124, buffers 3743, SLVT 0)
    WNS               -139.7 ps
    TNS               -691.1 ps
    failing endpoints 8

Five of the eight endpoints are u_merge's side buffer pointers (-91.3 ps at worst) and one is in the prior converter (-0.5 ps). The two worst are the outputs llr_valid (-139.7 ps) and prior_ready (-135.8 ps). Both are gated in the RTL by the synchronized det_clk reset (llr_valid = out_valid & ~rst), so their paths run from the reset synchronizer through the reset's buffer tree, which reaches every register of the top, to the port.

Reset split at the stack
------------------------

A closer reading of top-place-5 showed that all eight failing endpoints but the one at -0.5 ps start at u_det_reset/stage2_n, and that the delay is in wires, not logic. The synchronizer stands near det_rst_n on the west edge, and the reset reaches the east strip across the branch stack. The channels are blocked for placement, so the resizer's buffers on that path were legalized up to 125 um away from their Steiner points and left nets of 450 to 500 um with slews up to 505 ps::

               453.4  150.1  470.5 v u_merge/wire15348/A (BUFx16f_ASAP7_75t_L)
               505.5  167.4  788.7 ^ u_merge/wire15346/A (BUFx16f_ASAP7_75t_L)

A local copy of the reset would not help, since the port gates must still fall at once with det_rst_n (interface notes, Resets). top-place-6 reruns only the placement stage of top-place-5. It first takes the buffer tree of det_rst out (28 buffers) and drives the 177 loads west of the stack centre from a buffer beside the synchronizer and the 83 loads east of it from a repeater pair at the two mouths of the middle channel. The root and the channel net are dont_touch::

    crossing det_rst: 28 buffers removed, 177 loads west and 83 east of the stack centre
    WNS               -110.1 ps
    TNS               -586.0 ps
    failing endpoints 9

.. list-table::
   :header-rows: 1

   * - Endpoint
     - top-place-5
     - top-place-6
   * - llr_valid
     - -139.7
     - -110.1
   * - prior_ready
     - -135.8
     - -108.4
   * - u_merge/side_write[2]
     - -90.6
     - -86.0
   * - u_merge/side_read[1]
     - -91.3
     - -56.0
   * - u_merge/token[0]
     - -54.4
     - -60.7

The channel net itself is now the largest term. At the platform's mean wire resistance (32 ohm/um) the 250 um crossing reads 152 ps and 459 ps of slew, and the merge's reset inverter, which stands in the east strip but also feeds the side buffer pointers in the west, makes a second crossing of its own. Routed on M6 (12 ohm/um) the crossing would take about a third of that. Cutting these paths further needs either placeable repeater sites in the channels, which the plan rules out, or the merge's side pointers on the same side as their logic.

Not checked
-----------

Clock tree, routing and sign-off of the top are in the top routing record. The placement picture of top-place-5 is runs/top_place.png.

.. image:: top_place.png
