det_top run state and counter copy through a det_clk reset
===========================================================

Two faults in det_top's reset handling were mended in commit a13978a. Both lie in logic that takes the det_clk region reset, and det_branch is unchanged.

- The run state. det_run_ctrl cleared its record of a low ENABLE (seen_low) while west_rst was high and set it only out of reset. With ENABLE written to 1 before det_rst_n rose, the load condition could never hold, and STATUS stayed at IDLE 1, RUNNING 0 while every sample was discarded. This happens after both resets when apb_rst_n is released first and software configures at once, and after a det_clk reset alone when software writes ENABLE to 0 and back to 1 before det_rst_n rises. seen_low now clears in the first cycle of the region reset and is set by any low enable_sync, in reset as well. A det_clk reset with ENABLE left at 1 still leaves the block stopped.
- The counter copy. det_copy loaded whenever request_sync differed from answer. A det_clk reset clears answer while a request may be pending, so det_copy reloaded at every edge of the reset from counters that the same edges were clearing, at a phase against apb_clk that nothing bounds. apb_copy could then take a value that no counter held. det_capture is now held low while det_rst is high, so det_copy changes only at an edge at which answer toggles.

Tests
-----

Two tests were added to the top testbench inside existing runs, since the bench already has the twelve runs that sign-off takes. reset_det now also holds det_rst_n low across a write of ENABLE to 0 and one back to 1 (about 70 ns), waits for STATUS.RUNNING and checks 12 elements against the model. reset_both now also releases apb_rst_n first, writes CONFIG 0x06, its CLIP and ENABLE while det_rst_n is low, releases det_rst_n 20 cycles after the ENABLE write, and checks that smp_ready is high only in issue slots and that 8 elements match. No case has CONFIG 0x06 with CLIP 31, so the test takes the modes case's segment with CONFIG 0x06 and CLIP 12.

A two-state simulation orders the det_clk and apb_clk edges and cannot show a torn apb_copy, so the copy is checked inside the design by a check bench of its own (tb/copy_xfer_tb.sv, scripts/checks/copy_xfer.sh, in Icarus). It runs traffic until the counters are nonzero, asserts det_rst_n for 4 cycles at ten offsets from 0.25 to 9.25 ns after the apb_clk edge at which request toggles, and fails a phase where det_copy changes at a det_clk edge at which answer holds, where no copy was pending at the assertion, or where a counter reads other than 0 afterwards. scripts/checks/copy_xfer_bad.sh takes the hold-off out of a copy of the RTL and passes only when the check refuses it. CI runs both.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - top-bench-1
     - before the mend (69bee42), with the new bench
     - bench 14 of 16: reset_det and reset_both fail
   * - top-bench-2
     - the mend
     - bench 16 of 16, 1.96 s of simulation over the twelve runs
   * - copy-xfer-1
     - before the mend
     - 0 passed, 10 failed
   * - copy-xfer-2
     - the mend
     - 10 passed, 0 failed, 7 s
   * - top-function-1
     - the mend
     - lock, design, bench, coverage and mutants pass

The failures of top-bench-1 and copy-xfer-1::

    BENCH FAIL 9464.300 ns [reset_det]: STATUS.RUNNING did not read 1 within 400 reads (ENABLE cleared and set during det_rst_n)
    BENCH FAIL 13924.300 ns [reset_both]: STATUS.RUNNING did not read 1 within 400 reads (configured and enabled before det_rst_n release)
    phase_0 FAIL offset 0.25 ns: det_copy changed at 1 det_clk edge at which answer held, first at 572.536 ns (000000960000000900000011 to 000000000000000000000000)

top-function-1 (`signoff run signoff/det_top.toml --only lock,design,bench,coverage,mutants -j 2`) caught 29 of 30 mutants and 20 of 20 in control logic, with the same survivor as before (u_det_reset.stage2_n left unreset), and reached 99.14% of lines and 98.60% of branches. The four-state check on the RTL passed 11 of 11.

Weaknesses
----------

- seen_low clears at the first edge of west_rst, three or four det_clk edges after det_rst_n falls, so a low ENABLE that ended within those edges would not count. An APB write lasts two apb_clk cycles, so no ENABLE pulse is that short at the ports.
- seen_low and its reset-edge flop have no reset of their own. From power-up both resets are asserted and ENABLE is low, so seen_low is set before either reset ends. The gate-level runs from random starts were not run on the mended netlist.
- During a long det_clk reset a counter read returns the copy taken before the reset, not 0, until the first copy after the release. The interface notes do not say so.
