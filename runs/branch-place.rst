det_branch placement
====================

The runs of the branch took the full-size netlist through synthesis, scan swap, floorplan, grid, timing-driven global placement, stitching and detailed placement with repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - branch-place-1
     - branch-place-2
     - branch-place-3
   * - Placed cells
     - 96,272
     - 97,013
     - 67,450
   * - Flops, clock gates
     - 5,363, 68
     - 5,363, 68
     - 5,734, 73
   * - Core
     - 262.6 x 88.0 um
     - 264.8 x 88.0 um
     - 249.2 x 88.0 um
   * - Utilization, macros included
     - 57.3%
     - 57.0%
     - 53.5%
   * - WNS, TNS at SS
     - -25.3 ps, -391 ps
     - -75.6 ps, -1,987 ps
     - +23.5 ps, 0
   * - Failing endpoints
     - 28
     - 103
     - 0

Lines from the placed report of branch-place-2::

    Startpoint: u_chain/phase[7]$_SDFF_PP0_
    Endpoint: u_chain/u_den/q[12]$_DFF_P_
                                 -75.6   slack (VIOLATED)

Diagnosis
---------

- The worst paths start at the modulo phase counter of det_layer_chain and end in the reciprocal operand register u_den. The phase decode selects the layer's operands and the den1 and den2 products follow in the same cycle. The counter's wide fanout is buffered several times before the select.
- The synthesized netlist holds 89,765 cells against the specification's planned 28,000. Synthesis maps every multiplier as an array of full adders because it runs without Booth recoding. A synthesis of the same RTL with Booth recoding gives about 49,000 cells. The limit of 1.5 times the planned 56,000 cells is therefore missed by the flow's netlist and met by the Booth one.
- The core is sized at 54% for the cells alone, and the macros come on top, so utilization counted with the macros is 57%. The floorplan and scan target check reports this as its one miss on branch-place-2.

Fixes that follow
-----------------

- The phase selects are decoded a cycle ahead into registered enables, and the selected operands are registered before the den products.
- Synthesis runs with Booth recoding, and the core is sized with the macros inside the 54%.

Synthesis with Booth recoding
-----------------------------

synth-booth-1 synthesized the pipelined branch RTL with Booth recoding and a fixed ABC delay target of 1,100 ps. It gives 68,972 cells (5,734 flops, 73 clock gates) against 89,765 in branch-place-2, under the limit of 84,000. The pipelined RTL has +168 ps of unplaced setup slack at SS with these settings. It has not been placed yet.

Placement of the pipelined branch
---------------------------------

branch-place-3 placed the pipelined RTL, synthesized with Booth recoding and the 1,100 ps ABC target, in a core sized with the four macros inside the 54%. Timing repair after legalization stays on. Every endpoint meets setup at SS with ideal clocks, and the floorplan and scan target check passes all 37 items on the stitched database::

    WNS               23.5 ps
    TNS               0.0 ps
    failing endpoints 0
    floorplan targets: 37 passed, 0 failed

Not checked
-----------

Hold at FF on the macro pins and everything after placement are in the clock tree and routing record. The placement picture of branch-place-3 is runs/branch_place.png.

.. image:: branch_place.png
