det_top interface
=================

det_top is the only level that the modem sees. The channel estimator drives the sample and bundle write ports on the west edge, the decoder drives the prior port and takes the LLR port on the east edge, and software reaches the registers over APB on the north edge. The four streams run on det_clk and the registers on apb_clk, which is asynchronous to it.

Every input is registered at the port and every output comes from a flop, so no path runs from an input port to an output port. The port timing budgets are given in the specification's Constraints section.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Bits
     - Clock
     - Meaning
   * - det_clk
     - in
     - 1
     -
     - detector clock, 0.943 ns
   * - det_rst_n
     - in
     - 1
     - async
     - det_clk domain reset, active low
   * - smp_valid, smp_ready
     - in, out
     - 1, 1
     - det_clk
     - sample handshake
   * - smp_data
     - in
     - 96
     - det_clk
     - received sample of four antennas
   * - smp_sos
     - in
     - 1
     - det_clk
     - element is the first of an OFDM symbol
   * - smp_slot, smp_bundle
     - in
     - 1, 7
     - det_clk
     - bundle slot and bundle (0 to 68) that the element uses
   * - bw_valid, bw_ready
     - in, out
     - 1, 1
     - det_clk
     - bundle write handshake
   * - bw_lane, bw_slot, bw_bundle
     - in
     - 4, 1, 7
     - det_clk
     - lane (0 to 9), slot and bundle of the write beat
   * - bw_data
     - in
     - 64
     - det_clk
     - one lane of a bundle word
   * - prior_valid, prior_ready
     - in, out
     - 1, 1
     - det_clk
     - prior handshake
   * - prior_data
     - in
     - 96
     - det_clk
     - prior LLRs, two beats per element
   * - llr_valid, llr_ready
     - out, in
     - 1, 1
     - det_clk
     - LLR handshake
   * - llr_data
     - out
     - 96
     - det_clk
     - extrinsic LLRs, two beats per element
   * - llr_last
     - out
     - 1
     - det_clk
     - second beat of an element
   * - llr_sos
     - out
     - 1
     - det_clk
     - element carried smp_sos, high on both of its beats
   * - apb_clk
     - in
     - 1
     -
     - register clock, 10 ns
   * - apb_rst_n
     - in
     - 1
     - async
     - apb_clk domain reset, active low
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1, 1, 1
     - apb_clk
     - APB3 control
   * - apb_paddr, apb_pwdata
     - in
     - 8, 32
     - apb_clk
     - byte address, write data
   * - apb_prdata, apb_pready, apb_pslverr
     - out
     - 32, 1, 1
     - apb_clk
     - read data, ready, error
   * - scan_en, test_mode
     - in
     - 1, 1
     - static
     - scan shift enable, test mode (both 0 in functional operation)
   * - scan_in, scan_out
     - in, out
     - 21, 21
     - shift
     - scan chains

Samples and bundle writes enter on the west edge, priors and LLRs use the east edge, and APB and test pins the north edge. Chains 0 to 15 run through the branches (4b to 4b+3 in u_branch b), chains 16 to 19 cover the det_clk flops of det_top and chain 20 the apb_clk flops.

Transfers
---------

A beat is transferred at a rising edge of its clock at which valid and ready are both high. The block never makes a ready output wait for the matching valid, and a source must not make valid wait for ready.

- A source holds a beat, unchanged, until it is taken.
- Once llr_valid is high it stays high, with llr_data, llr_last and llr_sos unchanged, until the beat is taken. A det_clk reset is the only exception.
- Beats of one stream are taken and delivered in order. Elements leave the LLR port in the order in which their samples were accepted.

Samples and issue
-----------------

An element is one sample beat. Its word on smp_data holds antenna a (0 to 3) with I at bits 24a+11:24a and Q at 24a+23:24a+12, each 12 bits signed with an LSB of 1/128 of the unit-energy symbol amplitude. The element reads its bundle word from address 128 smp_slot + smp_bundle of the bundle stores.

The branches run a modulo schedule with an initiation interval of 10 cycles, so an element can only enter in an issue slot. A free-running slot counter counts 0 to 9 from the release of the det_clk reset, and an issue slot is a cycle in which it reads 0. While the block is running, smp_ready is high in an issue slot exactly when both of these hold:

- the LLR buffer has a free entry for every element in flight and for the new one,
- the element's prior record is in the prior buffer, or the configuration has priors disabled.

smp_ready is low in every other cycle while running. Two running cycles in which smp_ready is high are therefore a multiple of 10 cycles apart for as long as det_rst_n stays high. The phase of the grid against the reset release is set by the RTL and is not part of the interface.

