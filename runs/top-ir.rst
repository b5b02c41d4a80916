det_top IR drop
===============

top-route-3's whole sign-off read a static drop of 24.8 mV on VDD (3.55%, at u_bundle/g_pair[0].u_ram/u_lo, 13.9 / 217.9 um) and 26.2 mV on VSS (3.74%, at u_branch3) against 17.5 mV. runs/top_ir_map.png shows its drop per instance, made by scripts/tech/ir_map.py from the voltage files of that sign-off run.

top-ir-1 estimated the drop of new grids before the next layout. It rebuilt the supply nets of top-route-3's routed database with a candidate grid script, in a scratch folder, and ran analyze_power_grid in a new session on each rail, with 2 threads. Instance power was sign-off's for top-route-3 (200.1 mW, the branches at 31.45 mW each), sheet and via resistances those of sign-off (M8 and M9 at 0.401 ohm/sq), and the sources the nine bar crossings of every bump landing in the grid stage's bump list. The same scripts also ran each layer of the old grid at a thousandth of its resistance.

Cause
-----

signoff ir draws a macro's current at the middle of each of its supply pins. On every M6 pin of u_branch3 the current leaves at x = 230.15 um, up to 3.6 mA on one pin segment::

    M6,229.3400,55.6290,M6,230.1480,55.6290,3.611e-03
    M6,229.3400,82.6290,M6,230.1480,82.6290,3.455e-03

A branch is then a line load of 44.9 mA along its centre line, and the SRAM column one of 8.6 mA per macro along x = 13.9 um. From there the current must spread sideways to the bump columns, and over the branches only the top's M8, a 1.6 um strap of each rail every 25 um, and the branch's own M6 pins run east to west. With M8 ideal the drop fell from 26.2 to 10.4 mV at the branches and from 24.8 to 8.0 mV at the SRAM column. With M9 ideal it fell only to 22.4 and 22.0 mV, and with the V6 joins into the branches ideal to 25.9 and 24.7 mV.

The nearest VSS M7 strap stood 0.8 um from the branch centre, against 0.17 um for VDD, and the VSS bump columns 16 and 34 um from the centre line, against 9 um for VDD. Both made VSS the worse rail at the branches.

Fix
---

flow/det_top/grid.tcl now gives M8 a strap of each rail every 5.4 um, 1.1 um apart, and centres the M7 pair on the branch column and the M5 pair on the SRAM column. The bump pitch, landing and bars stay as they are (design(bump_pitch) 50.0, design(bump_landing) 16.0, design(bump_bar) 1.6).

.. list-table::
   :header-rows: 1

   * - Grid (top-ir-1)
     - VDD worst (mV)
     - VSS worst (mV)
   * - as built, kept
     - 24.83 (SRAM g_pair[0] u_lo)
     - 26.17 (u_branch3)
   * - as built, rebuilt by pdngen
     - 24.83
     - 26.17
   * - M8 every 5.4 um
     - 11.62
     - 11.41
   * - M8 every 5.4 um, branch centre between two VSS M7 straps
     - 10.37
     - 16.42
   * - committed grid
     - 10.23 (SRAM g_pair[0] u_lo)
     - 9.36 (u_branch1)

The kept and rebuilt old grids equal sign-off's figures, so the rebuild and the sources match sign-off's model of top-route-3.

Grid stage
----------

The grid stage (flow/lib/grid.tcl) ran on a copy of det_top's scan database in a scratch folder in 5 s and wrote 120 bumps. A scratch check of the supply cuts against the deck's spacing and of M8 and M9 against the 1 um spacing of wide metal gave::

    V6: 148932 cuts, closest 46.0 nm (rule 45), 0 too close
    V7: 771750 cuts, closest 46.0 nm (rule 45), 0 too close
    V8: 220500 cuts, closest 74.0 nm (rule 57), 0 too close
    M8: 150 shapes, closest apart 1100.0 nm (rule 1000), 0 too close, 0 wider than 2000
    M9: 735 shapes, closest apart 5600.0 nm (rule 1000), 0 too close, 0 wider than 2000

The same check failed on the old grid with 16 M8 pairs 0.4 um apart, which are the 16 M8.S.8 markers of top-route-3's DRC, and on a grid without the V6 cut pitch (113,932 cuts 34 nm apart).

Open
----

- The estimate used top-route-3's die, placement and power. The redesigned floorplan has not been run, and its own whole sign-off decides.
- M8 has 4.7 times as many V7 arrays (771,750 cuts against 164,640), which makes the database and the DRC run larger.
- grid.tcl's set_layer_rc for M8 and M9 leaves both near ideal for analyze_power_grid in the same session, which read 6.4 and 9.2 mV for the old grid. Any analysis of the grid must run in a new session, as sign-off does.
- The estimate and check scripts were run from the scratch folder and are not part of the flow. scripts/tech/ir_map.py needs matplotlib, which CI does not install.
