VIRGA-DET specification
=======================

VIRGA-DET is the 4x4 list-based soft-cancellation MIMO detector of the NR handset modem. The modem has one instance per downlink carrier. This release is rebuilt for the memory release that withdraws the 256x128 single-port macro. Every store now sits on 256x64 macros read in parallel, and no latency in cycles has changed.

The block runs on det_clk at 1.06 GHz (0.943 ns) in ASAP7 at SS, 0.63 V, 100 C. It takes one resource element every 10 cycles, which is 106 M elements/s against the 92 M/s of a 100 MHz carrier at 30 kHz spacing (273 PRBs, 3,276 subcarriers, 28,000 symbols/s). Each element has four receive antennas and up to four layers, QPSK to 256QAM.

We build it as two levels. det_top holds the ports, the list stage, the merge and eight SRAMs. det_branch is hardened once and placed four times (u_branch0 to u_branch3), each with four SRAMs.

Element flow
------------

- det_top accepts one sample beat in an issue slot. In the next cycle it reads the element's bundle word and its prior record from SRAM.
- The list stage cancels the prior means of layers 2 to 4 from the sample, filters layer 1 with the bundle's first-layer filter, and ranks the constellation points around the layer-1 estimate. The four nearest form the list, each with its layer-1 metric.
- The element bus carries the sample, the channel columns and the layer 2 to 4 prior records to all four branches in two beats. Branch j also gets candidate j (rank j of the list) and its metric.
- Each branch cancels its candidate. For layers 2, 3 and 4 in turn it corrects the stored layer filter by a rank-one update with the previous layer's posterior variance, filters, normalizes, demaps by max-log and cancels the posterior mean. It returns one result beat for each layer with the per-bit metric differences and its running path metric.
- The merge takes the per-bit minima over the four branches, forms extrinsic LLRs, clips them and writes them to the LLR buffer. The LLR port sends two beats per element.

The datapath never stalls, so latency is fixed. The branch MAC lanes run a modulo schedule with an initiation interval of 10 cycles, so elements enter only on a fixed grid of issue slots, one every 10 cycles from a free-running slot counter. Two elements whose starts differ by other than a multiple of 10 would need the same lane in the same cycle.

Issue rule
~~~~~~~~~~

The slot counter counts 0 to 9 from the release of the det_clk reset. An issue slot is a cycle in which it reads 0. While the block is running, smp_ready is high exactly in those issue slots in which all of the following hold:

- the LLR buffer has a free entry for every element in flight and for the new one,
- the element's prior record is in the prior buffer, or priors are disabled.

A sample beat is accepted when smp_valid and smp_ready are both high. Latency counts from the accepted sample beat to the second LLR beat of the same element. The LLR buffer absorbs decoder back-pressure, so a stalled decoder only closes issue slots and never moves an element that is already in flight.

While the block is stopped (not running and not in reset), smp_ready and prior_ready are high and every beat offered is accepted and discarded. The sources must start a new configuration on an element boundary after STATUS.RUNNING is set, and the interface notes say so.

Number formats
--------------

All values are two's complement integers. A format is given as the value of one LSB. Symbol units put the unit-energy symbol amplitude at 128.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Bits
     - LSB
     - Range
   * - Sample y, I and Q
     - 12 signed
     - 1/128 symbol
     - -16 to 16
   * - Channel H, I and Q
     - 10 signed
     - 1/128
     - -4 to 4
   * - First-layer filter tap w1, I and Q
     - 7 signed
     - 1/16
     - -4 to 4
   * - Layer-1 LLR scale a1
     - 8 unsigned
     - 1/4
     - 0 to 64
   * - Base layer filter tap w0, I and Q
     - 8 signed
     - 1/64
     - -2 to 2
   * - Gram coupling g, I and Q
     - 7 signed
     - 1/64
     - -1 to 1
   * - Base gain gamma
     - 7 unsigned
     - 1/128
     - 0 to 1
   * - Prior LLR, output LLR
     - 6 signed
     - 0.5
     - -16 to 15.5
   * - Prior mean, posterior mean, I and Q
     - 10 signed
     - 1/128 symbol
     - -4 to 4
   * - Prior variance, posterior variance
     - 12 unsigned
     - 1/256 symbol energy
     - 0 to 16
   * - Path metric, layer-1 metric
     - 16 unsigned
     - 0.5 (LLR units)
     - saturating
   * - Per-bit metric difference lambda
     - 8 signed
     - 0.5 (LLR units)
     - saturating

We write rsh(x, k) for the rounded shift floor((x + 2^(k-1)) / 2^k), sat(x, n) for the clamp of x to the signed n-bit range, and clamp(x, lo, hi) for the clamp to [lo, hi]. Complex products are exact: cmul(a, b) = (aI bI - aQ bQ, aI bQ + aQ bI) and cmulc(a, b) = conj(a) b = (aI bI + aQ bQ, aI bQ - aQ bI). rsh and sat of a complex value act on I and Q apart. Every intermediate not given a width is exact, and the RTL sizes it so that nothing wraps.

Constellations
~~~~~~~~~~~~~~

The modulation field gives m bits per dimension (1 for QPSK, 2, 3 and 4 for 16QAM, 64QAM and 256QAM) and a level step G (91, 40, 20 and 10 in symbol units). The PAM levels of one dimension are G p for the odd p from -(2^m - 1) to 2^m - 1. Level index k (0 to 2^m - 1) is p = 2k - (2^m - 1).

Bits follow TS 38.211 section 5.1. A symbol carries bits b0 to b(2m-1). The I dimension uses the even bits b0, b2, ... as its bits c0 to c(m-1), and Q uses the odd bits. With s = 1 - 2c, a dimension's PAM value is p = s0 M1, where M_j = 2^(m-j) - s_j M(j+1) for j from 1 to m-1 and M_m = 1. For QPSK p = s0.

Arithmetic
----------

Prior conversion (det_prior_in)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top converts the prior LLRs of layers 2 to 4 into a mean and a variance. Layer 1 is enumerated by the list, so its prior LLRs are received and not used. A positive LLR favours bit value 0.

1. Soft bit. With a = abs(L): t = 24 a for a up to 4, 96 + 4 (a - 4) for a up to 10, and min(127, 120 + (a - 10)) above. t takes the sign of L. The LSB of t is 1/128 (this is a piecewise-linear tanh(L/4)).
2. Moments of one dimension, in 1/128 of a PAM unit, from the innermost bit outwards. Start with M = 128 and Q = 128. For j from m-1 down to 1, with T = t of bit c_j and W = 2^(m-j): M' = 128 W - rsh(T M, 7) and Q' = 128 W^2 - rsh(2 W T M, 7) + Q, using the old M on the right. Then mean E = rsh(t0 M, 7) and variance V = max(0, Q - rsh(E E, 7)).
3. Symbol units. Mean I and Q are sat(rsh(E G, 7), 10). The variance is min(256, rsh((V_I + V_Q) G^2, 13)). The cap at the mean symbol energy keeps den2 of the branch inside its range.

With priors disabled the record of every present layer is mean 0 and variance 256. A layer beyond the configured layer count always gets mean 0 and variance 0.

List stage (det_list)
~~~~~~~~~~~~~~~~~~~~~

1. Soft cancellation, for each antenna a: y1[a] = sat(y[a] - (P2 + P3 + P4), 12) with Pl = rsh(cmul(H[a][l], mean_l), 7).
2. Layer-1 estimate: x1 = sat(sum over a of rsh(cmulc(w1[a], y1[a]), 4), 12).
3. Nearest point. In each dimension the nearest level index k is the number of k' from 1 to 2^m - 1 with x >= G (2k' - 2^m).
4. Candidates. The nine points (kI + dI, kQ + dQ) with dI and dQ in {-1, 0, 1} get index i = 3 (dQ + 1) + (dI + 1). A point outside the constellation is not valid. Each valid point has the distance D_i = (xI - cI)^2 + (xQ - cQ)^2.
5. Ranking. rank_i counts the valid j with D_j < D_i, or with D_j = D_i and j < i. The four valid points of rank 0 to 3 are the list, and branch j gets rank j. QPSK has exactly four valid points and every other modulation at least four.
6. Layer-1 metric: M1 = min(65535, rsh(a1 D, 15)).

Branch (det_layer_chain)
~~~~~~~~~~~~~~~~~~~~~~~~

The branch keeps a residual r[a] for each antenna, a previous-layer variance v and a path metric PM.

Candidate cancellation: r[a] = sat(y[a] - rsh(cmul(H[a][1], c), 7), 12), v = 0 and PM = M1, where c is the candidate's symbol value.

Then for each layer k from 2 to 4 in turn, with the store's w0_k, g_k and gamma_k and the element's prior mean pm_k and variance pv_k. A layer beyond the layer count returns lambda = 0 for every bit and leaves r, v and PM unchanged.