The block takes at most one element every 10 cycles, which is 106 M elements/s at 1.06 GHz. A source that offers a sample in every issue slot, with priors ahead and llr_ready high, has every one accepted, 10 cycles apart. A sample offered between issue slots waits for the next open slot.

The latency L runs from the edge that accepts the sample beat to the edge that takes its second LLR beat. L is the same for every element whose LLR beats are taken as soon as they are offered. Its value is given in the specification's Top schedule and resets section, and it must not exceed the specification's limit of 120 cycles. With llr_ready high, the two beats of an element are taken in consecutive cycles.

Bundle writes
-------------

The bundle word of one bundle and slot is 640 bits in ten 64-bit lanes. Lanes 0 to 5 are kept in the bundle stores of det_top, and lanes 6 to 9 are forwarded to the branch stores of all four branches, which keep identical copies. A write beat writes one lane of one word, at address 128 bw_slot + bw_bundle. Bundle writes are accepted whether the block is running or stopped, so the estimator can load a slot before software enables the block.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Lane
     - Store
     - Contents
   * - 0 to 4
     - bundle store
     - channel field bits 64n+63:64n for lane n
   * - 5
     - bundle store
     - w1[a] at bits 14a+13:14a (I at 6:0 of the entry), a1 at bits 63:56
   * - 6, 7, 8
     - branch stores
     - w0 of layers 2, 3 and 4, tap a at bits 16a+15:16a (I at 7:0 of the entry)
   * - 9
     - branch stores
     - g_k at bits 14i+13:14i (I at 6:0 of the entry) and gamma_k at bits 42+7i+6:42+7i, with i = k - 2, bit 63 unused

The channel field is 320 bits long. Entry e = 4 (l - 1) + a, for layer l and antenna a, lies at field bits 20e+19:20e with I in its low 10 bits, so some entries span two lanes. The number formats are those of the specification's Number formats section, and Memory map shows every field in its macro.

Lanes 10 to 15 are not defined. A beat with one of them is accepted and discarded. bw_bundle values from 69 to 127 address words that the carrier never uses, and they are written like any other.

Priors
------

An element's priors arrive as two beats. prior_data holds sixteen 6-bit LLR slots, slot i at bits 6i+5:6i, with LSB 0.5 and a positive value favouring bit value 0.

.. list-table::
   :header-rows: 1

   * - Beat
     - Slots 0 to 7 (bits 47:0)
     - Slots 8 to 15 (bits 95:48)
   * - 0
     - layer 1
     - layer 2
   * - 1
     - layer 3
     - layer 4

Within a layer's eight slots, slot i carries bit b_i of the symbol. Slots beyond the 2m bits of the configured modulation, layers beyond the configured layer count and all of layer 1 are received and ignored. Layer 1 is enumerated by the list stage, so its priors have no use.

Priors are matched to samples by order. The nth prior element accepted after the configuration started running belongs to the nth sample accepted in it. The prior buffer holds 256 element records. prior_ready falls before it would overflow, counting the records still in conversion and transport, so the decoder can run some 250 elements ahead of the samples and no prior is ever dropped. While the block runs with priors enabled, prior_ready is high in at most two cycles of every eight, which takes up to one element every eight cycles against the one in ten that the samples need.

prior_ready is high only while the block is running with priors enabled, or while it is stopped (see Enable and configuration). While the block runs with priors disabled, prior_ready is low and the decoder must send nothing.

The decoder sends the priors of a configuration only after that configuration is running (STATUS.RUNNING read as 1). Beats offered earlier are accepted and discarded, which would shift every later prior onto the wrong element. With priors enabled, det_clk must run at a period of at most 3 ns, with apb_clk at 10 ns.

LLRs
----

Each element leaves as two beats with the same slot layout as prior_data. llr_last is low on the first beat and high on the second. llr_sos repeats the element's smp_sos on both beats. Every LLR lies between -CLIP and +CLIP in units of 0.5, with CLIP from the configuration that the element entered with. Slots beyond 2m and layers beyond the layer count are 0.

The LLR buffer holds the results of the elements in flight. When llr_ready is low the beats wait in the buffer, the datapath goes on, and issue slots close once the buffer cannot hold one more element. Back-pressure therefore delays the LLR beats and the next samples, and it never changes the result or the order of an element.

Registers
---------

