Design review
=============

The specification was checked before any RTL was written by working concrete cases through it: area and pin counts against the floorplan, timing budgets across the boundaries and corners, the clock and power plans, and the design's own hazards. Every fault below was shown with a failing case, and the specification now carries the fix. DR-1 to DR-10 came from the first pass and DR-11 to DR-15 from a second reading of the fixed specification. DR-16 to DR-20 came from a reading of the revision for closure against the figures of the first full build.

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
     - The lead is 70 to 90 ps at SS (at least 40 ps at FF), and every macro input is driven from a register beside its pair. The lead now has a range at each corner (DR-18).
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
   * - DR-16
     - The revision let east-west signals cross the branch stack on M7. M7 runs north to south and M1 to M6 are blocked over every branch, so no east-west path exists there. Left to the router, the reset crossing ran low and reached its east repeater with 707 ps of slew (top-grt-2). Unrepeated across 262 um, M2 gives about 530 ps of slew against the 320 ps limit.
     - high
     - Every east-west crossing runs through a named channel or the north band, is held to M6 or M4 by a layer constraint and is repeated in the channel rows where it runs lower. The specification lists each crossing.
     - The specification's crossing table. The routed slew report of the rebuilt top with no crossing pin over 320 ps, and the layout check that holds the crossing nets to their layers, seen to fail once on a crossing moved to M2. Open: no top with these crossings has been routed, so neither run has been made.
   * - DR-17
     - The top's own logic synthesized to 82,180 cells, over the ceiling of 54,000 from the first limits, so the top could never pass. The revision's 72,000 came from the 1,100 ps synthesis, which misses the list stage's timing.
     - high
     - The planned size is corrected to the full-size synthesis at 800 ps. The specification's cells for det_top are 72,000, a synthesized ceiling of 108,000. The specification gives cells, flops and area for each unit, each explained by its operations, and logic that serves no function goes.
     - The unit table, made in synth-units-1 (82,244 cells, 12,726 flops and 10,491 um2 for the top's own logic). signoff size at det_top against the corrected limit: open, because no sign-off run has been made since the limit changed (top-route-3 counted 79,163 cells against the former 54,000).
   * - DR-18
     - Balancing the east strip's registers at SS by padding the west subtree with buffers leaves the wire difference unmatched at FF: 125 ps of trunk wire gives about 53 ps of skew at FF against 47 ps. The SRAM leads at FF were 16.6 ps in the branch and -8.3 ps at the top, which leave -9.3 and -34.2 ps of macro input hold with the macro derate, for hold repair to make up.
     - medium
     - Regions are balanced by matched trunk wire on M6, not by buffers. The skew check runs at SS and FF. SRAM clock pins get buffers of their own, and the specification derives the lead at both corners from the macro input hold and the read data hold (15 to 140 ps at SS, 40 to 150 ps at FF).
     - The project's port clock check at SS and FF (port registers within 47 ps of the mean, leads in range) and sign-off hold at FF on the macro pins at both levels. On the branch both are made and pass: port registers within 39.3 ps of the mean at SS and 29.9 ps at FF, leads 101.9 to 128.7 ps at SS and 47.1 to 68.3 ps at FF (port-clock-branch-8), and hold met in every mode at FF (branch-signoff-9, on branch-route-6 with branch-eco-13). Open for the top: top-route-3 predates the fix (port registers 388.4 to 713.1 ps at SS, three leads short at FF).
   * - DR-19
     - A synchronizer for each region adds asynchronous, non-scan flops (16 with three regions and four branches) against the scan plan's four, and two synchronizers can release a cycle apart, so bw_ready could rise while a branch pin register is still in reset.
     - medium
     - One synchronizer stays. Its output reaches each region through ordinary scan flops, so each region releases on a fixed cycle. The port gates of far regions also take det_rst_n through buffers, so they close at once. The minimum reset length covers the longest stage count.
     - +test=reset_release and +test=reset_both, which reset at the minimum length and put a sample, two prior beats, a bundle write, llr_ready and an APB write on the ports in the first cycle after release (commit 364a7c6), and the scan report's count of non-scan flops (four). Both pass on the RTL with the regional stages and on a synthesized netlist of commit 5a26e8a (top-gatesim-3). Open: the scan report on the scanned netlist of the next layout.
   * - DR-20
     - The revision's IR rule (bumps of both rails within 25 um of every SRAM) is already met by the grid that gave 3.55%. The VDD hot spot at (13.9, 217.9) um is 26 um from its bump, and the rule does nothing for 3.74% on VSS at u_branch3. The first derivation assumed 124 mW against the 200 mW measured.
     - medium
     - The specification derives the drop again from the measured power and the strap and via resistances, and names a grid change that takes both hot spots under 17.5 mV.
     - signoff ir at det_top at 2.5% or less, with the IR map picture. Open: the last run, top-route-3, read 3.55% on VDD and 3.74% on VSS on the former grid.
