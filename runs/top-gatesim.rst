det_top gate-level backpressure run
===================================

The whole sign-off run of top-route-3 failed one gate-level run: test=backpressure on the final det_top netlist, from all four starts, while the same run passed on the RTL and on the synthesized netlist. We traced it to the bench. Its scan port step drove scan_en high for one det_clk cycle in functional operation, and the stitched netlist answered as scan flops must, by shifting every chain one place. The bench no longer drives scan_en outside test mode, and the run passes on the final netlists.

Failure
-------

Sign-off gave the same line from seed1, seed2, seed3 and ones::

    BENCH FAIL 2669.933 ns [backpressure]: scan port: after one scan_en cycle llr_valid 1 last 0
      data ffffd77773fe7eedde73dbef, expected valid 1 last 0 and the second beat's word 00000000000000023b116939

The step held the first beat of an element on the LLR port, raised scan_en for one cycle with test_mode at 0, and expected the port register to load the second beat's word. In the RTL scan_en is only the test enable of the clock gates, so the step opened the port register's gate and nothing else.

Reproduction
------------

Run top-gatesim-1 built the bench of commit 0c0d4f5 in Verilator 5.046 on the final netlists of top-route-3 (det_top) and branch-route-2 (det_branch), with cell models written from the kit's Liberty by scan_shift_cells.sh and the clock gates of tb/scan_shift_cells.v. sign-off's own build takes the branches from their RTL. The port register sits in det_top, so the branch model does not matter here. The run failed at 2669.933 ns with the same word. A probe sampled the port register, its clock gate and two control flops of u_llr every 50 ps from 2650 to 2680 ns and wrote them to a waveform.

Trace
-----

The waveform around the det_clk edge at 2669.833 ns, with scan_en raised at 2668.99 ns::

    2669.000  scan_en 0->1, llr_data[5] SE 0->1, u_out_gate SE 0->1, out_valid SE 0->1
    2669.850  det_clk 0->1, llr_data 0001fb1166460008727dfd0f -> ffffd77773fe7eedde73dbef,
              u_out_gate GCLK 0->1, read_beat QN 0->1
    2669.950  scan_en 1->0

.. list-table::
   :header-rows: 1

   * - Signal
     - Before the edge
     - After the edge
   * - u_llr/u_out_gate/u_icg (ICGx1) ENA, SE
     - 0, 1
     - the gated clock pulses
   * - D of the 96 port flops, as a word
     - 00000000000000023b116939 (second beat)
     -
   * - SI of the 96 port flops, as a word
     - ffffd77773fe7eedde73dbef
     -
   * - llr_data
     - 0001fb1166460008727dfd0f (first beat)
     - ffffd77773fe7eedde73dbef
   * - u_llr/read_beat (SDFHx4), D and SI
     - 1 and 0
     - 0

- scan_en reaches the SE pin of every port flop u_llr/llr_data[i] (SDFHx1) through a chain of 32 buffers, net16047 for bit 5.
- At the edge the clock gate opened through SE, as in the RTL. All 96 port flops then took SI: QN after the edge equals the inverse of SI before it on every bit, while D carried the second beat's word.
- SI of llr_data[5] is QN of u_llr/g_entry[8].g_field[0].field[38], the flop ahead of it on the chain, so the new word is a slice of the LLR buffer and not a beat.
- read_beat, which the RTL holds while llr_ready is low, took its scan input and fell to 0.

The first wrong signal is the port register u_llr/llr_data at the edge at 2669.833 ns. Its cause is scan_en on the SE pins of the scan flops, which the scan stitch adds and the RTL and the synthesized netlist do not have.

Cause
-----

The netlist is right. The interface notes (Test mode) keep test_mode and scan_en at 0 in functional operation, and the specification (Clocks, resets and modes) raises scan_en in shift only, with test_mode at 1, where every scan flop takes its scan input. The sign-off configuration holds scan_en at 0 in functional mode for the same reason. The step drove a state that no mode has, and only a netlist without chains answers it as the step expected.

Fix
---

The backpressure run keeps the stalled beat: it holds the first beat on the port for 40 cycles, checks that it does not change, and resets det_clk with the beat stalled, after which the element must never be offered. It no longer raises scan_en. Shift through the stitched chains is checked on the netlists by scan_shift.sh, and sign-off sets aside a mutant that shows only when a clock gate's test pin rises while scan_en is held at 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Bench
     - backpressure
     - Other eleven runs
   * - top-route-3 sign-off, gatesim
     - final netlist, RTL branches
     - 0c0d4f5
     - fails from 4 of 4 starts
     - pass from every start
   * - top-gatesim-1
     - final netlists of both levels
     - 0c0d4f5
     - fails (seed1)
     - not run
   * - top-gatesim-2
     - final netlists of both levels
     - with the fix
     - passes from 4 of 4 starts
     - pass from 4 of 4 starts (44 runs)

The final netlist also leaves the RTL at the scan_en cycle in the lock-step runs of the RTL compare record (det_top RTL compare of top-route-3), and agrees with it in every other run.

Not checked
-----------

- Sign-off's gatesim was not rerun on the fixed bench, and top-gatesim-2 stands for it until the next layout.
- The four-state finding on scan_out is not visible in these runs, because Verilator runs two-state and the bench does not read scan_out.