The registers sit on apb_clk. Every access completes without wait states (apb_pready high in the access phase), except one that meets an APB reset or its first two apb_clk edges after release. Bits not listed read as 0, and writes to them are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 14 18 8 40 12

   * - Address
     - Name
     - Access
     - Bits
     - Field
     - Reset
   * - 0x00
     - ENABLE
     - RW
     - 0
     - enable
     - 0
   * - 0x04
     - CONFIG
     - RW while ENABLE is 0
     - 1:0
     - layer count minus 1
     - 0
   * -
     -
     -
     - 3:2
     - modulation: 0 QPSK, 1 16QAM, 2 64QAM, 3 256QAM
     - 0
   * -
     -
     -
     - 4
     - prior enable
     - 0
   * - 0x08
     - CLIP
     - RW while ENABLE is 0
     - 4:0
     - LLR clip level in units of 0.5
     - 31
   * - 0x0C
     - STATUS
     - RO
     - 0
     - IDLE: no element in flight and the LLR buffer empty
     - 1
   * -
     -
     -
     - 1
     - RUNNING
     - 0
   * - 0x10
     - ELEMENTS
     - RO
     - 31:0
     - elements accepted while running
     - 0
   * - 0x14
     - LLR_ELEMENTS
     - RO
     - 31:0
     - elements whose second LLR beat was taken
     - 0
   * - 0x18
     - STALLS
     - RO
     - 31:0
     - running cycles with smp_valid high and smp_ready low
     - 0

The following accesses return apb_pslverr and change nothing: a write to CONFIG or CLIP while ENABLE is 1, a write to STATUS or a counter, and any read or write of another address (unaligned addresses included). A read with an error returns 0. CONFIG and CLIP read back the register, not the snapshot in use.

The counters live on det_clk and are cleared only by a det_clk reset. They wrap at 2^32. ELEMENTS does not count sample beats that were discarded while stopped. STALLS counts every running cycle with smp_valid high and smp_ready low, which includes the nine cycles between issue slots. A source that holds a sample ready ahead of its slot therefore adds up to nine stall cycles per element even at full rate.

Each counter is copied to apb_clk by a toggle-qualified transfer, so a read returns a whole value that the counter held a few cycles earlier, never a mix of two. Once the counted events have stopped, every read that starts 16 apb_clk cycles later returns the final value. A counter read that starts within 16 apb_clk cycles after apb_rst_n rises may return any value. STATUS bits pass through two-flop synchronizers and follow the det_clk state within three apb_clk cycles.

Enable and configuration
------------------------

The block is running, stopped or in reset. det_clk keeps a snapshot of CONFIG and CLIP and loads it in a cycle in which all of these hold:

- the synchronized ENABLE is 1,
- the block is idle (no element in flight and the LLR buffer empty),
- the synchronized ENABLE has been seen low since the last det_clk reset was asserted.

The block is running from the load until the synchronized ENABLE falls, and STATUS.RUNNING shows it. Every element is computed with the snapshot that was in force when it was accepted, so an element in flight keeps its configuration through any ENABLE change. Note that the load waits for the LLR buffer to empty, so a decoder that holds llr_ready low also holds off the next configuration.

While the block is stopped (not running and not in reset), smp_ready and prior_ready are high and every beat offered is accepted and discarded. Elements still in flight complete and leave the LLR port as usual. When the synchronized ENABLE falls, the prior converter, the prior transport and the prior buffer are flushed, so no prior of one configuration reaches an element of the next.

A configuration is changed as follows:

1. Stop the estimator and the decoder on an element boundary.
2. Write ENABLE to 0 and wait until STATUS.RUNNING reads 0.
3. Write CONFIG and CLIP.
4. Write ENABLE to 1 and wait until STATUS.RUNNING reads 1.
5. Start the sources, each on an element boundary. The decoder starts with the priors of the configuration's first element.

A short ENABLE low-high pulse without step 2 is legal. The block then waits for the elements in flight to leave before it loads the snapshot. Waiting for RUNNING to read 0 in step 2 lets software tell the new configuration's RUNNING from the old one.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Bundle write of lanes 0 to 5 in the cycle of an element's bundle read
     - The read takes the macros. The write beat waits one cycle in a holding register and is written in the next cycle. The read returns the word as it was before the write, and no beat is lost or reordered. bw_ready is low in the cycle after every open issue slot (smp_ready high while running), whether or not a beat or a sample was taken, so that the holding register drains before the next beat. Apart from the release after a reset, it is never low in two cycles running.
   * - Bundle write of lanes 6 to 9 in the cycle of the element bus's first beat
     - The same, with bw_ready low in cycle 14 of every element. Branch store writes are issued only in cycles in which no branch reads its store.
   * - Two write beats to the same lane, slot and bundle
     - The later beat wins.
   * - Bundle write to the slot in use
     - Not allowed. The estimator writes only the slot that no element in flight or about to be sent uses. A slot's rewrite must start no earlier, and a sample that uses a rewritten bundle must come no earlier, than the two minimum distances given in the specification's Top schedule and resets section. An element that breaks either distance may mix old and new data lane by lane.
   * - Prior buffer full
     - prior_ready is low until the samples have taken records. Nothing is dropped.
   * - Prior buffer empty while running with priors enabled
     - The next issue slot stays closed (smp_ready low) until the element's record is in the buffer. Latency is unaffected.
   * - LLR buffer without room for one more element
     - Issue slots stay closed until the decoder takes LLR beats. Elements in flight are not delayed inside the datapath.
   * - Write to CONFIG or CLIP while ENABLE is 1
     - apb_pslverr, and nothing changes.
   * - Write to ENABLE at any time
     - Always accepted. The det_clk domain sees it two to three det_clk cycles later.
   * - Beats offered while stopped
     - smp_ready and prior_ready are high, and the beats are accepted and discarded. The sources restart on an element boundary after STATUS.RUNNING is set.
   * - Beat held at a port across an ENABLE fall
     - It is either taken as an element of the ending configuration or accepted and discarded once the block has stopped. The source must not offer it again in the next configuration.
   * - Sample and prior beats in the same cycle, or a bundle write beside either
     - The ports are independent, and the order is free.
   * - APB access and det_clk traffic
     - Independent. Only ENABLE, the snapshot load and the status and counter copies cross between the clocks.