1. Coefficient: cu = sat(rsh(v gI, 8), 10) and cq = sat(rsh(v gQ, 8), 10).
2. Update: w[a] = sat(w0_k[a] - rsh(cmul(cu + j cq, w0_(k-1)[a]), 6), 10) for k of 3 and 4. Layer 2 takes w[a] = w0_2[a], because the candidate is exact (v = 0) and layer 1 has no base filter in the store.
3. Gain: mu = clamp(2 gamma - rsh(v (gI^2 + gQ^2), 12), 8, 248), LSB 1/256.
4. Reciprocal operands: den1 = max(128, rsh(mu (256 - mu), 4)) and den2 = clamp(16 (256 - mu) + rsh(pv mu, 4), 128, 4095), LSB 1/4096.
5. Reciprocals: q1 = floor(2^20 / den1) and q2 = floor(2^20 / den2), LSB 1/256, 14 bits. det_recip computes them by non-restoring division (Implementation of high-speed fixed-point dividers on FPGA, section 2), two quotient bits a stage over seven stages.
6. Filter: z = sat(sum over a of rsh(cmulc(w[a], r[a]), 6), 12).
7. Normalization: x = sat(rsh(z (256 - mu) q1, 16), 12) and the LLR scale s = min(1023, rsh(mu^2 q1, 20)), LSB 1/16. The product is rounded once, because an inner rounding of z (256 - mu) moves x in steps coarser than the 64QAM level spacing.
8. Demapping, for each dimension with value x_d: the distance to level p is e_p = (x_d - G p)^2. For each bit c_j of the dimension, e0 and e1 are the least e_p over the levels whose bit c_j is 0 and 1. lambda = sat(rsh(s (e1 - e0), 17), 8), positive for bit value 0. emin is the least e_p.
9. Path metric: PM = min(65535, PM + rsh(s (emin_I + emin_Q), 17)).
10. Posterior: mean pm' = sat(rsh((z pv + pm_k (256 - mu)) q2, 16), 10) and variance pv' = min(4095, rsh(pv (256 - mu) q2, 16)). These are the Gaussian combination of the channel estimate x (variance (1 - mu)/mu) with the prior, written with den2 so that one reciprocal serves both.
11. Cancellation: r[a] = sat(r[a] - rsh(cmul(H[a][k], pm'), 7), 12), then v = pv'.

The lambdas exclude the layer's own prior. The prior enters only the posterior of step 10, so the merge output is extrinsic without subtracting anything.

Merge (det_merge)
~~~~~~~~~~~~~~~~~

PM_j is branch j's final path metric and lambda_j a bit's metric difference in branch j. For each present bit of each present layer:

- Layer 1: M_v is the least PM_j over the branches whose candidate has the bit equal to v. If no candidate has value 1 the LLR is +CLIP, and if none has value 0 it is -CLIP.
- Layers 2 to 4: M0 = min over j of PM_j + max(0, -lambda_j) and M1 = min over j of PM_j + max(0, lambda_j).
- LLR = clamp(M1 - M0, -CLIP, CLIP), with CLIP from the register.

Bits beyond 2m and layers beyond the layer count give LLR 0.

Memories
--------

Every former 256x128 instance is now one det_ram_256x128 wrapper with two fakeram_256x64 macros at the same address, read in the same cycle. Bits 63:0 go to the low macro and 127:64 to the high one. The read data leaves the macro's internal register after clock-to-Q and is captured in a flop at the next edge, as before. Each bundle write beat is 64 bits and writes one macro, so no store needs a write mask.

.. list-table::
   :header-rows: 1

   * - Store
     - Level
     - Words x bits
     - Former macros
     - Macros now
   * - Bundle store: channel columns, first-layer filter
     - det_top
     - 138 x 384
     - 3
     - 6
   * - Prior buffer
     - det_top
     - 256 x 128
     - 1
     - 2
   * - Layer filters and Gram terms, each branch
     - det_branch
     - 138 x 256
     - 2
     - 4

The bundle stores hold two slots of the carrier's 69 bundles at address 128 slot + bundle. A write lane (0 to 9) names one 64-bit macro word. The memory map note lists each former word and the macro bits that now hold it.

Bundle word (lanes 0 to 5)
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Lanes 0 to 4 hold the channel as one 320-bit field. Entry e = 4 (l - 1) + a (layer l, antenna a) lies at field bits 20e+19:20e, with I in the low 10 bits. Lane n holds field bits 64n+63:64n, so some entries span two lanes.
- Lane 5 holds w1[a] at bits 14a+13:14a (I in the low 7 bits) and a1 at bits 63:56.

Branch store word (lanes 6 to 9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Lanes 6, 7 and 8 hold w0 of layers 2, 3 and 4. Tap a lies at bits 16a+15:16a, with I in the low 8 bits.
- Lane 9 holds, for i = k - 2: g_k at bits 14i+13:14i (I in the low 7 bits) and gamma_k at bits 42+7i+6:42+7i. Bit 63 is not used.

Prior record
~~~~~~~~~~~~

One record is 32 bits: mean I at 9:0, mean Q at 19:10, variance at 31:20. The prior buffer word holds layer 2 at bits 31:0, layer 3 at 63:32 and layer 4 at 95:64. Bits 127:96 are written as 0.

Model
~~~~~

The kit's behavioural model of fakeram_256x64 ORs a write into the stored word. Every simulation of the project binds the macro to the project's own model (tb/fakeram_256x64.v), which overwrites the word and keeps the kit model's unknown read data while ce_in is low. The sign-off configuration names it as the macro's model.

Ports
-----

Every input is registered at the port and every output comes from a flop. A valid/ready transfer takes place in a cycle in which both are high.

det_top
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge
     - Meaning
   * - det_clk, det_rst_n
     - in
     - 1, 1
     - west
     - detector clock, asynchronous reset (low)
   * - smp_valid, smp_ready
     - in, out
     - 1, 1
     - west
     - sample handshake
   * - smp_data
     - in
     - 96
     - west
     - antenna a: I at 24a+11:24a, Q at 24a+23:24a+12
   * - smp_sos
     - in
     - 1
     - west
     - first element of an OFDM symbol, returned on llr_sos
   * - smp_slot, smp_bundle
     - in
     - 1, 7
     - west
     - bundle slot (0, 1) and bundle (0 to 68) of the element
   * - bw_valid, bw_ready
     - in, out
     - 1, 1
     - west
     - bundle write handshake
   * - bw_lane, bw_slot, bw_bundle
     - in
     - 4, 1, 7
     - west
     - write lane (0 to 9), slot and bundle
   * - bw_data
     - in
     - 64
     - west
     - one lane of the bundle word
   * - prior_valid, prior_ready
     - in, out
     - 1, 1
     - east
     - prior handshake, two beats per element
   * - prior_data
     - in
     - 96
     - east
     - LLR slot i at 6i+5:6i; beat 0 holds layers 1 and 2, beat 1 layers 3 and 4
   * - llr_valid, llr_ready
     - out, in
     - 1, 1
     - east
     - LLR handshake, two beats per element
   * - llr_data
     - out
     - 96
     - east
     - same slot layout as prior_data
   * - llr_last, llr_sos
     - out
     - 1, 1
     - east
     - second beat of an element; element carried smp_sos
   * - apb_clk, apb_rst_n
     - in
     - 1, 1
     - north
     - register clock, asynchronous reset (low)
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1, 1, 1
     - north
     - APB control
   * - apb_paddr, apb_pwdata
     - in
     - 8, 32
     - north
     - byte address, write data
   * - apb_prdata, apb_pready, apb_pslverr
     - out
     - 32, 1, 1
     - north
     - read data, ready, error
   * - scan_en, test_mode
     - in
     - 1, 1
     - north
     - scan shift enable, test mode
   * - scan_in, scan_out
     - in, out
     - 21, 21
     - north
     - chains 0 to 15 run through the branches (4b to 4b+3 in u_branch b), 16 to 19 on det_clk in det_top, 20 on apb_clk. scan_out is 0 while scan_en is 0

Within a layer's eight LLR slots, slot i carries bit b_i. A layer with fewer bits leaves its upper slots at 0 on llr_data and ignores them on prior_data.

det_branch
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - det_clk
     - in
     - 1
     - detector clock
   * - rst_n
     - in
     - 1
     - synchronous reset (low), from the top's staged reset
   * - elem_valid, elem_first
     - in
     - 1, 1
     - element bus beat, first beat of two
   * - elem_addr
     - in
     - 8
     - branch store address, with the first beat
   * - elem_data
     - in
     - 256
     - element bus beat
   * - cand_sym
     - in
     - 20
     - candidate symbol value, I at 9:0, with the first beat
   * - cand_metric
     - in
     - 16
     - candidate's layer-1 metric, with the first beat
   * - cfg_layers, cfg_mod
     - in
     - 2, 2
     - layer count minus 1, modulation code (configuration snapshot)
   * - store_we, store_lane, store_addr, store_data
     - in
     - 1, 2, 8, 64
     - branch store write (lane 0 to 3 is bundle lane 6 to 9)
   * - res_valid
     - out
     - 1
     - result beat, one for each of layers 2, 3 and 4
   * - res_data
     - out
     - 96
     - lambda of bit i at 8i+7:8i, path metric after the layer at 79:64, 95:80 are 0
   * - scan_en, test_mode
     - in
     - 1, 1
     - scan
   * - scan_in, scan_out
     - in, out
     - 4, 4
     - the branch's four chains

The element bus carries two beats in consecutive cycles. Beat 0 holds y at bits 95:0 (as on smp_data) and the channel entries of layers 1 and 2 at 255:96. Beat 1 holds the entries of layers 3 and 4 at 159:0 and the prior records of layers 2, 3 and 4 at 255:160. An entry is 20 bits with I low, ordered by layer and then antenna.

The branch reads its store in the cycle after the first beat reaches its pin register. det_top issues store writes only in cycles in which its own first-beat flop is low, so that a write never meets a read at the macros. The branch keeps every value it needs from the store and the bus in its own pipeline registers.

Registers
---------

The APB registers live on apb_clk. Reads never wait. The interface notes give the full register map, reset values and access rules.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ENABLE
     - RW
     - 0: enable
   * - 0x04
     - CONFIG
     - RW, only while ENABLE is 0
     - 1:0 layer count minus 1, 3:2 modulation (0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM), 4 prior enable
   * - 0x08
     - CLIP
     - RW, only while ENABLE is 0
     - 4:0 LLR clip level, reset value 31
   * - 0x0C
     - STATUS
     - RO
     - 0: IDLE, 1: RUNNING
   * - 0x10
     - ELEMENTS
     - RO
     - elements accepted
   * - 0x14
     - LLR_ELEMENTS
     - RO
     - elements whose second LLR beat was taken
   * - 0x18
     - STALLS
     - RO
     - running cycles with smp_valid high and smp_ready low

A write to CONFIG or CLIP while ENABLE is 1, a write to a read-only register and any access to an unmapped address return pslverr and change nothing.

Clocks, resets and modes
------------------------

- det_clk (0.943 ns) clocks everything except the register block. apb_clk (10 ns) is asynchronous to it and clocks det_apb_regs only.
- Modes are func, shift and capture. In shift and capture both clocks run at 10 ns and test_mode is 1. scan_en is 1 in shift only.
- det_rst_n and apb_rst_n each feed a two-flop synchronizer (det_reset_sync) whose output asserts asynchronously and releases on the clock. These four flops are the only asynchronous-reset flops and the only non-scan flops. In test_mode the synchronizers are bypassed.
- The synchronized det_clk reset feeds plain flops and the test_mode bypasses only. The west region, the north band and the east strip each take it through three stages of their own (det_reset_stage), and the branches through two stages in det_top, so their control registers leave reset one edge before the regions, while their inputs still carry the bus stages' reset values. In test_mode the region stages are bypassed as well, while the two branch stages are not.
- Every det_clk control register resets synchronously from its region's reset, and every APB register from the synchronized apb_clk reset. Datapath registers have no reset.
- smp_ready, bw_ready, prior_ready and llr_valid are gated after their flops by det_rst_n itself, carried by buffers only, and by their region's reset. They fall as soon as det_rst_n falls and rise no earlier than the region's release. apb_pready and apb_pslverr are gated by the synchronized apb_clk reset. No port accepts a transfer while the logic behind it is in reset.
- bw_ready stays low until the branch stages have released.
- scan_out is 0 whenever scan_en is 0. A chain ends on a flop without reset, so each chain's end is gated with scan_en, in the RTL for chains 0 to 15 and by the scan stitch for chains 16 to 20.
- The top's chains 16 to 19 are cut into bands by height, each band is walked in snake order, and the snake is cut into windows of 16 flops, each of which takes its flops clock gate by clock gate, so that neighbours in a chain mostly share a clock subtree: 4,542 changes of gate along the four chains against 7,833 in snake order alone, for 52,405 um of scan links against 46,791 um. Taken gate by gate over whole bands, the chains changed gate 255 times, which took the clock tree stage's hold buffers from 12,283 to 4,724 but added 33 mm of scan links and about 71 mm of routed wire (top-cts-22 and 23, top-grt-16 and 17), so the windows keep the snake's wire.
- After a det_clk reset the block stays stopped until it has seen the synchronized ENABLE low. Software must clear ENABLE, and the sources must drop partial elements, before the block runs again.
- On an APB reset ENABLE clears first. CONFIG and CLIP clear three apb_clk cycles later, so det_clk never loads a configuration while it changes.
- det_clk loads its configuration snapshot when the synchronized ENABLE is 1, the block is idle and the synchronized ENABLE has been seen low since the last det_clk reset was asserted. The block is running from the load until the synchronized ENABLE falls. A short ENABLE low-high pulse therefore waits for the elements in flight to leave, and every element keeps the configuration it entered with.
- When the synchronized ENABLE falls, the prior converter, the prior transport and the prior buffer are flushed, so that no prior of one configuration reaches an element of the next.
- Counters are copied into apb_clk by a toggle-qualified transfer. STATUS bits pass through two-flop synchronizers.

det_rst_n must stay low for at least 4 det_clk cycles and apb_rst_n for at least 4 apb_clk cycles, with both clocks running. The release cycles and the reason for these lengths are given under Top schedule and resets.

Floorplan, clocking and power
-----------------------------

The die holds the four branch copies in one column. A west region beside them takes the samples and bundle writes and holds the eight top macros with the list stage, and an east strip takes the priors and returns the LLRs. The sizes below follow from the macro, the cell-area estimate and the specification's targets. Figures that rest on the typical-only view of fakeram_256x64 are estimates and are marked (est.).

Macro
~~~~~

fakeram_256x64 is 16.72 x 42.0 um (702 um2). In R0 its 139 signal pins lie on M4 along the west edge, from 0.05 um to 41.7 um, with read data at the bottom, then write data, address, we_in, ce_in and clk at the top. M1 to M4 are blocked over the whole macro, so M5 and above cross it. The Liberty view is typical only. It gives 218 ps from clk to rd_out and 50 ps of setup and hold on every input.

Unit sizes and die outline
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the synthesized size of every unit (run synth-units-1, at the RTL of commit 5a26e8a). scripts/tech/unit_sizes.tcl runs the flow's synthesis unchanged, which keeps each RTL module as a module of its own, and scripts/tech/unit_sizes.py sums the modules of each unit. Cells and area count standard cells only, flops are counted before scan insertion, and macros and branch instances are left out. det_top is mapped at its 800 ps delay target with det_branch as a black box, and det_branch at the default 1,100 ps.

.. list-table::
   :header-rows: 1
   :widths: 26 9 8 9 48

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Work
   * - u_chain/lane_g[0..3].u_lane (det_cmac_lane), each of four
     - 3,886
     - 290
     - 481.9
     - one complex product of 10 x 12 bits a cycle (four real products), its rounding and saturation, and the antenna's residual
   * - u_chain/u_demap (det_demap)
     - 8,950
     - 480
     - 1,036.3
     - nearest level of I and Q, squared distances to the levels that decide each bit, eight 22-bit differences e1 - e0, five copies of s
   * - u_chain/u_recip1, u_recip2 (det_recip), each of two
     - 1,792
     - 212
     - 218.4
     - floor(2^20 / den) in seven stages of two 14-bit add-subtract steps
   * - u_chain (det_layer_chain), rest
     - 39,313
     - 2,883
     - 4,858.1
     - 34 products with multipliers of up to 14 bits (gain, reciprocal operands, normalization, posterior and metric scaling), each a carry-save tree with one adder, the filter sum, and 1,444 flops of element copies along the 44-cycle chain
   * - u_store (det_branch_store)
     - 845
     - 406
     - 151.3
     - two rebank pairs, each with a 72-bit access register and 128 read data flops (four macros)
   * - u_elem_data_pin, u_elem_head_pin, u_store_pin (det_stage_reg)
     - 751
     - 374
     - 137.1
     - pin registers of the 256-bit element beat, the candidate with its metric and address, and the store write
   * - det_branch, own
     - 29
     - 7
     - 3.5
     - valid, first-beat, write and configuration pin flops
   * - **det_branch**
     - **69,016**
     - **5,734**
     - **8,550.6**
     -
   * - u_list (det_list)
     - 39,116
     - 3,194
     - 4,574.0
     - sixteen 10 x 13 multipliers used in six operand cycles of an element (cancellation of layers 2 to 4, layer-1 filter, squared offsets, metric scaling), nine candidate distances with their 36 pairwise comparisons and the ranks, and 1,080 flops that park and copy the element
   * - u_merge (det_merge)
     - 19,993
     - 2,708
     - 2,508.0
     - 320-bit result capture, three 256-bit lambda entries for each of layers 2 and 3, nine side entries, and a cycle's sixteen minima of four 8-bit terms and eight clipped differences
   * - u_prior_in (det_prior_in, det_prior_conv, det_prior_dim)
     - 9,579
     - 1,080
     - 1,141.1
     - prior port and credits, and the 13-stage converter (soft bits, moment recursion over up to three bits, square of the mean, scaling by G and G^2), one dimension a cycle
   * - u_llr (det_llr_out)
     - 4,719
     - 1,898
     - 823.3
     - nine 192-bit LLR entries, the 96-bit port register and the LLR element counter
   * - u_prior_xfer (det_prior_xfer)
     - 1,778
     - 864
     - 303.9
     - eight stages west for the 96-bit record with its tag, eight east for configuration, run state, epoch and pops
   * - u_bundle (det_bundle_store)
     - 1,259
     - 609
     - 219.8
     - three rebank pairs with their macro input registers and 384 read data flops (six macros)
   * - u_bus_north, u_bus_south (det_bus_stage), each of two
     - 852
     - 417
     - 142.2
     - bus stage 2 for two branches: element beat, candidates and store write
   * - u_forward (det_pipe)
     - 762
     - 375
     - 128.1
     - five 75-bit delay stages of the branch store writes
   * - u_prior_buf (det_prior_buf)
     - 863
     - 331
     - 137.6
     - FIFO pointers, record intake, macro input registers and 128 read data flops (two macros)
   * - u_regs (det_apb_regs)
     - 799
     - 269
     - 125.7
     - APB registers, three counter copies and the status synchronizers
   * - u_smp (det_smp_in)
     - 700
     - 185
     - 93.6
     - sample port register, slot counter, LLR credits and two counters
   * - u_bw (det_bw_in)
     - 583
     - 231
     - 92.0
     - bundle write port and holding registers, forward dispatch
   * - u_side (det_pipe)
     - 211
     - 102
     - 35.3
     - three 33-bit stages of side information to the merge
   * - u_run, u_det_reset, u_apb_reset, u_west_reset, u_north_reset, u_east_reset
     - 107
     - 26
     - 14.3
     - run state and snapshot, two reset synchronizers and three regional reset stages
   * - det_top, own
     - 71
     - 20
     - 9.9
     - branch reset stages, the snapshot's two stages to the east strip and the port gates
   * - **det_top**
     - **82,244**
     - **12,726**
     - **10,491.0**
     -

The top's own logic is 82,244 cells, under the ceiling of 108,000 (1.5 times the specification's 72,000). The list stage, the merge and the prior converter make up 83% of it. In the branch the layer chain's own products and element copies are 57% of the cells.

The die is sized from the routed areas at the specification's 54%. In branch-route-2 the cells, taps and macros filled 57.1% of a 249.16 x 88.02 um core, 12,520 um2. At 54% this needs about 23,200 um2, and a core of 262 x 88.02 um gives 54.3%. The top's own logic synthesizes to 10,491 um2. In top-route-3 the same logic without the regional reset stages (10,482 um2) came to 13,469 um2 after scan insertion, the clock tree, timing repair and hold buffers, 1.28 times its synthesized area, so we plan 13,500 um2. With the eight macros (5,620 um2) the top's own regions need (13,500 + 5,620) / 0.54 = 35,410 um2. The three channels are 6 um wide and as long as a branch, and hold routing and repeater rows only.

.. list-table::
   :header-rows: 1

   * - Part
     - Size
     - Area (um2)
   * - four branches at 54%
     - 262 x 88.02 um each
     - 92,240
   * - three channels
     - 6 x 262 um each
     - 4,720
   * - top's own logic and eight macros at 54%
     - (13,500 + 5,620) / 0.54
     - 35,410
   * - die margin and channel repeaters
     - 2%
     - 2,740
   * - die at 54%
     - about 350 x 386 um
     - 135,110
   * - die as drawn
     - 364.88 x 387.63 um
     - 141,438

At 54% the die would stay under the specification's 142,000 um2 by about 6,900 um2. The first closure floorplan had 12 um channels and regions sized at 54% (346.79 x 405.63 um, 140,668 um2), and its detailed routes could not converge in the west region and the east strip, while the busiest channel's global route guides used about 57 of its 250 M4 tracks and 10 of its 187 M6 tracks (top-route-5, runs/top-route.rst). The channels are therefore 6 um wide, and the height that this gives back goes to the width of the west region and the east strip: the stack and the north band set the height at 4 x 89.10 + 3 x 5.99 + 12.15 = 386.55 um of core, and the top's own regions take 42,260 um2 of the core, against 35,410 um2 at 54%, so their cells and macros fill about 45% of them. The die stays under 142,000 um2 by 562 um2. The die of top-route-3 was 378.32 x 405.63 um (153,460 um2).

Branch outline
~~~~~~~~~~~~~~

The branch core is 88.02 um high (326 rows) and as wide as its area needs at 54%. The flow sizes it from the scanned netlist and the growth that repair, the clock tree and routing brought in branch-route-2, whose routed cells, taps and macros filled 57.1% of a 249.16 x 88.02 um core. The new core is about 262 x 88 um (Unit sizes and die outline).

- Height 88 um: the 42 um macro row, a 2 um halo and 44 um of rows below it.
- Each further 1,000 um2 of routed cell area adds about 21 um of width at 54% and this height.

The four macros form one row of two facing pairs. The low macro of a pair is mirrored (MY) so that its pins face east, and the high macro (R0) faces it across a 12 um pin channel, so a pair is 16.72 + 12 + 16.72 = 45.4 um wide and the row 90.9 x 42 um. The row sits flush with the north core edge and is centred, so that the rows below it run the whole width.

.. list-table::
   :header-rows: 1

   * - Rows
     - Size (um)
     - Holds
   * - west of the macro row
     - 83 x 42
     - element bus pin registers, store write registers
   * - in each pin channel
     - 8 x 42
     - the pair's macro input and read data registers
   * - east of the macro row
     - 83 x 42
     - end of the layer chain, result registers
   * - below the macro row
     - 262 x 44
     - layer chain, running west to east

Row segments beside a macro are at least 14 um long except inside the pin channels, which hold only the pair's own registers. The rows add up to about 19,500 um2, which the routed cells of branch-route-2 (9,710 um2 with the taps) fill to about 50%.

The layer chain runs west to east below the macro row, where 44 um of height gives 916 M4 tracks and 687 M6 tracks. M5 and M6 also cross the macro row. The west edge takes the element bus, store writes and controls (389 input pins) and the east edge the results (101 output pins), against 1,833 M4 tracks on each 88 um edge.

Die
~~~

The floorplan stage sizes the die from the branch abstract, the channel width and the widths of the west region and the east strip that the level's setup gives (68.5 and 32.5 um). With the 262.76 x 89.10 um branch it comes to 364.88 x 387.63 um (141,438 um2, top-place-12 to 14), inside a 0.54 um margin.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - west region
     - 0.54 to 69.07
     - 0.54 to 374.94
     - port band, SRAM column (8 macros 1.08 um apart), list stage, bus stages, sample and bundle write ports
   * - u_branch3 to u_branch0
     - 69.07 to 331.83
     - 0.58 to 89.68, 95.66 to 184.76, 190.75 to 279.85, 285.84 to 374.94
     - branch
   * - channels
     - 69.07 to 331.83
     - 89.68 to 95.66, 184.76 to 190.75, 279.85 to 285.84
     - routing on M4 and M6, repeaters, clock buffers, taps and fill only
   * - east strip
     - 331.83 to 364.34
     - 0.54 to 374.94
     - prior conversion, merge, LLR buffer, prior and LLR ports
   * - north band
     - 0.54 to 364.34
     - 374.94 to 387.09
     - APB registers, prior transport, north pin registers

The height is four branches of 89.10 um and three 6 um channels (5.99 um on the row grid), 374.36 um, plus the 12.15 um north band. The west region's width is the port band (5 um), an SRAM (16.72 um) and its 2 um halo, and 44.8 um of rows for the west region's logic; the east strip is 32.5 um of rows. Both are wider than 54% would make them (36.0 and 15.0 um in top-place-9), for the reason given under the die outline. Each region's reset stage stands at the region's centre: (45.7, 187.7) um in the west region, (182.4, 380.7) um in the north band and (348.1, 187.7) um in the east strip (floorplan_end.tcl). All four branches are placed R0, so each takes the element bus on its west edge and returns results from its east edge.

- The eight top macros stand in one column, 8 x 42 + 7 x 1.08 = 343.6 um tall, centred on the stack and mirrored (MY) so that the pins face east. The 1.08 um gaps keep the M4 pins at one macro's edge clear of the next macro. From the north the column holds the prior buffer pair, nearest the end of the prior transport, and then bundle store pairs 2, 1 and 0.
- det_clk and det_rst_n enter the west edge within 8 um of the middle channel, which the clock trunk and the reset's repeater chain follow. The prior pins lie on the top 100 um of the east edge and the LLR pins on 100 um centred on the stack.
- The channels keep their rows. Global placement sees them blocked, and after it they take only repeaters, clock buffers, taps and fill, as the floorplan stage's hooks and the layout check hold.
- The first full pass (top-route-3) had a 378.32 x 405.63 um die with a list bay walled by hard blockages and channels blocked for placement.

Routing uses M1 to M6 in a branch and M1 to M7 at the top, with M7 over the branches. M8 and M9 carry power only.

Clock nets route on M4 and up where they clock no register, and on the signal layers where they do; no register hangs on a net that also drives leaf buffers, at either level. At det_top the clock nets that clock no register (trunk, arms, the subtrees' upper levels, the clock gates' inputs and the SRAM and branch feeds) take double spacing on M4 to M7, so that a congested region cannot stretch them: with no rule the global router's detours in the west region delayed its registers by 60 to 100 ps at FF against the clock tree stage's estimate, and with double width and spacing they came within -45.7 to +19.2 ps of it (runs top-grt-probe-6 and 10). The double width made shapes at the wires' joins with default-width vias that were not rectangles (Rect Only), most of the markers of top-route-4, so the rule keeps the default width; with double spacing alone, hold before repair at global route was -2.5 ps (top-grt-14).

SRAM clock lead
~~~~~~~~~~~~~~~

Each macro's clock pin is taken from the tree ahead of the registers around it. The lead is the mean register arrival less the arrival at the macro clock pin, at one corner and without derates. It adds to the hold margin at the macro inputs and takes the same amount from the hold margin of the flops that register the read data. Each corner has a range of its own.

.. list-table::
   :header-rows: 1

   * - Corner
     - Lead (ps)
     - Low end from
     - High end from
   * - SS
     - 15 to 140
     - macro input hold at SS
     - read data hold at SS
   * - FF
     - 40 to 150
     - macro input hold at FF
     - read data hold at FF

The macro's Liberty view is typical only and serves every corner. Sign-off derates its 218 ps from clk to rd_out by 10% but not its 50 ps of hold, so the budgets take 50 ps. Every budget keeps a 10 ps margin, which also covers the 5 ps that a 10% derate on the hold would add and the 4 to 6 ps by which flat timing reads worse than the levels.

Hold at a macro input, counted from the register that drives it:

.. list-table::
   :header-rows: 1

   * - Term
     - FF (ps)
     - SS (ps)
   * - lead
     - +L
     - +L
   * - flop clock-to-QN into one inverter onto the pin (SDFHx1 at 1.4 fF, INVx3 at 5.8 fF, 10 ps slews), less 5%
     - +37.4
     - +69.2
   * - wire in the pin channel
     - +1
     - +1
   * - macro hold
     - -50
     - -50
   * - hold uncertainty
     - -8
     - -8
   * - OCV, 5% of the unshared clock paths
     - -8
     - -13
   * - margin
     - -10
     - -10
   * - lead needed
     - 37.6
     - 10.8

The inverter path is the fastest a driver can have. A flop whose QN drives the pin alone takes 41.2 ps at FF, and the shortest routed path from a driving flop's clock pin to a macro input in branch-route-2 took 46.4 ps at FF. We keep 40 ps at FF and take 15 ps at SS.

Read data path, from the macro clock pin to the flop that registers rd_out:

.. list-table::
   :header-rows: 1

   * - Term
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
   * - period
     - +943
     -
     -
   * - lead
     - +L
     - -L
     - -L
   * - macro clk to rd_out, 218 + 10% for setup, 218 - 10% for hold
     - -239.8
     - +196.2
     - +196.2
   * - wire
     - -15
     - 0
     - 0
   * - flop setup, or its hold as timed in branch-route-2
     - -26
     - -8.3
     - -6.5
   * - uncertainty
     - -28
     - -8
     - -8
   * - OCV, 5% of both clock paths
     - -26
     - -26
     - -17
   * - margin
     - -10
     - -10
     - -10
   * - bound on the lead
     - at least -598
     - at most 143.9
     - at most 154.7

In branch-route-2 the register tree left the clock root apart from the macro clock nets, so the read paths got no reconvergence credit, and the budget carries the derate on both whole clock paths. The read data enters the wrapper's flop straight from rd_out, so the first logic stage starts at a register and the read path keeps about 600 ps of setup slack at any lead in range. The macro input setup path loses the lead, but keeps 728 ps less the lead at SS, so it sets no bound in practice. The high ends are rounded down to 140 ps at SS and 150 ps at FF.

A lead built of tree buffers shrinks at FF with the registers' own insertion, to about 0.58 of its SS value (0.62 for the mean insertion of branch-route-2, 183.1 over 296.5 ps). A lead built of wire keeps its delay. With w ps of wire on the macro's branch of the tree alone, the FF lead is about 0.58 L(SS) - 0.42 w. The former rule set 70 to 90 ps at SS and read at least 40 ps at FF off it by the 0.58 ratio, which holds only for a lead of buffers. Its 40 ps at FF stands, now from the FF budget. Its SS range had no SS need behind it and gives way to 15 to 140 ps. The project's port clock check holds each corner to its own range. In the branch the macros' nets come out at about 0.36 to 0.40 of their SS lead at FF (branch-cts-5: 73.0 to 86.5 ps at SS, 25.9 to 34.5 ps at FF), so the branch's flow aims for 120 ps at SS and accepts 105 to 135 ps, which gave 108.3 to 121.2 ps at SS and 46.6 to 50.9 ps at FF (branch-cts-6). The top aims for 110 ps and accepts 80 to 140 ps at SS.

The register that drives a macro input stands beside its pair, in the pin channel of a branch pair or in the rows east of the top column, and the read data flops of the wrapper stand in the same rows. The budgets count from these registers, while the check measures the lead against the mean register arrival, which stands in for them. In branch-route-2 the registers of a pair arrived between 21 ps ahead of the mean and 44 ps behind it, at both corners. The check therefore guards the tap, and sign-off hold at SS and FF on the macro pins and the read data flops judges the real registers. A driver that stands ahead of the mean is covered by hold repair on its input path, which costs nothing there, because those paths keep over 490 ps of setup slack at SS.

At the top the eight macros stand in one column at the west edge, far from most nets of the tree. Hung straight on such a net, a macro loads it with its whole wire: in top-cts-12 two macros hung on one net of the west subtree, 144 and 74 um from its driver, which took 94.3 ps of wire at SS after the tree and 157.9 ps at global route, and every west register below that net came 35 to 63 ps later at global route than the tree stage had placed it, against 5 ps in the north band (top-grt-7). Each top macro therefore gets a clock buffer of its own (BUFx12f) beside the driver of the net it taps, so that the tapped net takes one input pin and the buffer drives the wire to the macro. With w ps of that wire at SS, the FF lead is again about 0.58 L(SS) - 0.42 w, so a macro 95 um from its tap (about 30 ps of wire) needs about 95 ps at SS for 40 ps at FF.

The top's tree allows for the insertion delay of the branch clock given by the branch timing view, so top registers and branch pin registers meet at the same mean arrival.

The flow sets both leads after the register tree is built. The macro and branch clock pins are taken off the clock net before clock tree synthesis, because the tree builder would give them a tree of their own. Each pin is then connected to the net of the ungated det_clk buffer tree whose driver comes nearest the mean register arrival less the lead, and it moves to an earlier or later net until the lead measured at the pin lies in its range. The range is the flow's aim for a macro, given above for each level, and the view's insertion delay plus or minus 15 ps for a branch. Nets behind a clock gate are never used.

In branch-route-2 the leads were 58.4 to 99.4 ps at SS, all in range, and 16.6 to 51.8 ps at FF, where three of the four macros miss 40 ps (16.6, 27.9 and 34.1 ps). Their nets are three to five buffers deep and reach the macro over long unbuffered wires, with up to 60 ps of wire delay at FF, while the registers sit six to eleven buffers and a clock gate deep. Sign-off hold at FF still passed on every macro input (worst +10.6 ps), with hold buffers that the flow added on the data side, and the read data hold at SS was +20.1 ps at the 99.4 ps lead. In top-route-3 the leads were 37.9 to 113.7 ps at SS and -8.3 to 67.5 ps at FF, three under 40 ps. The FF range needs a tree that reaches each macro through buffers of its own.

LLR buffer depth
~~~~~~~~~~~~~~~~

An element holds one LLR buffer entry from its acceptance until its second LLR beat is taken. Elements enter at most one every 10 cycles and stay L cycles, so ceil(L / 10) entries cover the elements in flight. One more entry covers the cycle by which the issue decision runs ahead of the slot, because smp_ready comes from a flop, so the buffer needs ceil(L / 10) + 1 entries of 192 bits. The latency L is given in Top schedule and resets, with the branch part in Branch schedule. At the specification's limit of 120 cycles this is 13 entries (2,496 bits), which covers every smaller latency at full rate.

Power and IR drop
~~~~~~~~~~~~~~~~~

The grid is sized from the measured power. The workload power run of top-route-3 gives 200.1 mW for the whole die, with each branch at its own figure from branch-route-2. signoff ir adds the 3 mW per SRAM that the requirements assume to the 3.0 mW that the workload gives each top macro.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Area (um)
     - Density (W/mm2)
   * - one branch (branch-route-2)
     - 31.45
     - 250.2 x 89.1
     - 1.4
   * - four branches
     - 125.8
     -
     -
   * - one top SRAM (3.0 + 3)
     - 6.0
     - 16.72 x 42.0
     - 8.5
   * - top SRAM column (8 macros)
     - 48.0
     - 16.72 x 336
     - 8.5
   * - top cells
     - 26.3
     -
     -
   * - die (top-route-3)
     - 200.1
     - 378.3 x 405.6
     - 1.3

Each rail carries 200.1 / 0.7 = 285.8 mA, 44.9 mA of it for each branch and 8.6 mA for each top SRAM. The first derivation assumed 124 mW, so the figures below replace it.

The static IR-drop limit of 3% per rail is shared between the levels, because the top's drop reaches every branch at its pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.7 V
   * - det_branch, from its M6 pins
     - 0.5%
     - 3.5 mV
   * - det_top, from the bumps to the branch pins and its own cells
     - 2.5%
     - 17.5 mV

A branch ends its supplies on M6 straps, which are its pins, and feeds its rails from M5 straps of each rail every 2.7 um. Between two M5 straps a followpin rail segment (M1 and M2 in parallel, about 75 ohm over 2.7 um) fed from both ends drops little; the SRAM pin channels set the pitch. The rows of a channel are 8 um long between the 2 um macro halos, and the clock lead buffers of the SRAMs sit there, beside the macros' clock pins. At the first pitch of 5.4 um one M5 pair crossed those rows, so each of their rail segments was fed at one point, and branch-route-3 read 4.65 mV on VDD (0.665%) and 3.81 mV on VSS at u_chain/delaybuf_20_det_clk in the first channel, against 3.5 mV. At 2.7 um three pairs cross every channel row: with the same estimated power on the two clock tree databases the worst drop fell from 1.28 to 0.72 mV and moved from the channel rows to the SRAMs' own pins (branch-ir-probe-1 and 2).

Bumps
^^^^^

The top is fed from flip-chip bumps on M9.

- Each rail's bumps lie on a 50 um square grid, on the rail's own M9 straps, from y = 25 um. The bump pitch is 50 um on each rail in both directions (design(bump_pitch)), and VDD and VSS alternate every 25 um along each row.
- The M9 columns follow the west core edge. The first VSS column stands at x = 14.2 um, over the SRAM column, and the first VDD column 25 um east of it. On the 378 um die of top-route-3 this gave 8 VSS and 7 VDD columns, 64 VSS and 56 VDD bumps, 4.5 and 5.1 mA each on average.
- Each bump lands on a 16 x 16 um pad of M9 (design(bump_landing)), slotted into three 1.6 um bars each way (design(bump_bar)) because M9 may be at most 2 um wide. signoff ir feeds each landing at the nine points where its bars cross.

Grid
^^^^

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per rail (um)
     - Sheet per rail (ohm/sq)
     - Placed
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     -
     - on the rows (followpins)
   * - M5
     - vertical
     - 0.12
     - 5.4
     - 20.8
     - pair centred on the SRAM column
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - 7.1
     - top rows, and the branch pins
   * - M7
     - vertical
     - 0.544
     - 10.8
     - 8.0
     - pair centred on the branch column, over the whole die
   * - M8
     - horizontal
     - 1.6
     - 5.4 (25 in top-route-3)
     - 1.35 (6.3)
     - whole die, 1.1 um between the rails
   * - M9
     - vertical
     - 1.6
     - 50
     - 12.5
     - through each rail's bump columns

The sheet per rail is the layer's resistance per square times pitch over width. The kit's layer RC gives the metals and cuts below. It has no figure for M8 and M9, and signoff ir reads both like M7, which we use here too.

.. list-table::
   :header-rows: 1

   * - Layer
     - ohm/sq
     - Cut
     - ohm per cut
   * - M1, M2, M3
     - 1.27, 0.83, 0.65
     - V1 to V3
     - 17.2
   * - M4, M5
     - 0.49, 0.46
     - V4, V5
     - 11.8
   * - M6, M7
     - 0.38, 0.40
     - V6, V7
     - 8.2
   * - M8, M9
     - 0.40
     - V8
     - 6.3

A V6 array where an M7 strap crosses a branch pin has 4 x 7 cuts (0.29 ohm), and a V5 array over an SRAM only 1 x 2 (5.9 ohm).

Drop at the hot spots
^^^^^^^^^^^^^^^^^^^^^

signoff ir draws a macro's current at the middle of each of its supply pins. In top-route-3 the current of u_branch3 leaves every M6 pin at x = 230.15 um, the block's centre, and each SRAM's current leaves its M4 pins at x = 13.9 um. A branch is therefore a line load of 44.9 mA along its 89.1 um centre line (0.50 mA/um, 2.5 mA on each of its 18 VSS pins), and the SRAM column one of 0.20 mA/um. The drop at such a line has three parts.

- Sideways spreading. Only M8 and M6 run east to west, over a branch M6 being the branch's own pins. A line load of i per um, at distances d1 and d2 from the rail's two nearest bump columns, drops i x R x d1 x d2 / (d1 + d2), where R is M8 and M6 in parallel per rail: 3.3 ohm/sq with the old M8 and 1.14 ohm/sq with the new.
- Entry. The current of each pin runs along the pin from the nearest M7 strap of its rail (M5 strap for an SRAM) and through that crossing's vias.
- M9 and the landings, about 3 to 4 mV.

The branch centre line lay 16 um from the VSS column at x = 214.2 um and 34 um from the one at 264.2 um, and 9 um from the VDD column at 239.2 um. The SRAM column has its VDD column 25.3 um to the east and none to the west.

.. list-table::
   :header-rows: 1

   * - Part (mV)
     - Branch VSS, old grid
     - Branch VSS, new grid
     - SRAM VDD, old grid
     - SRAM VDD, new grid
   * - sideways
     - 0.50 x 3.3 x 10.9 = 18.3
     - 0.50 x 1.14 x 10.9 = 6.2
     - 0.20 x 3.3 x 25.3 = 17.2
     - 0.20 x 1.14 x 25.3 = 5.9
   * - entry
     - 3.6 mA over 0.8 um of pin and one V6 array, 4.8
     - 0.3 um of pin, under 1
     - M4 pin, V4, M5 and the two-cut V5 arrays, about 6
     - about 3, the M5 pair at the pins' middle
   * - M9 and landings
     - about 3
     - about 3
     - about 2
     - about 2
   * - sum
     - 26
     - 10
     - 25
     - 11
   * - estimate, top-ir-1
     - 26.2
     - 9.4
     - 24.8
     - 10.2

The sideways path over M8 was the largest part at both hot spots. In top-ir-1, making one layer ideal on the old grid gave the following worst drops (mV). An ideal M8 also shorts the sideways path across the die, so that run bounds the rest of the path.

.. list-table::
   :header-rows: 1

   * - Ideal in top-ir-1
     - SRAM VDD
     - Branch VSS
   * - none (equals signoff ir on top-route-3)
     - 24.8
     - 26.2
   * - M9
     - 22.0
     - 22.4
   * - M8
     - 8.0
     - 10.4
   * - V7 and V8
     - 23.9
     - 24.8
   * - M7
     - 18.8
     - 21.5
   * - V6 (the joins into the branches)
     - 24.7
     - 25.9
   * - M4, V4, M5 and V5 (the SRAM joins)
     - 17.1
     - 26.2

The grid therefore changes in three ways. M8 carries a strap of each rail every 5.4 um, since nothing else uses M8. The M7 pair is centred on the branch column so that a strap of each rail lies 0.3 um from every pin's middle. The M5 pair is centred on the SRAM column in the same way. The offsets follow the first det_branch and fakeram_256x64 instances, so the grid follows the floorplan. The M6 to M7 joins into the branches were not the problem, and the branch keeps its pins.

Note that the entry term depends on where the branch centre falls. With the new M8 but the branch centre line midway between two M7 straps of VSS (5.4 um each way), top-ir-1 read 16.4 mV at the branches, within 1.1 mV of the limit.

.. list-table::
   :header-rows: 1

   * - Grid in top-ir-1, on top-route-3's layout and power
     - VDD (mV)
     - VSS (mV)
   * - as built (M8 every 25 um)
     - 24.8 (3.55%)
     - 26.2 (3.74%)
   * - M8 every 5.4 um
     - 11.6
     - 11.4
   * - M8 every 5.4 um, M7 and M5 pairs centred (flow/det_top/grid.tcl)
     - 10.2 (1.46%)
     - 9.4 (1.34%)

The redesigned die keeps both columns, so the SRAM column keeps its distances to the bump columns. A branch centre line midway between two bump columns of its rail (12.5 um each way) gives 0.50 x 1.14 x 12.5 = 7.1 mV of sideways drop, against 6.2 mV above, which leaves the branches near 10 mV.

signoff ir on det_top uses the bump landings as its sources.

Crossings
~~~~~~~~~

A crossing is a signal whose driver and one of whose loads stand in different regions among the west region, the north band and the east strip. The regions are taken from the branch boxes. The west region lies west of the stack and below its top edge, the east strip lies east of it, and the north band takes every row above the stack over the whole width of the die, its two corners included. Between the west region and the east strip a signal passes the stack through one of the three 6 um channels or through the north band, because the top has only M7, north-south, over a branch. Global routing keeps M2 in the channels for the pin access of the repeaters there, so crossings run on M4 and M6.

By design every crossing is launched and captured by registers, with two exceptions. det_rst_n closes the port gates of prior_ready and llr_valid asynchronously, through buffers only, on a chain of BUFx16f repeaters every 80 um along the middle channel (channel 1-2). det_clk is the other.

The table is generated by scripts/checks/crossing_table.py from the placed database of top-place-14 (the 6 um channels, the region reset stages held at their regions' centres and the chains in gate order). It holds 51 rows over 350 nets, against 65 rows over 373 nets on top-place-9. This placement does not keep to the rule yet, because the regions are not fenced and several units lie across a boundary. From the table's rows:

- The prior converter still straddles the north band and the west region: its u_dim stages cross between them six times (e7_q, e8, ee8, q7, q8 and variance), and its variance sum crosses in both directions. u_prior_xfer's control register reaches u_prior_in in the north band and the east strip.
- u_run stands in the north band and sends the configuration to the west region and, through east_config_s1 and east_config_s2, to the east strip; the side information leaves u_side's first stage in the west region for its second in the east strip through channels 1-2 and 2-3 (33 nets, 5 repeaters, 423.1 ps).
- The region reset stages stand at their anchors, but the synchronizer u_det_reset was placed in the east strip, so its output reaches the west and north stages and branch_reset_s1 through channel 1-2 (5 repeaters, 459.2 ps). Each region's reset still reaches units that stand in another region: the east stage's output reaches loads in the west region and the north band through logic in u_llr and u_prior_in (743.2 ps), and the west stage's reaches u_run and u_side in the north band and the east strip (724.8 ps).

In all, 41 rows are not launched and captured by registers, as in top-place-9. det_rst_n takes channel 1-2 on 6 buffers and reaches llr_valid and prior_ready in 438.1 ps (514.3 ps in top-place-9). The element token (u_list/bus_first) takes channel 0-1 on 7 repeaters (515.5 ps). Every timed row stays under the 943 ps period; the longest are logic in u_prior_in between the north band and the east strip (891.6 ps) and u_prior_xfer's control register into u_prior_in (854.9 ps).

The columns are read as follows:

- Regions gives the region of the driver and those of its crossing loads. A scan chain takes one row for all its hops between regions.
- Nets counts the crossing nets, each at its first driver that is not a buffer or an inverter, so a bus counts once per bit.
- Capture names the registers, clock gate enables, branch pins or ports at the crossing loads. "through logic in" names the units whose logic stands between the crossing and a register, and the registers at which its timed paths end.
- Route names the channels, the north band and the branches in which the wires run for more than 1 um. In a placed run it follows the straight line from each driver to each load, so "over u_branch0" marks a line that routing must take round the branch, and "region edge" a hop that reaches less than 1 um past a boundary. In a routed run each area is followed by the layers of the wires in it.
- Stages counts the registers of the plain register run that carries the crossing, both ends included, where each register takes the previous one's output through buffers and inverters only.
- Repeaters is the largest number of buffers and inverters between the driver and a crossing load.
- Delay is the worst arrival at a capturing register or port less the launch clock arrival, at SS with the func constraints and their derates. top-place-14 is timed with placement parasitics and an ideal clock. "constant" marks a net that mission mode holds by case analysis, "false path" one that the constraints exclude, and "no setup check" the branch scan inputs, whose timing view has hold checks only. Scan hops are timed with scan_en and test_mode left free.

scripts/checks/crossing_table_bad.sh shows the generator refusing a det_branch database, a truncated database and a database with a logic cell moved into a channel, each with a message that names the cause. top-place-14 has no wires, so the layers of the crossings and the absence of M2 in the channels are not checked here.

.. list-table:: Crossings in top-place-14 (placed)
   :header-rows: 1

   * - Signal (launch)
     - Regions
     - Nets
     - Capture
     - Route (layers when routed)
     - Stages
     - Repeaters
     - Delay at SS (ps)
   * - port det_clk (clock)
     - west to north, east
     - 1
     - 6912 west, 687 north, 4971 east clock pins
     - no tree
     - -
     - 0
     - ideal
   * - port det_rst_n
     - west to east
     - 1
     - u_det_reset/stage1_n/RESETN, u_det_reset/stage2_n/RESETN, through logic in det_top, u_det_reset to port llr_valid, port prior_ready and 3 more
     - channel 1-2
     - -
     - 6
     - 438.1
   * - port scan_en
     - north to west, east
     - 1
     - branch_reset_s1/SE, branch_reset_s2/SE, east_config_s1/SE and 403 more, through logic in det_top
     - north band, channel 0-1, channel 1-2, channel 2-3, over u_branch0, over u_branch1, over u_branch2, over u_branch3
     - -
     - 1
     - constant
   * - port scan_in
     - north to west
     - 16
     - u_branch0/scan_in, u_branch1/scan_in, u_branch2/scan_in and 1 more
     - north band, channel 0-1, channel 1-2, channel 2-3, over u_branch0, over u_branch1, over u_branch2, over u_branch3
     - -
     - 2
     - no setup check
   * - port smp_valid
     - west to north
     - 1
     - through logic in u_smp to u_smp/valid_q
     - north band, over u_branch0
     - -
     - 3
     - 284.0
   * - port test_mode
     - north to west, east
     - 1
     - u_branch0/test_mode, u_branch1/test_mode, u_branch2/test_mode and 1 more, through logic in u_det_reset, u_east_reset and 1 more
     - north band, channel 0-1, channel 1-2, channel 2-3, over u_branch0, over u_branch1, over u_branch2, over u_branch3
     - -
     - 1
     - constant
   * - east_config_s1
     - north to east
     - 2
     - east_config_s2
     - north band, over u_branch0
     - 3
     - 1
     - 140.7
   * - east_config_s2
     - north to east
     - 2
     - through logic in u_merge to u_llr/g_entry[0].g_field[0].field, u_llr/g_entry[0].g_field[1].field and 34 more
     - north band, over u_branch0
     - -
     - 4
     - 819.6
   * - u_branch0/scan_out
     - east to north
     - 4
     - through logic in det_top
     - north band, over u_branch0
     - -
     - 1
     - false path
   * - u_branch1/scan_out
     - east to north
     - 4
     - through logic in det_top
     - north band, over u_branch0, over u_branch1
     - -
     - 2
     - false path
   * - u_branch2/scan_out
     - east to west, north
     - 4
     - through logic in det_top
     - north band, channel 0-1, channel 1-2, over u_branch0, over u_branch1, over u_branch2
     - -
     - 5
     - false path
   * - u_branch3/scan_out
     - east to west
     - 4
     - through logic in det_top
     - channel 2-3, over u_branch2, over u_branch3
     - -
     - 3
     - false path
   * - u_list/bus_first
     - west to east
     - 1
     - through logic in u_merge, u_side to u_merge/token, u_side/g_stage[0].valid_q
     - channel 0-1, over u_branch1
     - -
     - 7
     - 515.5
   * - u_prior_in/u_conv/u_dim/e7_q
     - north to west
     - 6
     - u_prior_in/u_conv/u_dim/e8
     - north band, over u_branch0
     - 2
     - 1
     - 124.6
   * - u_prior_in/u_conv/u_dim/e8
     - north to west
     - 7
     - through logic in u_prior_in/u_conv/u_dim to u_prior_in/u_conv/u_dim/mean_scaled
     - north band, over u_branch0
     - -
     - 2
     - 712.8
   * - u_prior_in/u_conv/u_dim/ee8
     - north to west
     - 6
     - through logic in u_prior_in/u_conv/u_dim to u_prior_in/u_conv/u_dim/variance
     - north band
     - -
     - 1
     - 462.4
   * - u_prior_in/u_conv/u_dim/q7
     - north to west
     - 2
     - u_prior_in/u_conv/u_dim/q8
     - north band
     - 4
     - 1
     - 137.9
   * - u_prior_in/u_conv/u_dim/q8
     - north to west
     - 8
     - through logic in u_prior_in/u_conv/u_dim to u_prior_in/u_conv/u_dim/variance
     - north band
     - -
     - 1
     - 434.0
   * - u_prior_in/u_conv/u_dim/variance
     - west to north
     - 1
     - through logic in u_prior_in/u_conv to u_prior_in/u_conv/variance_sum_s11
     - region edge
     - -
     - 1
     - 293.3
   * - u_prior_in/u_conv/variance_i
     - west to north
     - 1
     - through logic in u_prior_in/u_conv to u_prior_in/u_conv/variance_sum_s11
     - region edge
     - -
     - 1
     - 292.2
   * - u_prior_in/u_conv/variance_sum_s11
     - north to west
     - 2
     - through logic in u_prior_in/u_conv to u_prior_in/u_conv/variance_scaled_s12
     - north band
     - -
     - 1
     - 641.2
   * - u_prior_in/u_conv/variance_sum_s11
     - west to north
     - 2
     - through logic in u_prior_in/u_conv to u_prior_in/u_conv/variance_scaled_s12
     - north band
     - -
     - 1
     - 648.3
   * - u_prior_xfer/control_q
     - north to east
     - 2
     - through logic in u_prior_in to u_prior_in/open_q, u_prior_in/ready_q
     - north band, over u_branch0
     - -
     - 2
     - 327.6
   * - u_prior_xfer/control_q
     - west to north, east
     - 3
     - through logic in u_prior_in, u_prior_in/u_conv and 1 more to u_prior_in/credits, u_prior_in/epoch_seen and 20 more
     - north band, over u_branch0
     - -
     - 5
     - 854.9
   * - u_run/cfg_clip
     - north to east
     - 1
     - east_config_s1
     - north band, over u_branch0
     - 3
     - 2
     - 213.7
   * - u_run/cfg_layers
     - north to west, east
     - 2
     - east_config_s1, u_list/layer_present, through logic in u_bus_north, u_bus_south and 1 more to u_bus_north/branch_layers, u_bus_south/branch_layers
     - north band, over u_branch0
     - 2 to 3
     - 5
     - 467.0
   * - u_run/cfg_mod
     - north to west, east
     - 2
     - east_config_s1, u_list/modulation, through logic in u_bus_north, u_bus_south and 1 more to u_bus_north/branch_mod, u_bus_south/branch_mod and 1 more
     - north band, over u_branch0
     - 2 to 3
     - 5
     - 456.3
   * - u_run/cfg_prior_enable
     - north to west
     - 1
     - u_list/prior_on, through logic in det_top to u_prior_buf/address_q, u_prior_buf/ce_q and 10 more
     - north band, over u_branch0
     - 2
     - 4
     - 704.5
   * - u_side/g_stage[0].data_q
     - west to east
     - 33
     - u_side/g_stage[1].data_q
     - channel 1-2, channel 2-3, over u_branch1, over u_branch2
     - 5 to 8
     - 5
     - 423.1
   * - u_smp/issue_open
     - north to west
     - 1
     - through logic in u_bw to u_bw/ready_q
     - north band, over u_branch0
     - -
     - 3
     - 328.7
   * - u_smp/ready_q
     - north to west
     - 1
     - u_smp/u_port_gate enable, through logic in u_smp to port smp_ready, u_smp/u_port_gate/u_icg
     - north band, over u_branch0
     - -
     - 3
     - 408.4
   * - logic in det_top
     - west to north
     - 11
     - port scan_out
     - north band, channel 0-1, channel 1-2, channel 2-3, over u_branch0, over u_branch1, over u_branch2, over u_branch3
     - -
     - 0
     - constant
   * - logic in u_det_reset (from u_det_reset/stage2_n)
     - east to west, north
     - 1
     - branch_reset_s1, u_north_reset/delay_q, u_west_reset/delay_q, through logic in u_north_reset, u_west_reset
     - north band, channel 1-2, over u_branch0, over u_branch1
     - -
     - 5
     - 459.2
   * - logic in u_east_reset (from u_east_reset/delay_q)
     - east to west, north
     - 1
     - through logic in u_llr, u_prior_in and 1 more to u_llr/llr_element_count, u_prior_in/epoch_seen and 3 more
     - north band, over u_branch0
     - -
     - 5
     - 743.2
   * - logic in u_llr (from port llr_ready)
     - east to north
     - 1
     - u_llr/element_taken
     - north band, over u_branch0
     - -
     - 3
     - 359.0
   * - logic in u_north_reset (from u_north_reset/delay_q)
     - north to west
     - 1
     - through logic in u_prior_xfer, u_prior_xfer/u_records to u_prior_xfer/control_q, u_prior_xfer/pop_q and 8 more
     - north band, over u_branch0
     - -
     - 2
     - 419.6
   * - logic in u_prior_buf (from u_prior_buf/count)
     - west to north
     - 1
     - through logic in u_smp to u_smp/issue_open, u_smp/ready_q
     - north band, over u_branch0
     - -
     - 1
     - 399.5
   * - logic in u_prior_in (from u_prior_in/pass, u_prior_xfer/control_q)
     - east to west, north
     - 6
     - u_prior_in/u_conv/u_soft_gate enable, through logic in u_prior_in, u_prior_in/u_conv to u_prior_in/record_valid, u_prior_in/u_conv/second_q and 3 more
     - north band, over u_branch0
     - -
     - 5
     - 891.6
   * - logic in u_prior_in (from u_prior_xfer/control_q)
     - west to east
     - 2
     - through logic in u_prior_in to u_prior_in/credits, u_prior_in/open_q and 9 more
     - north band, over u_branch0
     - -
     - 4
     - 891.6
   * - logic in u_prior_in/u_conv (from u_prior_in/pass)
     - east to north
     - 33
     - u_prior_in/u_conv/soft_q, through logic in u_prior_in/u_conv
     - north band, over u_branch0
     - -
     - 3
     - 804.0
   * - logic in u_prior_in/u_conv (from u_prior_in/pass, u_prior_in/u_conv/second_q and 2 more)
     - north to west, east
     - 43
     - u_prior_in/u_conv/tag_q, u_prior_in/u_conv/u_gate_s13 enable, through logic in u_prior_in, u_prior_in/u_conv to u_prior_in/record_valid, u_prior_in/u_conv/soft_q and 6 more
     - north band
     - -
     - 1
     - 844.9
   * - logic in u_prior_in/u_conv (from u_prior_xfer/control_q)
     - west to north
     - 15
     - through logic in u_prior_in/u_conv to u_prior_in/u_conv/variance_scaled_s12
     - north band
     - -
     - 1
     - 717.4
   * - logic in u_prior_in/u_conv/u_dim (from u_prior_in/u_conv/u_dim/ee8, u_prior_xfer/control_q)
     - north to west
     - 21
     - through logic in u_prior_in/u_conv/u_dim to u_prior_in/u_conv/u_dim/mean_scaled, u_prior_in/u_conv/u_dim/variance
     - north band, over u_branch0
     - -
     - 1
     - 777.7
   * - logic in u_prior_in/u_conv/u_dim (from u_prior_in/u_conv/u_dim/ee8, u_prior_xfer/control_q)
     - west to north
     - 5
     - through logic in u_prior_in/u_conv/u_dim to u_prior_in/u_conv/u_dim/m1, u_prior_in/u_conv/u_dim/q1 and 2 more
     - north band, over u_branch0
     - -
     - 3
     - 805.3
   * - logic in u_run (from u_run/running)
     - north to west
     - 1
     - through logic in u_prior_buf to u_prior_buf/count, u_prior_buf/epoch and 6 more
     - north band, over u_branch0
     - -
     - 2
     - 449.8
   * - logic in u_smp (from u_smp/valid_q)
     - north to west
     - 1
     - u_list/u_entry_gate enable, through logic in det_top, u_bundle and 2 more to u_bundle/g_pair[0].address_q, u_bundle/g_pair[0].ce_q and 31 more
     - north band, over u_branch0
     - -
     - 4
     - 680.7
   * - logic in u_west_reset (from u_west_reset/delay_q)
     - west to north, east
     - 1
     - through logic in u_run, u_side and 1 more to u_run/cfg_clip, u_run/cfg_layers and 18 more
     - north band, channel 1-2, over u_branch0, over u_branch1
     - -
     - 6
     - 724.8
   * - scan chain 16 (13 hops)
     - between west, north, east
     - 13
     - -
     - north band, channel 0-1, channel 1-2, channel 2-3, over u_branch0, over u_branch1, over u_branch2, over u_branch3
     - -
     - 4
     - 380.2
   * - scan chain 17 (19 hops)
     - between west, north, east
     - 19
     - -
     - north band, channel 0-1, channel 1-2, over u_branch0, over u_branch1, over u_branch2
     - -
     - 4
     - 436.0
   * - scan chain 18 (18 hops)
     - between west, north, east
     - 18
     - -
     - north band, channel 0-1, over u_branch0, over u_branch1
     - -
     - 3
     - 340.0
   * - scan chain 19 (33 hops)
     - between west, north, east
     - 33
     - -
     - north band, channel 0-1, over u_branch0
     - -
     - 3
     - 363.3

Constraints
-----------

Each level has one SDC for each mode under constraints/det_top and constraints/det_branch, in ps and fF. The three files of a level share common.tcl for the boundary, the derates and the port budgets, and func and capture at det_top share crossings.tcl. The flow reads the same files before the clock tree and again after it, with ::clock_tree_built set, when the clocks become propagated.

.. list-table::
   :header-rows: 1

   * - Mode
     - det_clk (ps)
     - apb_clk (ps)
     - test_mode
     - scan_en
   * - func
     - 943
     - 10,000
     - 0
     - 0
   * - shift
     - 10,000
     - 10,000
     - 1
     - 1
   * - capture
     - 10,000
     - 10,000
     - 1
     - 0

det_branch has det_clk only. In every mode:

- Every clock has 28 ps of setup and 8 ps of hold uncertainty.
- Cells and nets are derated by 5% early and late. The cell delays of fakeram_256x64 are derated by 10%, because its Liberty is a typical view only.
- Every input, the clocks included, is driven by BUFx4_ASAP7_75t_L. Every output carries 5 fF at det_top and 15 fF at det_branch.
- There is no multicycle path, and no false path between registers of one clock.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers. Before the clock tree a delay refers to the bare clock, and after it to the register whose arrival is nearest the mean. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - det_top ports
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
   * - det_rst_n, apb_rst_n
     - own domain
     - asynchronous
     - 4,000
   * - scan_in, scan_out 0 to 19
     - det_clk
     - cut
     - 4,000
   * - scan_in, scan_out 20
     - apb_clk
     - cut
     - 4,000

test_mode and scan_en are held by case analysis in every mode, so their delays bind nothing. Note that the change of scan_en between shift and capture is therefore not timed, and the test program must hold scan_en steady for a full 10 ns cycle on either side of it.

In func the scan ports keep the test budget and are cut by false paths, because scan_en holds every flop on its functional input. A netlist from before the scan stitch has nothing on these ports, so the cut is applied only to scan ports that reach a register.

Branch budgets
~~~~~~~~~~~~~~

Every branch input is launched by a det_top register and captured by the branch's pin register, and every result leaves a branch flop for the merge registers in the east strip. Each of these transfers takes one det_clk period, 915 ps after the setup uncertainty, and we split it between the levels. The shares are SS estimates from the kit's Liberty, with M7 at 0.147 fF/um.

- Inputs (elem_*, cand_*, cfg_*, store_*, rst_n). det_top needs 103 ps of clock-to-Q (DFFHQNx2 into 15 fF), 124 ps for two 100 um M7 segments with BUFx4 repeaters from the list stage at mid-height to the farthest branch pin, about 190 um away, 30 ps for the fan-out to four branches and 13 ps of derate. The branch needs 40 ps for its input buffer, 5 ps of wire and 25 ps of setup.
- Results (res_*). The branch needs 90 ps of clock-to-Q, 55 ps for its output buffer into 15 fF and 5 ps of derate. det_top needs 124 ps for two repeater segments to the merge, 25 ps of setup and 6 ps of derate.

.. list-table::
   :header-rows: 1

   * - Share (ps)
     - Inputs
     - Results
   * - det_top (est.)
     - 270
     - 155
   * - det_branch (est.)
     - 70
     - 150
   * - margin, split evenly
     - 575
     - 610
   * - det_branch budget
     - input delay 560
     - output delay 460

rst_n is synchronous and takes the input budget. The 15 fF load on branch outputs is one 100 um M7 segment ahead of det_top's first repeater. In shift and capture every branch port has 4,000 ps, as at det_top.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

- In func det_rst_n and apb_rst_n have no input delay. Each is bounded from its port by set_max_delay -ignore_clock_latency to one period of its own clock, 943 ps and 10,000 ps, and its hold is not checked. The bound covers the synchronizer clear and the path on to the gated ready and valid outputs, whose own output budget comes off it. The assertion therefore reaches smp_ready within 518 ps and apb_pready within 6,000 ps.
- In shift and capture test_mode bypasses the synchronizers, and both resets are timed like every other input.
- Every path between apb_clk and det_clk is bounded to 943 ps in both directions by set_max_delay -ignore_clock_latency, and its hold is not checked. This holds in func and capture. In capture the test program never pulses det_clk and apb_clk in the same capture cycle, because hold between them is not timed. In shift no path crosses, because every scan flop takes its scan input and each chain stays in one domain.

Floorplan and scan check
~~~~~~~~~~~~~~~~~~~~~~~~

A short check holds a placed database and the level's flow settings to the plan. It prints each item with its figure and exits non-zero on any miss, and also when the database, the settings or an item cannot be read:

.. code-block:: sh

   openroad -python -exit -no_splash -threads 1 scripts/checks/floorplan_targets.py det_branch DATABASE

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - settings
     - utilization 0.54, max_layer M6 (det_branch) or M7 (det_top), min_layer M1 or M2 (M1 holds the cell pins)
   * - utilization (det_branch)
     - cells, taps and macros over the core, fill and decap left out, 52% to 56%
   * - macros
     - 4 or 8 fakeram_256x64, 0 or 4 det_branch, each in R0, MX, MY or R180 and FIRM or LOCKED
   * - branch macro row
     - top edges within 0.3 um of the north core edge, each pair's pins facing across 12 +/- 0.5 um, pairs back to back within 0.3 um
   * - top macro column
     - left edges within 0.3 um of each other, pins facing east
   * - core edges
     - a macro's west and east gaps to the core edge at most 0.3 um, at least 14 um, or blocked
   * - keep-outs
     - no open row and no cell within design(macro_halo) of any macro
   * - channels
     - the branches in one column, at most 12 um apart, with no open row and no cell between them
   * - pin sides
     - det_top as in its port table; det_branch west elem_*, cand_*, cfg_*, store_*, rst_n and east res_*; every other pin placed
   * - scan chains
     - det_branch chains 0 to 3 on det_clk; det_top chains 0 to 15 through u_branch k/4 at scan_in[k mod 4] with no det_top flops, 16 to 19 on det_clk and 20 on apb_clk; every scan flop on a chain; 0 or 4 non-scan sequential cells
   * - routing
     - no pin above the top layer, and the database's stored top routing layer, where set, equal to it

The utilization tolerance of 2 points covers the taps and the snapping of the outline to the site and row grid. The 0.3 um tolerance is about one row. The check counts a chain's clock through buffers, inverters and clock gates back to a port.

scripts/checks/bad_input.sh turns one macro of a database to R90 in a copy under build/constraints/bad and passes only if the check then fails on that macro's orientation.

Branch schedule
---------------

The branch runs the arithmetic of Branch (det_layer_chain) on a modulo schedule with an initiation interval of 10 cycles. Offsets count from cycle 0, the cycle in which the first beat of an element is on the branch pins. An operation at offset t runs its logic in cycle t and loads its register at the end of that cycle, so the result can be used from t + 1. Because elements enter only on the 10-cycle grid, every element in flight is at the same offset modulo 10 (the phase), and each unit that serves several layers selects its operands by phase alone. A one-hot phase register rotates every cycle and is realigned by each first beat. Every operand select is decoded a cycle ahead from the next phase into a register of its own, and each MAC lane has its own copy, so every select comes straight from a flop. The select registers are not reset, because they differ from the phase only in the first cycle after reset, when no element is in flight.

The schedule is written for LANES = 4, one complex MAC lane per antenna, and that is the only value the RTL accepts. Any other value stops elaboration. Three lanes would need 14 cycles per element and five would leave the 10-cycle grid underused, and either would need a different table.

Layer loop
~~~~~~~~~~

The spacing of the layers is set by the chain from one layer's posterior variance to the next layer's. It takes 12 cycles:

- gain 1 (coupling cu and cq, and v (gI^2 + gQ^2)), gain 2 (mu) and gain 3 (den1, den2), one cycle each,
- the seven reciprocal stages,
- the posterior products and the posterior, one cycle each.

Layer 2 starts with v = 0, so its gain steps need only gamma_2 from the store and pv_2 from beat 1, and its reciprocals can start at offset 6. Layers 3 and 4 follow 12 and 24 cycles later. The cancellation path (posterior mean, cancel, filter of the next layer) fits inside the same 12 cycles.

MAC lanes
~~~~~~~~~

Each lane loads its operands at the slot offset s, forms the four real products at s + 1 and at s + 2 adds them and rounds, then subtracts the result from c and saturates (a filter only rounds). The result registers can be used from s + 3. A filter also sums the four lanes at s + 3, so z can be used from s + 4. The ten slots fall on ten different phases.

.. list-table::
   :header-rows: 1

   * - Slot
     - Offset
     - Phase
     - a
     - b
     - c
     - Result
   * - candidate cancel
     - 3
     - 3
     - H[a][1]
     - candidate c
     - y[a]
     - r after layer 1
   * - layer 2 update
     - 4
     - 4
     - 0
     - 0
     - w0_2[a]
     - w (equal to w0_2)
   * - layer 2 filter
     - 8
     - 8
     - w[a]
     - r after layer 1
     -
     - z of layer 2
   * - layer 2 cancel
     - 15
     - 5
     - H[a][2]
     - pm' of layer 2
     - r after layer 1
     - r after layer 2
   * - layer 3 update
     - 16
     - 6
     - cu + j cq
     - w0_2[a]
     - w0_3[a]
     - w
   * - layer 3 filter
     - 20
     - 0
     - w[a]
     - r after layer 2
     -
     - z of layer 3
   * - layer 3 cancel
     - 27
     - 7
     - H[a][3]
     - pm' of layer 3
     - r after layer 2
     - r after layer 3
   * - layer 4 update
     - 29
     - 9
     - cu + j cq
     - w0_3[a]
     - w0_4[a]
     - w
   * - layer 4 filter
     - 32
     - 2
     - w[a]
     - r after layer 3
     -
     - z of layer 4
   * - layer 4 cancel
     - 41
     - 1
     - not issued
     -
     -
     -

The layer 2 update keeps its slot with a = b = 0, so it returns w0_2 exactly, and every filter takes its taps from the same lane register. Gain 1 is not masked in the layer 2 phase, and nothing reads its result there. The layer 4 cancel slot is reserved but not issued, because the residual after layer 4 is never read. This also saves carrying H[a][4].

The slot offsets were chosen among the few assignments that keep the 12-cycle layer spacing, give ten different phases and hold each residual for at most 10 cycles, so that each needs only one register per lane.

Layer steps
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Layer 2
     - Layer 3
     - Layer 4
     - Reads
     - Writes
   * - gain operands
     -
     - 14
     - 26
     - g_k, gamma_k, Gram squares (layer 3) or copy 24 (layer 4)
     - gain operand register (g_k, gamma_k, gI^2 + gQ^2)
   * - gain 1
     - 3
     - 15
     - 27
     - v, gain operand register
     - cu, cq, v (gI^2 + gQ^2)
   * - gain 2
     - 4
     - 16
     - 28
     - gamma_k and v (gI^2 + gQ^2), or gamma_2 from the store word alone for layer 2
     - mu, 256 - mu
   * - prior operands
     - 4
     - 16
     - 28
     - pm_k, pv_k from beat 1, copy 12 or copy 22
     - prior operand register
   * - gain 3
     - 5
     - 17
     - 29
     - mu, 256 - mu, prior operand register
     - den1, den2, layer register (256 - mu, pv_k, pm_k (256 - mu))
   * - reciprocals
     - 6 to 12
     - 18 to 24
     - 30 to 36
     - den1, den2
     - q1, q2
   * - scaling operands
     - 11
     - 23
     - 35
     - layer register of the layer
     - scaling operand register
   * - filter scaling
     - 12
     - 24
     - 36
     - z, scaling operand register
     - z (256 - mu), z pv + pm (256 - mu), mu^2, pv (256 - mu)
   * - normalization and posterior products
     - 13
     - 25
     - 37
     - q1, q2
     - products for x, s, pm' and pv'
   * - normalization and posterior
     - 14
     - 26
     - 38
     - products
     - x, s, pm', pv'
   * - demapping
     - 15 to 17
     - 27 to 29
     - 39 to 41
     - x, s
     - e1 - e0 of each bit, emin_I, emin_Q
   * - metric scaling
     - 18
     - 30
     - 42
     - s
     - rsh(s (e1 - e0), 17), s emin_I + 2^16, s emin_Q
   * - result operands
     - 18
     - 30
     - 42
     - path metric before the layer, cfg_layers
     - result operand register
   * - result
     - 19
     - 31
     - 43
     - result operand register, metric scaling
     - res_data register
   * - res_valid on the pin
     - 20
     - 32
     - 44
     -
     -

The two det_recip instances run in step, one for q1 and one for q2. Their inputs are loaded at offsets 5, 17 and 29 (phases 5, 7 and 9), and q1 and q2 are read at 13, 25 and 37 (phases 3, 5 and 7). Each of the 14 quotient bits takes one 14-bit add or subtract, two per stage.

The demapper slices x on the 256QAM grid of thresholds 20t - 160 (the other grids are subsets of it) and, for each bit, finds the nearest level and the nearest level with that bit flipped. Their distance difference is formed as G (p - pf) (2x - G (p + pf)), which equals e1 - e0 up to its sign. This gives the same lambdas as a search over all levels. The slice stage also shifts the grid index down to the nearest level of the modulation. G p and the alpha and sigma terms of each bit depend only on that level and the modulation, so the distance stage looks them up in a table of the 64 codes {mod, nearest}, built at elaboration from the same formulas.

An absent layer still gives its beat, with every lambda 0 and the path metric unchanged. Bits beyond 2m give lambda 0. cfg_layers and cfg_mod are used straight from their pin registers, and the demapper keeps a registered copy of cfg_mod. This is safe because the snapshot only loads while the block is idle.

Store
~~~~~

elem_addr is in the pin register at offset 1 and is registered beside each rebank pair, so the macros read at offset 2. The wrapper registers the word at the end of offset 3, and it is used at offset 4 only, straight from that register: w0_2 by the layer 2 update slot, gamma_2 by gain 2, and the rest by the store capture register. Store writes pass through the same two registers, so a write on the pins at offset t writes the macro at t + 2, and a write kept out of first-beat cycles never meets a read. A read has priority at the macro registers in any case. g_2 (unused because v = 0) and bit 63 of lane 9 are not kept.

Element registers
~~~~~~~~~~~~~~~~~

A register loaded at offset t holds the element's value for offsets t + 1 to t + 10, until the next element loads it. Values needed longer are copied. Each group has its own clock gate, enabled by the element's valid bit at that offset.

.. list-table::
   :header-rows: 1

   * - Register
     - Loaded at
     - Holds
   * - beat 0
     - 1
     - y, H[a][1], H[a][2], candidate, layer-1 metric
   * - beat 1
     - 2
     - H[a][3], prior records of layers 2 to 4
   * - store
     - 4
     - w0_2, w0_3, w0_4, g_3, g_4, gamma_3, gamma_4
   * - Gram squares
     - 5
     - gI^2 and gQ^2 of layers 3 and 4
   * - copy 11
     - 11
     - H[a][2], layer-1 metric
   * - copy 12
     - 12
     - H[a][3], prior records of layers 3 and 4
   * - copy 14
     - 14
     - w0_2, w0_3, w0_4, g_4, gI^2 + gQ^2 of layer 4, gamma_4
   * - copy 22
     - 22
     - H[a][3], prior record of layer 4
   * - copy 24
     - 24
     - w0_3, w0_4, g_4, gI^2 + gQ^2 of layer 4, gamma_4
   * - residual 1, 2, 3 (each lane)
     - 5, 17, 29
     - r after layers 1, 2 and 3
   * - layer registers 2, 3, 4
     - 5, 17, 29
     - 256 - mu, pv_k, pm_k (256 - mu)
   * - path metric 2, 3
     - 21, 33
     - path metric after layers 2 and 3, read back from the result register

Every other register belongs to a unit that serves all three layers. It is read at most two cycles after it is loaded, before another layer's phase loads it again. Only valid bits, the phase register, the macro enables, the configuration pin registers and the demapper's copy of cfg_mod are reset.

Latency
~~~~~~~

The branch gives its result beats 20, 32 and 44 cycles after the first beat is on its pins. The branch part of the latency L in LLR buffer depth is therefore 44 cycles. Stages are cut for about 690 ps of logic at SS. The 943 ps period loses 28 ps to uncertainty, about 20 ps to setup and 55 ps from clock to output, and of the remaining 840 ps we keep 150 ps for wires and placement. A synthesized branch (Booth multipliers, no placement) must therefore show at least 150 ps of slack on every path. A stage holds at most one product with a multiplier of up to 14 bits, or the sum, rounding and saturation of a complex product, or two 14-bit reciprocal steps. No operand select sits in front of a product, because the operands of a shared unit are selected into their own register a cycle ahead.

The products of the gain, scaling, posterior and metric steps are written as sums of shifted partial products. Their rounding constant or added term is then one more row of the same carry-save tree, and each stage ends in a single carry-propagate adder. Products with q1 and q2 take one 7-bit half of q each, and the halves are added and rounded once in the next stage. s multiplies ten products in metric scaling, so the demapper holds its last register of s in five copies.

Top schedule and resets
-----------------------

det_top runs a fixed pipeline from the sample pins to the branch pins and from the branch results to the LLR pins. Cycle n below counts from cycle 0, the cycle in which smp_valid and smp_ready are both high. An operation listed at cycle n runs its logic in that cycle and loads its register at the end of it.

Element pipeline
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 0
     - det_smp_in
     - sample beat on the pins in an issue slot, port registers
   * - 1
     - det_smp_in, det_bundle_store, det_prior_buf
     - accept, element counter, LLR credit and prior pop. The bundle address and the prior read pointer are loaded into the input registers beside each rebank pair
   * - 2
     - macros
     - bundle word and prior record read
   * - 3
     - macros
     - read data registers in the wrappers
   * - 4
     - det_list
     - prior records for absent layers and disabled priors substituted, read data parked, layer 2 cancellation operands
   * - 5
     - det_list
     - layer 2 cancellation products, layer 3 operands
   * - 6
     - det_list
     - layer 3 products, layer 4 operands, layer 2 products rounded
   * - 7
     - det_list
     - layer 4 products, layer 3 products rounded, y - P2
   * - 8
     - det_list
     - layer 4 products rounded, y - P2 - P3
   * - 9
     - det_list
     - cancelled sample y1, saturated into the filter operands
   * - 10
     - det_list
     - layer-1 filter products
   * - 11
     - det_list
     - filter products rounded for each antenna
   * - 12
     - det_list
     - layer-1 estimate x1
   * - 13
     - det_list
     - nearest level in each dimension, its neighbours and the offsets d to them, loaded as distance operands
   * - 14
     - det_list
     - half products of the squared offsets. The parked element is copied for the bus
   * - 15
     - det_list
     - the nine candidate distances
   * - 16
     - det_list
     - their pairwise order
   * - 17
     - det_list
     - ranks and the list of four with symbols and bits. The listed distances are loaded as scale operands
   * - 18
     - det_list
     - half products of a1 times the listed distances
   * - 19
     - det_list
     - layer-1 metrics. Bus stage 1 loads beat 0 with the candidates
   * - 20
     - det_list
     - bus stage 1 holds beat 0 and loads beat 1
   * - 21, 22
     - det_bus_stage
     - beats 0 and 1 on the branch pins (branch offset 0 and 1)
   * - 41, 53, 65
     - det_branch
     - res_valid for layers 2, 3 and 4 (offsets 20, 32 and 44 of Branch schedule)
   * - 42, 54
     - det_merge
     - layer 2 and layer 3 results in the capture register and stored by element
   * - 66
     - det_merge
     - layer 4 result captured, path metrics taken relative to the least one, engine inputs loaded
   * - 67 to 71
     - det_merge, det_llr_out
     - layers 4, 1, 2 and 3 merged one a cycle, each written to the LLR buffer a cycle later. Beat 0 is complete at the end of 70 and beat 1 at the end of 71
   * - 72, 73
     - det_llr_out
     - LLR beats 0 and 1 with llr_ready high

The latency is therefore L = 21 + 44 + 8 = 73 cycles, 47 below the specification's 120. The top contributes 4 cycles of input and SRAM read, 16 of list stage, 1 of bus stage before the branch pins and 8 from res_valid of layer 4 to the second LLR beat.

The top's stages are cut as in Latency of Branch schedule, so the synthesized top without placement must also show at least 150 ps of slack on every path. A multiply takes its operands from registers only, so every use of the multipliers has an operand cycle ahead of its product cycle. A complex product is rounded in the cycle after its multiply, and a sum of four terms with its saturation takes a cycle of its own. The selects that depend on the snapshot (layer count, prior enable and modulation) come from decoded copies in det_list, loaded every cycle. They are current because the snapshot loads only while the block is idle.

Sixteen 10 x 13 multipliers in det_list serve an element. Their operand registers load in cycles 4, 5, 6, 9, 13 and 17, and the products follow a cycle later. These offsets are distinct modulo 10, so elements on the issue grid never need the bank in the same cycle. The read data of an element is parked in cycle 4 and is overwritten by the next element in its cycle 4, which is no earlier than this element's cycle 14. The sample, the channel, the prior records, a1, the address and the sos flag are therefore copied in cycle 14 for the scale operands and the element bus.

Each square comes from two bank slots as 64 (d >> 6) d + (d mod 64) d, and the two squares of a candidate are added in one four-term sum. The metric of each listed candidate is a1 D from the two 12-bit halves of D.

The merge keys on res_valid of u_branch0 and tells the layer of a result beat by its arrival cycle. A token follows each first beat from bus stage 1 through a shift register, and det_top sets the three result offsets of Branch schedule as parameters. Every result beat is used in the cycle in which it is captured. The lambdas of layers 2 and 3 are stored by element. The layer 4 beat loads its own lambdas as sign and magnitude, the relative path metrics and the element's side entry into the engine input registers, and the stored lambdas of layers 2 and 3 are loaded the same way a cycle ahead of their pass. The side entry holds the bits of the four listed candidates, which det_list takes from constant tables with the levels.

Every merge minimum lies within 128 of the least final path metric, so the merge works on each branch's path metric above the least one, saturated at 255, and on 8-bit terms. A layer-1 bit with no candidate of one value gets a term of 255, which clips to the full CLIP like any larger difference.

Element bus and branch stores
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bus stage 1 sits with the list stage. Two stage 2 copies (det_bus_stage) sit between the west edges of u_branch0 and u_branch1 and of u_branch2 and u_branch3, each with the candidate registers of its two branches. cand_sym, cand_metric and elem_addr change only with a first beat. cfg_layers and cfg_mod reach the branch pins from the snapshot through the same stage.

A branch store write leaves the bundle write port through a dispatch register, five delay stages (u_forward) and the stage 2 copies. The delay keeps each write as far from the branch store reads of the elements as the rules in Bundle writes need. A write is dispatched only when the first-beat flop of stage 2 will be low in the cycle its store_we reaches that stage, so a write never reaches the branch pins with a first beat. A write that would meet one waits a cycle in the holding register of det_bw_in.

Issue and LLR buffer
~~~~~~~~~~~~~~~~~~~~

The slot counter leaves reset at 0, so the first cycle after the release of det_rst is an issue slot. smp_ready is a flop loaded one cycle ahead of the slot. An issue slot opens when the block is running and was running in the cycle before, so the first slot after a snapshot load uses the new snapshot. While the block is stopped, smp_ready is high in every cycle and the beats are dropped.

The LLR credit counts each element from its accept (cycle 1) until its second LLR beat is taken, which det_llr_out sees one cycle after the transfer. A slot opens only if the count, with the changes of the current cycle, is below the buffer depth. The depth is ceil(L / 10) + 1, computed in det_top from the layer 4 offset, which gives 9 entries of 192 bits at L = 73. This covers full rate with llr_ready high.

The port register of llr_data, llr_last and llr_sos is the output register of det_llr_out itself. llr_ready drives only its load enable and the valid flag beside it, which is the one port input that is not registered first. A beat stays on the port until it is taken, and with llr_ready high the two beats of an element leave in consecutive cycles. llr_sos is high on both beats of an element that came with smp_sos.

Bundle writes
~~~~~~~~~~~~~

The element read loads the input registers of the three bundle pairs in cycle 1. A write beat accepted in cycle t reaches those registers in cycle t + 1 and the branch pins in cycle t + 8, one cycle later when it waits. A write to lanes 0 to 5 waits if an element loads the macro registers in cycle t + 1, and a write to lanes 6 to 9 waits if a first beat reaches the branch pins in cycle t + 8. bw_ready is low in the cycle after every open issue slot (smp_ready high while running), whether or not a beat or a sample was taken, and in cycle 14 of every element, which is known a cycle ahead from the issue flag and from the element in list cycle 13. Lanes 10 to 15 are taken and dropped.

These delays give two rules for the estimator, counted in det_clk edges at the ports:

- A bundle slot may be rewritten by write beats accepted 13 or more cycles after the edge that accepted the last sample of that slot. Earlier beats to lanes 6 to 9 may reach the branch stores before that element's branch store read, which is 23 cycles after its sample.
- A sample accepted 1 or more cycles after the edge that accepted the last write beat of its bundle reads the new word from every store.

Prior path
~~~~~~~~~~

det_prior_in takes prior beats in the first two cycles of every eight, which allows one element every 8 cycles against the one in 10 that the samples need. The layer 2 LLRs of beat 0 are kept, and beat 1 starts six passes of one 13-stage converter, the I and Q dimensions of layers 2, 3 and 4 in turn. A completed record (96 bits) is tagged with the epoch that the east end holds and moves west through det_prior_xfer in 8 registered stages. The configuration, the run state and the epoch move east in 8 stages of their own, together with one pop token for each record taken from the buffer.

det_prior_buf takes a record only if its tag equals the current epoch. It writes the low and the high 64-bit half in the next free cycles, with element reads taking priority, and counts the record as present once the high half is written. Records arrive at least eight cycles apart, so the two writes always finish before the next record. The element's pop loads the prior pair's read address in cycle 1, with the bundle read.

prior_ready counts free words as credits at the east end. The credits start at 256, fall with each completed element taken and rise with each pop token of the current epoch. prior_ready stays high while at least 2 credits remain, because the beat of the current cycle is not known when the flop is loaded. While the east end sees the block stopped, prior_ready is high and beats are dropped, and while it sees priors disabled, prior_ready is low.

When the synchronized ENABLE falls, running falls at the next edge and the prior buffer is flushed one cycle later. The delay lets an element accepted in the last open slot still read its record. The flush clears the buffer pointers and advances the epoch. When the new epoch reaches the east end, the converter passes and the credits are cleared, and records still in transit carry the old tag and are dropped at the west end.

Resets
~~~~~~

The synchronized det_clk reset (det_rst) leaves u_det_reset for four flops, the first stage of each region and the first branch stage, and for the test_mode bypass of each region. Each region's control registers take the last of its own stages.

.. list-table::
   :header-rows: 1

   * - Reset
     - Reaches
     - Effect
   * - det_rst_n (port)
     - u_det_reset, and through buffers the gates of smp_ready, bw_ready, prior_ready and llr_valid
     - the four port outputs low at once, before any clock edge
   * - det_rst (u_det_reset)
     - u_west_reset, u_north_reset, u_east_reset, branch_reset_s1
     - none of its own
   * - west_rst (u_west_reset, 3 stages)
     - u_run, u_smp, u_bw, u_bundle, u_list, u_forward, u_bus_north, u_bus_south, u_side, u_prior_buf
     - valid bits, pointers, counters, credits, run state and snapshot cleared. smp_ready and bw_ready held low
   * - north_rst (u_north_reset, 3 stages)
     - u_regs on det_clk, u_prior_xfer
     - STATUS flops, the counter answer toggle and the transport stages cleared
   * - east_rst (u_east_reset, 3 stages)
     - u_prior_in, u_merge, u_llr
     - valid bits, pointers, credits and merge tokens cleared. prior_ready and llr_valid held low
   * - branch_reset_s1, branch_reset_s2
     - the rst_n pin of every branch, which its control registers take directly
     - the branch control registers cleared. bw_in holds bw_ready low while branch_reset_s2 is high
   * - apb_rst (u_apb_reset)
     - det_apb_regs
     - apb_pready and apb_pslverr low at once. ENABLE cleared at the first apb_clk edge, CONFIG to 0 and CLIP to 31 at the fourth, counter request and copies cleared. The APB port registers are not reset, so an access held through the reset completes once apb_pready rises. det_clk sees ENABLE low two or three cycles later and stops as for a write of 0

Release
^^^^^^^

Edge n below is the n-th rising edge of det_clk after det_rst_n rises, in func. A register is cleared at every edge before which its reset is high.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 2
     - det_rst falls
   * - 3
     - the first region stages and branch_reset_s1 fall
   * - 4
     - the second region stages and branch_reset_s2 fall, and the branch control registers release. This is the last edge at which they are cleared
   * - 5
     - west_rst, north_rst and east_rst fall. This is the last edge at which a det_clk control register of det_top is cleared. smp_ready and prior_ready are high after it, because the block is stopped
   * - 6
     - the first edge at which a control register leaves its reset value and a sample or prior beat can be taken. bw_ready is high after it
   * - 7
     - the first edge at which a bundle write beat can be taken

A beat offered from the first cycle after det_rst_n rises is therefore taken at edge 6 on the sample and prior ports, where it is dropped because the block is stopped, and at edge 7 on the bundle write port, where it is written. llr_valid stays low until an element has passed. In test_mode the synchronizer and the region stages follow det_rst_n, so smp_ready and prior_ready rise with det_rst_n itself. The branch stages still count edges there, so the branch control registers release at edge 2 and the first bundle write beat is taken at edge 4.

Assertion
^^^^^^^^^

The four port gates fall with det_rst_n and det_rst rises with it. The region resets rise after the third edge of the reset, so every det_clk control register of det_top is cleared from the fourth edge on. branch_reset_s2 rises after the second edge, so the branch control registers are cleared from the third. det_rst rises asynchronously, so a first stage may take it one edge late, which moves that region's reset to the fourth edge. Until its reset arrives a region runs on with its ports closed.

Order between regions
^^^^^^^^^^^^^^^^^^^^^

Every det_clk control register of det_top is released through exactly three flops after det_rst, so all of them leave reset at edge 5 and take their first step at edge 6. The branches are the one exception. Their control registers take branch_reset_s2 directly, so they leave reset at edge 4 and step at edge 5, and at assertion they are cleared from the third edge. Nothing is taken early, because at edge 5 the branch inputs still carry the bus stages' reset values. The transfers between regions are the element bus and store writes into the branches, the results, bus_first and the side information into the merge, the prior transport in both directions, the LLR credits from u_llr back to u_smp, the configuration snapshot to the east strip, and the status and counters into u_regs. None of them can find its sender running while its receiver is held. In the cycle after edge 5 every sender still shows its reset value, so nothing is sent before the receiver runs, and no transfer is lost or taken twice.

We keep the counts equal rather than releasing receivers first, because the regions feed each other in both directions. Elements go east while LLR credits and prior records come back west, so no order of release suits every interface. At assertion a region whose first stage took det_rst late runs one cycle longer than the others and can send a transfer into a region that is already held. That transfer is lost, but both regions are then cleared again at every edge up to edge 5 of the release, so neither keeps state from before the reset.

Minimum length
^^^^^^^^^^^^^^

At every edge from the assertion on, either det_rst_n must be low or the region reset must be high. Otherwise a port would open and take a transfer into logic that is about to be cleared. The region resets rise after the third edge of the reset, or after the fourth when a first stage takes det_rst late, so det_rst_n must be low across four edges, which the 4 det_clk cycles of Clocks, resets and modes give. After det_rst_n rises the region resets stay high up to edge 5, and the gates stay closed through the release. On the APB side CONFIG and CLIP clear at the fourth apb_clk edge of the reset, and the synchronizer adds two edges after the pin rises, so apb_rst_n needs 2 apb_clk cycles, and the specified 4 cover it.

The counter copy recovers from a reset of either side. det_clk copies its counters whenever the synchronized request toggle differs from its answer toggle and north_rst is low, and apb_clk takes the copy whenever the synchronized answer equals its request. A reset clears one toggle, which leaves the pair either equal or unequal, and both states lead to a new copy within a few apb_clk cycles. The det_clk copy holds still through a det_clk reset, which clears the answer toggle while a request may be pending, so it changes only at an edge at which the answer toggles. The copy has no reset, so a copy taken right after a det_clk reset is whole.

RTL freeze
----------

The RTL was frozen at commit d38cb92, and coverage and mutation runs stay in CI from then on. The placed and clock-tree runs of det_top called for no RTL change, because their worst paths lay in the unbuffered crossing of the branch stack and not in the logic. The first full layout (top-route-3) called for two changes, made together in commit 5a26e8a. Commit a13978a changes det_top's run state and counter copy, because ENABLE written to 1 before det_rst_n rose never started the block and a det_clk reset could reload the counter copy while apb_clk took it. No other commit changes a file under rtl/.

- Reset distribution. In top-route-3 the synchronized det_clk reset fanned out from u_det_reset to every region and crossed the 250 um branch stack without a repeater, with 707 ps of slew, at the head of the setup misses. Following VIRGA-DET architecture, Revision for closure (Reset), each region now takes it through three stages of its own, and the port gates take det_rst_n itself so that they still close at once (Resets). Every det_clk region now releases at edge 5, where the branch pin registers already released, and the minimum reset length stays 4 cycles.
- Scan outputs. The four-state check on top-route-3's netlist found 20 of 21 scan outputs unknown after reset, because every chain ends on a flop without reset. scan_out is now 0 while scan_en is 0, gated in the RTL for the branch chains and by the scan stitch for the top's own chains.
