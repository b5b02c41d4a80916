Design review
=============

The specification was checked before any RTL was written by working concrete cases through it: area and pin counts against the floorplan, timing budgets across the boundaries and corners, the clock and power plans, and the design's own hazards. Every fault below was shown with a failing case, and the specification now carries the fix. DR-1 to DR-10 came from the first pass and DR-11 to DR-15 from a second reading of the fixed specification.

Testbench runs are tb/det_top_tb.sv with the named +test plusarg. A row marked open has no run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Elements entered whenever a sample came. With A taken at cycle 0 and B at cycle 22 after a late prior, A's layer-3 update and B's layer-2 update both need the four MAC lanes at cycle 46. Any start gap that is not a multiple of 10 collides, and the carrier's mean gap is 11.5 cycles. The first stage offsets also put the candidate cancel and the layer-2 update in one lane slot.
     - high
     - Elements enter only in issue slots, one every 10 cycles of a free-running counter. Stage offsets come from the schedule table, and separating shared slots is paid from the latency reserve.
     - +test=gaps (gaps of 10 to 30 cycles, late priors, every element against the model), +test=workload figures
   * - DR-2
     - At 256QAM in mid-traffic, software clears ENABLE, selects QPSK and sets ENABLE about 21 det_clk cycles later. The snapshot changed with up to nine elements in flight, and they left with QPSK LLRs. A write that cleared ENABLE was also refused, because ENABLE shared a register with the configuration.
     - high
     - ENABLE has its own register and is always writable. CONFIG and CLIP writes while enabled return pslverr. The snapshot loads only when enabled and idle, and the ports open after the load.
     - +test=config_change (short ENABLE pulse with elements in flight, refused writes), +test=regs
   * - DR-3
     - Job A (4 layers, 256QAM) ends with the decoder 200 elements ahead. The prior buffer holds job B's priors converted with A's configuration, and B's first 200 elements use them. Priors sent while priors were disabled were stored as well.
     - high
     - Priors are converted with the snapshot. prior_ready is low while running with priors disabled. The prior path is flushed when ENABLE falls, and the decoder sends a configuration's priors only after it is running.
     - +test=two_jobs
   * - DR-4
     - Control registers were reset asynchronously, but the ASAP7 scan flops have no reset pin, so valid bits, counters, pointers and the APB registers could not be put on the scan chains.
     - medium
     - Only the four flops of the two reset synchronizers have an asynchronous reset, and they are the only non-scan flops. Every other control register resets synchronously, the handshake outputs are gated by the synchronizer output from the asserting edge, and the specification gives each reset's minimum length.
     - +test=reset_det, reset_apb and reset_both at the minimum lengths. Scan insertion report and scan shift simulation of every chain: open
   * - DR-5
     - The kit's model of fakeram_256x64 ORs a write into the word. Element 256's prior record lands on element 0's as the OR of both, and a rewritten bundle slot holds the OR of old and new channels.
     - medium
     - Every simulation binds the macro to the project's overwrite model, which the sign-off configuration also names.
     - +test=workload (300 elements with priors), +test=slot_rewrite (slot 0 rewritten with new data)
   * - DR-6
     - At 256QAM with four layers a branch must return 24 per-bit metrics plus its path metric, more than a 128-bit result bus carries at once.
     - medium
     - The result bus is 96 bits with one beat for each of layers 2 to 4 as it completes, each beat carrying the running path metric.
     - +test=modes (every modulation and layer count, bit-exact against the model)
   * - DR-7
     - A 2 x 2 stack of branch macros, 84 um tall in an 88 um branch, blocks M1 to M4 over the whole height. About 640 nets must then cross it on M6 alone, which has about 810 usable tracks there.
     - medium
     - The four macros stand in one row of two facing pairs along the north core edge, which leaves 44 um of rows across the full width.
     - branch-route-1: global route with no overflow on M2 to M6 (M2 at 37% of its resources), congestion map runs/branch_congestion.png and layout picture runs/branch_route.png
   * - DR-8
     - A 60 ps SRAM clock lead at SS is about 35 ps at FF. Against the macros' 50 ps hold, 8 ps of hold uncertainty and OCV only a few picoseconds remain, and flat timing reads 4 to 6 ps worse.
     - medium
     - The lead is 70 to 90 ps at SS (at least 40 ps at FF), and every macro input is driven from a register beside its pair.
     - branch-route-1: leads of 72.6 to 84.7 ps at SS but 12 to 34 ps at FF (port_clock check), so the FF part is missed. signoff hold in func at FF misses on no macro input, only on two scan inputs by 3.6 ps. The top and flat timing: open
   * - DR-9
     - The die runs at about 1.6 W/mm2 (72 mW of SRAMs and 130,000 cells). A branch fed over its pins needs about 0.2% of the 1% it had, while the top with point bump sources reads about 2.7% against its 2%. The top's SRAM column reaches about 4 W/mm2.
     - medium
     - The IR-drop budget is split as 0.5% in a branch and 2.5% in det_top. The top is fed at pad-sized bump landings on M9 with each rail's bumps at most 50 um apart, at the pitch given in the specification's Floorplan, clocking and power section.
     - branch-route-1: signoff ir reads 0.525% on VSS against 0.5%, so the branch misses by 0.025 points. det_top with its bump sources: open
   * - DR-10
     - A bundle write taken in the first cycles after a det_clk reset is forwarded to a branch store while that branch is still held in reset, and is lost there.
     - medium
     - bw_ready stays low until the last branch reset stage has released.
     - +test=reset_det (bundle write offered in the first cycle after det_rst_n rises), +test=reset_both
   * - DR-11
     - The decoder holds beat 1 of an element's priors at the port while ENABLE falls. The next configuration takes it as beat 0 of its first element, and every later prior is then split across two elements. A sample held across the disable is misplaced in the same way.
     - high
     - While stopped the block accepts and discards every beat offered, and the sources restart on an element boundary after STATUS.RUNNING is set.
     - +test=config_change (sample and priors held across a short ENABLE pulse), +test=two_jobs
   * - DR-12
     - det_rst_n alone pulses with ENABLE left at 1. The block would load its snapshot and run at once, while the estimator and the decoder are still mid-stream, so their next beats enter as new elements out of step with each other.
     - high
     - After a det_clk reset the block stays stopped until it has seen the synchronized ENABLE low, and the sources drop partial elements.
     - +test=reset_det (ENABLE left set, beats discarded, STATUS checked), +test=reset_xfer
   * - DR-13
     - "The slot not in use" had no defined end. A rewrite that starts while the slot's last element has not yet read its word, or a sample sent before the last lane write has landed, gives an element that mixes old and new bundle data.
     - medium
     - The specification gives the two minimum distances in cycles, from a slot's last accepted sample to its rewrite and from the last write beat to a sample that uses it.
     - +test=slot_rewrite (slot 0 rewritten after slot 1 was used). A run at exactly the two distances: open
   * - DR-14
     - The merge cannot take a prior back out of a max-log minimum. If the demapper's per-bit minima included the layer's own prior, a strong prior (15.5 on a bit) would come back from the merge almost unchanged, and the decoder would count its own information twice.
     - high
     - The prior enters only the posterior mean and variance, so the per-bit minima and the merge output are extrinsic by construction.
     - model/test_model.py (floating-point comparison with strong priors)
   * - DR-15
     - apb_rst_n alone arrives while the det_clk side waits to load its snapshot. If CONFIG cleared together with ENABLE, det_clk could still see ENABLE high for two cycles and load a mix of old and cleared CONFIG bits.
     - medium
     - On an APB reset ENABLE clears first, and CONFIG and CLIP clear three apb_clk cycles later.
     - +test=reset_apb, +test=reset_xfer (APB reset in each cycle of a counter transfer)