Resets
------

det_rst_n and apb_rst_n each feed a two-flop synchronizer whose output asserts at once and releases on the second edge of its clock after the pin rises. The det_clk reset then reaches each region of the block through three registered stages, so every region releases at the fifth det_clk edge after det_rst_n rises. From the asserting edge on, the ready and valid outputs of the domain are forced low, det_rst_n closing the det_clk ones directly, so no port accepts a transfer while the logic behind it is in reset.

det_rst_n must stay low for at least 4 det_clk cycles and apb_rst_n for at least 4 apb_clk cycles, with both clocks running. The two resets may be asserted and released in any order and overlap in any way. After power-up, apb_rst_n must have been low for at least its minimum length before det_rst_n first rises.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Item
     - det_rst_n alone
     - apb_rst_n alone
     - Both
   * - smp_ready, prior_ready
     - Low from the asserting edge. No transfer at the first five det_clk edges after release; the first beat is taken at the sixth. Then high while stopped.
     - Unchanged until the det_clk domain sees ENABLE low, then high while stopped.
     - As for det_rst_n.
   * - bw_ready
     - Low from the asserting edge through the sixth det_clk edge after release; the first write is taken at the seventh.
     - Unchanged.
     - As for det_rst_n.
   * - llr_valid
     - Low from the asserting edge. Elements in flight and the LLR buffer are lost, a half-sent element included.
     - Unchanged. Elements in flight complete with their snapshot.
     - As for det_rst_n.
   * - Bundle and branch stores
     - Treated as unwritten. The SRAMs are not cleared, but a write in progress may reach some stores and not others.
     - Unchanged.
     - As for det_rst_n.
   * - Prior path
     - Cleared.
     - Flushed when the synchronized ENABLE falls.
     - Cleared.
   * - apb_pready, apb_pslverr
     - Unchanged.
     - Low from the asserting edge through the second apb_clk edge after release. An access started then waits and completes normally.
     - As for apb_rst_n.
   * - ENABLE
     - Unchanged.
     - Cleared at the first apb_clk edge of the reset.
     - Cleared.
   * - CONFIG, CLIP
     - Unchanged.
     - Cleared to 0 and 31 three apb_clk cycles after ENABLE.
     - Cleared.
   * - STATUS
     - IDLE 1, RUNNING 0.
     - Reads the det_clk state once the synchronizers have refilled.
     - IDLE 1, RUNNING 0.
   * - Counters
     - Cleared to 0.
     - Keep counting. Reads return the det_clk values within 16 apb_clk cycles after release.
     - Cleared to 0.
   * - Snapshot, run state
     - Cleared. The block stays stopped until it has seen the synchronized ENABLE low.
     - The block stops when the synchronized ENABLE falls, as for a write of ENABLE to 0.
     - Cleared. ENABLE is already low, so software can configure and enable at once.

After a det_clk reset alone ENABLE may still read 1, but the block does not restart by itself. Software must write ENABLE to 0 and then configure as above. The ENABLE-first order of the APB reset keeps the det_clk domain from loading CONFIG and CLIP while they change.

The sources drop partial elements after a reset. The decoder discards a half-received LLR element and restarts the priors on an element boundary after RUNNING. The estimator restarts its samples on an element boundary and, after a det_clk reset, rewrites every bundle of a slot before any element uses it.

Test mode
---------

test_mode and scan_en are 0 in functional operation. With test_mode at 1 both clocks run at 10 ns, the reset synchronizers are bypassed so that the reset pins act directly, and scan_en selects shift (1) or capture (0). The four synchronizer flops are the only non-scan flops.
