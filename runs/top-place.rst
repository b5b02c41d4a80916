det_top placement
=================

det_top was placed against an estimated view of the branch written from branch-place-2. The die is 327 x 405 um, set by the branch column, with the eight top macros in the west column, a 40.5 um west region, a 20.3 um east strip and a 12.2 um north band.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-gplace-1
     - top-place-2
   * - Synthesized cells of the top's own logic
     - 73,604
     - 73,604
   * - Utilization reported at the floorplan
     - 83%
     - 83%
   * - WNS, TNS after global placement
     - -1,170.6 ps, -535,373 ps
     - -1,014.9 ps, -431,881 ps
   * - Detailed placement
     - not run
     - stopped in repair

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

Not checked
-----------

Detailed placement, clock tree, routing and every sign-off check. The global placement picture is runs/top_gplace.png.

.. image:: top_gplace.png
