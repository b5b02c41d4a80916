Hand-off views (handoff-1)
==========================

handoff-1 ran scripts/handoff/build_handoff.sh at 2 threads on the final outputs of top-route-3 and branch-route-2, with the results written to a scratch folder instead of build/handoff. It took 3 min 54 s and exited 1, because 21 check items fail. `make handoff` itself was not run, since it would rebuild stages of the shared build, and its rule was only read back with `make -n`.

The manifest names the runs from each level's sign-off report, after checking the hashes of the layout files against the report's::

    det_branch, branch-route-2, OPEN, 3, "none"
    det_top, top-route-3, OPEN, 6, "build/det_branch/views/det_branch_place.lef; build/det_top/synth/det_top.synth.v"

The two changed files belong to the branch and top rebuilds that were running in the shared build at the time. Neither is part of the hand-off, and every file that is matches its sign-off run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - handoff-1
   * - GDS, det_branch and det_top
     - top cells right and the branch layout merged into det_top (608,838 shapes), but fakeram_256x64 is an empty cell in both
   * - Branch abstract against the top's master
     - 9 of 10. Size, 490 signal pins, 17 VDD and 17 VSS straps on M6 and the obstructions of every layer are equal, but det_clk is USE SIGNAL in the abstract and CLOCK in the top's database
   * - Boundary arcs of the branch views
     - 123 of 141. Every setup and hold arc equals sta's to 0.01 ps, and all 18 clock-to-output arcs are early by 2.6 to 10.9 ps
   * - Timing views, netlists, SPEF and SDC of both levels
     - 41 of 41. The views have their library names and the conditions of their corners, the abstract's pins and clock tree paths. The logical netlists hold no fill, decap or taps, and the physical ones hold 89,629 (det_branch) and 132,689 (det_top), as the DEFs place. The six SPEF carry their design names, and the three of a level are one extraction. The six resolved SDC have their clocks and port delays and source no file

Boundary arcs
-------------

scripts/handoff/compare_views.py times the routed branch netlist with its SPEF in sta, one session a corner, with the view's libraries and constraints, a port delay of 0 and no clock uncertainty, and compares ten inputs and three outputs with the views. Setup and hold agree exactly, so the views hold the branch's input requirements. The clock-to-output arcs do not. The view is read at the external load plus the pin capacitance that it gives the output (9.0 fF at res_valid), which is how sta loads a view, and that does not stand in for the wire from the branch's output buffer to its pin::

    24.02  161.08   63.44  434.55 ^ place2175/Y (BUFx2_ASAP7_75t_L)
          183.68   31.37  465.92 ^ res_valid (out)

.. list-table::
   :header-rows: 1

   * - Output, rising
     - SS view / netlist (ps)
     - TT view / netlist (ps)
     - FF view / netlist (ps)
   * - res_valid
     - 457.2 / 465.9
     - 343.1 / 352.1
     - 277.2 / 287.7
   * - res_data[0]
     - 382.0 / 385.6
     - 284.9 / 288.1
     - 229.5 / 232.5
   * - res_data[79]
     - 427.4 / 434.0
     - 317.7 / 324.5
     - 255.6 / 263.7

The falling arcs differ by the same amounts. The views carry no OCV derate. Against the branch's own timing with the SDC's 5% derates, and with det_top's cell derate applied to the view's delay arcs, the outputs stay 2.7 to 11.5 ps early, and the setup and hold requirements, which det_top does not derate, read 5.7 to 24.1 ps and 7.6 to 22.0 ps low. A two-pin test design in sta with the slow view showed both effects: its setup arc stayed at -81.7 ps under the cell derate, and its res_valid arc rose from 457.2 to 480.1 ps. An output buffer at each result pin would shorten the wire that the view leaves out. It was not tried.

Other findings
--------------

- The kit has no layout for fakeram_256x64, so gds.sh streams it as an empty cell in both GDS files. The chip's stream must merge the memory's own layout.
- The constraint sources read at_mean_arrival from the sign-off tool (/opt/signoff/sdc.tcl), which the chip team does not have. The hand-off adds each mode written out by sta on the routed netlist at SS, with the reference pins resolved (scripts/handoff/resolved_sdc.tcl).
- VDD and VSS are plain input pins in the timing views of both levels, with no arcs, and not pg_pin groups.
- The three SPEF of each level are one extraction under three names, because the kit has one rule set.

Memory map
----------

scripts/checks/memory_map.py held the memory map's macro table to the final netlists of top-route-3 and branch-route-2 and passed 41 of 41 items: 24 macros, the read bits of each and the twelve pairs. scripts/checks/memory_map_bad.sh saw it refuse all four bad inputs (two read bits swapped in the branch netlist, two address bits crossed in one prior buffer macro, the halves of a bundle pair swapped in the table, a row left out). post_layout.py with --only memory_map passed it on the same outputs.

Bad inputs
----------

scripts/handoff/bad_handoff.sh passed 4 of 4: the branch GDS named as det_top, an abstract with cand_metric[0] moved by 1 um, the fast view compared at SS and a functional netlist with fill left in were each refused on the expected item.

Not checked
-----------

- The det_top abstract and views were not compared with a timing run of the routed top, only checked for names, conditions and pins.
- The physical netlists were counted, not simulated or compared by LVS.
- The resolved SDC were not read back into a timing run.
