# VIRGA-DET

VIRGA-DET is the 4x4 list-based soft-cancellation MIMO detector of an NR handset modem, one instance per downlink carrier, in ASAP7 at 1.06 GHz. It takes one resource element every 10 cycles (QPSK to 256QAM, up to four layers) and returns extrinsic LLRs at a fixed latency. This release is rebuilt for the memory release that withdraws the 256x128 SRAM: the twelve former instances now sit on 24 fakeram_256x64 macros in rebank pairs, with no change of latency in cycles. det_top holds the ports, the list stage, the merge and eight SRAMs. det_branch is hardened once and placed four times, each copy with four SRAMs.

![det_branch after routing (branch-route-10)](runs/branch_route.png)

![det_top after routing and the ECO, built by make (top-route-11 with top-eco-2)](runs/top_route_11.png)

![det_top after routing and the ECO (top-route-10 with top-eco-1, 6 um channels)](runs/top_route.png)

![det_top placed on the closure floorplan (top-place-9)](runs/top_place.png)

The design is **not signed off**. det_branch passes: its last whole `signoff run` (branch-signoff-11: branch-route-11 with the ECO branch-eco-16, scripts of 46c4371) ends SIGNOFF PASS with 27 checks passing, setup +18.4 ps and hold +3.1 ps. It was built by `make` from synthesis on an empty build folder, and its ECO stage ran again with the supply pad trim. det_top's last whole run (top-signoff-2: top-route-11 with the ECO top-eco-2, built by `make` in the project's build folder from the floorplan on, with branch-route-10's views, scripts of 78ff583) ends SIGNOFF FAIL with 24 checks passing: slack passes in every mode and corner, every port is buffered, lvs fails on one short to VDD that the route left inside a branch outline, and rtl, routing (10 shorts), clocks (port register skew, clock slew at TT) and electrical (slew) are open on pending rows (runs/top-route.rst). The run before it (top-signoff-1: top-route-10 with the ECO top-eco-1, scripts of d15eaa3, in a trial folder whose clock tree and global route used branch-grt-9's views; see below) ends SIGNOFF FAIL with 16 checks passing: exceptions failed on a false path that matched no path, which the functional SDC no longer sets (top-exceptions-1 passes exceptions, constrained and sdc on the same database), rtl, routing, slack, clocks and electrical are open on pending rows (slack has since passed in every mode on the same database with the shift and capture SDCs of 1bfeb07, top-sdc-1, and its row went), ir is open on the stale sources and passes on the regenerated ones (top-ir-2), and the only fail of gatesim, size, placement, lvs and levels was that their pending rows had nothing left to cover, so those rows went; figures and misses are in runs/top-route.rst and signoff/pending. Their figures are in runs/signoff.csv. Both levels are being rebuilt for closure:

- det_top's shift SDC now takes the crossings' constraints as func and capture do, and neither test mode checks removal from the raw resets to the reset synchronizers' flops, which test_mode bypasses (a yosys SAT proof of the bypass, scripts/checks/reset_bypass_proof.sh, runs in CI). On top-route-10 with top-eco-1 slack then passes in every mode and corner, with constrained, exceptions, sdc and crossings (top-sdc-1), and flat timing's shift and capture misses of -314.7 and -16.1 ps are gone (flat-timing-top-2). The scan shift check's trace now passes the gates that scan_en opens, so it follows the chains through the scan output gates: 21 of 21 chains shift on the routed top (scan-shift-top-3). A make-driven build of the top on branch-route-10's views, with port buffers at the eight unbuffered scan inputs and the 21 scan outputs and an M7 obstruction beside each branch's west edge, where all 16 of top-route-10's violations sat at VIA67 cuts, reached global route with +0.1 ps, hold +5.0 ps and no overflow (top-grt-22); its detailed route (top-route-11, 2 h 22 min at 12 threads) left 10 shorts, all M6 wires that climb to M7 just east of the obstruction inside the branch outlines, one of them a short to VDD in LVS, where top-route-10 left 16 at the edge; the ECO swap took setup from -36.9 to +10.7 ps, and flat timing meets setup and hold in every mode (top-eco-2, flat-timing-top-3; runs/top-route.rst). A balance of the early port registers put all 408 within 47.2 ps of their mean in a probe on the tree stage's database, but as a step of the tree stage OpenROAD stopped in its path search, so it is not in the flow.
- det_top's run state now records a low ENABLE through a det_clk reset, so ENABLE written to 1 before det_rst_n rises starts the block, and its counter copy holds still during a det_clk reset, so apb_clk never takes a copy that is being reloaded (RTL a13978a, runs/top-reset.rst). The top testbench's reset_det and reset_both runs now cover both start cases and fail on the previous RTL, a check bench of its own (copy_xfer) fails on the previous counter copy at ten phases of the reset against apb_clk, and `signoff --only lock,design,bench,coverage,mutants` passes on the new RTL (top-function-1). The top was synthesized and placed again with the mend (82,274 cells, top-place-16: WNS +3.2 ps). Its clock tree stage now lets the first hold repair use the HB delay cells, which took the tree's hold cells from 16,553 to 8,153 and removed the overflow that global route could not clear (top-cts-25, 26; top-grt-18, 19), and each SRAM clock pin gets a repeater chain of its own, which put all eight leads within plan at both corners (51.6 to 67.0 ps at FF against four under 40 ps). With both, global route ended with no overflow at WNS +0.1 ps and hold +5.0 ps (top-cts-27, top-grt-20, trial folders with branch-grt-9's views, runs/top-cts.rst). The top is now routed with the mend: top-route-10 routed top-grt-20 in one round of 64 passes in 4 h 24 min at 8 threads and left 16 violations, all on M6 at the branches' west pin edge; the ECO's swap took setup from -30.7 to +10.9 ps (1,039 SLVT cells, 1.1%), and det_top's sign-off (top-signoff-1), flat timing and the own post-layout checks ran on the result (runs/top-route.rst). This layout was made in trial folders: its clock tree and global route (top-cts-27, top-grt-20) timed the branches by branch-grt-9's views, whose abstract has the routed branch's pins line for line, and its ECO, finish and sign-off used the routed branch of branch-route-10; `make` from a clean checkout runs the tree and global route again with the routed views, which was not run.
- det_branch routes clean again. Its first hold repair may now use the HB delay cells: with BUFx2 alone the element bus inputs took chains of five buffers at the port, which legalization spread up to 15 um apart over the full rows by the pin band, so that each input held +67 ps of hold at FF where the repair had stopped at +10 ps, setup at global route fell to -101.0 ps, and the pushed buffers filled the rows below the pin band where branch-route-9 left 8 violations between signal nets. With the HB cells the tree stage inserted 3,010 hold cells against 5,519, global route read -2.3 ps against -101.0 ps (branch-grt-11), and the detailed route reached zero violations after five passes in 51 minutes (branch-route-10, against 8 left after 30 passes). The ECO's swap then read +15.8 ps and hold +3.1 ps, and branch-signoff-10 passes (runs/branch-route.rst). The grid also keeps the via stacks off the two strap pairs within 7 um of the west pin edge (branch-route-8 had left 10 violations there). The top's trials so far used the global-routed branch's views; its next build takes these routed views.
- det_top now has 6 um channels and a wider west region (68.5 um) and east strip (32.5 um) in a die of 364.88 x 387.63 um (141,438 um2), since the detailed routes of the 12 um channels could not converge in the west region and the east strip while the channels' guides used about 57 of 250 M4 tracks (runs/top-route.rst). Each region's reset stage is held at its region's centre for global placement, which took placement from -96.2 to -17.2 ps (top-place-12, 13), and the top's scan chains take their flops clock gate by clock gate: over whole bands this took the tree stage's hold buffers from 12,283 to 4,724 (top-cts-22, 23) but added about 71 mm of routed wire (top-grt-17, against top-grt-16), so the chains now do so within windows of 16 flops of the snake (4,542 changes of gate against 7,833, for 12% more scan wire), which gave 8,055 hold buffers and setup -18.2 ps after the tree (top-cts-24, runs/top-cts.rst). These runs of the top were made in trial folders with views of the global-routed branch (branch-grt-8); the branch of this rebuild was not routed clean (branch-route-7: 10 violations at 10 threads, runs/branch-route.rst), so the top's clock tree has not run on routed branch views on this floorplan. Open on it: four SRAM leads under 40 ps at FF (taps up to 91 um away in the wider region), the input paths of the west region (-90.0 ps after the tree: the west arm's long wires make its port registers late at FF, and hold repair then overshoots), and the detailed route (runs/top-route.rst).
- det_top has a new floorplan (runs/top-floorplan.rst): the channels keep their rows for repeaters and clock buffers, the die is 346.8 x 405.6 um (140,668 um2 against the goal of 142,000), det_rst_n crosses the stack on a repeater chain along the middle channel, and det_clk has a designed tree with a repeater chain of its own for each branch clock pin. Placement came to -16.4 ps of setup (top-place-9, against -113.9 ps in top-place-7), the clock tree put the branch leads in range (top-cts-7) and global route had no overflow (top-grt-3, WNS -234.5 ps, hold -199.1 ps). The worst paths there start at north band registers whose clock leaves were fed across u_branch0; the flow now gives the north band a subtree of its own, which has been judged on a probe only. The top has not been routed on the new floorplan. Trials on a rebuilt placement (top-place-10, runs/top-cts.rst) found two causes of the global route misses: the global router blocks the layer above a block's top obstruction, so no net could use M7 over the branches and the north clock arm ran round the stack (top-grt-5: WNS -520.7 ps, hold -468.7 ps), and registers behind clock gates arrived at 489 to 714 ps at SS against 430 to 569 ps ungated (top-cts-9, 20,401 hold buffers). With the gates hung again by their registers' mean arrival and M7 opened over the branches for global route, global route read WNS -220.5 ps (det_rst_n to llr_valid), TNS -14,391 ps against -865,418 ps, and hold -201.7 ps at one SRAM whose clock pin found no late enough net (top-cts-10 with 11,421 hold buffers, top-grt-6); these trials were timed with views of the global-routed branch. The det_rst_n miss ran through the reset synchronizers' test-mode bypass, which the flow timed with test_mode free; with test_mode held at 0 after the tree the reset paths meet, and global route reads -92.3 ps inside u_list (skew between two gated subtrees) and hold -159.4 ps (top-cts-12, top-grt-7). A probe then showed the gate balance undone after it by the later steps of the tree stage (-25 to +91 ps, top-cts-13). Two probes on top-cts-12 and top-grt-7 then traced the drift between the tree stage and global route. The register arrivals moved by +35 to +63 ps in the west region and by about 5 ps in the north band, and the drift sat in one net below the west subtree's root: the lead step had hung two SRAM clock pins on it, 144 and 74 um away, which gave 94.3 ps of wire at SS after the tree and 157.9 ps at global route. Each top SRAM clock pin now gets a buffer of its own at the driver of the net it taps (runs/top-cts.rst). On the placement rebuilt at 0c888f4 (top-cts-14, a trial with branch-route-5's views), hold repair then added 847 buffers against 12,960, and the gates kept their balance to the end of the stage (-12.4 to +7.7 ps of drift against -25 to +91 ps). The tree stage read setup -4.1 ps and hold -89.4 ps, and global route read -76.3 ps and hold -93.7 ps with no repair (top-grt-8, a trial). At global route, 35 of 409 port registers lay more than 47.2 ps from the mean, most of them u_llr's, up to 138.9 ps early at SS. The stage's own hold repair stopped early there (RSZ-0064), while a fresh session on its database reached the margin with 6,499 buffers, so the stage's end hook now repairs hold a second time. Global route now repairs setup and hold at the top too.
- det_branch was rebuilt from its clock tree with no register left on a trunk clock net and with slew repair at 10% margin at global route (branch-cts-7 to branch-eco-10, runs/branch-route.rst). Its sign-off (branch-signoff-7) now passes the port register skew (41.3 ps at SS) and the own port clock check passes at both corners (+39.3 ps at SS, +29.9 ps at FF; SRAM leads 102.0 to 128.7 ps at SS and 47.1 to 68.3 ps at FF). The route's repair round again routed the whole die anew and was stopped by hand; round 0's database was taken, as in branch-route-5.
- Before that, det_branch was rebuilt on the 2.7 um M5 grid with the SRAM clock leads aimed at 120 ps at SS (branch-cts-6, runs/branch-route.rst) and routed in rounds (branch-route-5: the first round of 30 passes took 2 h 20 min and left one short). The ECO stage's threshold-voltage swap took setup from -43.2 to +14.6 ps and hold from -3.0 to +3.1 ps (branch-eco-5). Its sign-off run (branch-signoff-5) passes setup (+16.7 ps), hold (+3.1 ps), IR drop (2.42 mV, 0.346% against 0.5%) and power (31.6 mW), with 54.4% utilization, and the own port clock check passes all four SRAM leads at both corners (48.4 to 63.4 ps at FF against at least 40). The ECO stage now first runs the level's own edits of the routed database (runs/branch-eco.rst). The route's one short, elem_data[88] against the M3 pad of a VDD via stack, is fixed by taking off that stack's vias and pad, since the rail keeps its stacks 2.7 um apart (branch-eco-9). Routing and LVS then pass in sign-off (branch-signoff-6). The clock misses have one traced cause: the tree builder hung the register u_chain/res_valid on a second-level net, and the global router keeps M4 and up only for clock nets without a register, so it put that whole net on M2 and M3. An edit that moves such registers to the nearest leaf, and slew repair on the extracted parasitics, need a detailed route. That route stopped twice in its third pass on DRT-1231 at pins that no edit had touched (branch-eco-7), so both edits are off.
- The top's reset now reaches each region through registered stages, every scan output is gated with scan_en, and the testbench has reset runs at the minimum length (RTL 5a26e8a, bench 364a7c6). The grid of det_top was redrawn for IR drop (estimated 10.2 and 9.4 mV against 17.5 mV, runs/top-ir.rst), not yet in a layout.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Element interval under full load | 10 cycles | 10 | testbench workload run, branch sign-off run of branch-route-2 |
| Latency, first sample beat to last LLR beat | at most 120, fixed | 73, spread 0 | same |
| LLRs against the bit-exact model | every beat | all twelve top runs and both det_branch runs pass | `signoff run` of det_branch, branch-route-2 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | top 29/30, 20/20 (top-function-1, `signoff --only lock,design,bench,coverage,mutants` at a13978a; the survivor leaves the synchronizer's second stage unreset); branch 30/30, 20/20 | branch: whole sign-off run of branch-route-2 |
| Coverage, lines and branches | 90% | top 99.1%, 98.6% (top-function-1 at a13978a); branch 100%, 98.9% | branch: whole sign-off run of branch-route-2 |
| det_branch setup at SS, routed | WNS 0 at 0.943 ns | +18.4 ps (signoff; +15.8 ps before the ECO's swap) | branch-route-11 with branch-eco-16, branch-signoff-11 (46c4371) |
| det_branch hold, routed | 0 | +3.1 ps, every mode and corner (signoff) | branch-route-11 with branch-eco-16, branch-signoff-11 (46c4371) |
| det_top setup at SS | WNS 0 | +10.7 ps in func at SS (signoff; top-route-11 with top-eco-2, -36.9 ps before the ECO swap); flat timing with the branches' netlists and parasitics +10.7 ps; on top-route-10 with top-eco-1 +10.9 ps and flat -7.0 ps | top-signoff-2 and flat-timing-top-3 (78ff583, make in the project's build folder); top-signoff-1 (trial folder) |
| det_top hold | 0 | +5.0 ps at FF and +9.7 ps at SS in every mode (signoff), flat +3.1 ps at FF; shift and capture met with the test-mode constraints of 1bfeb07 (before them -314.7 ps in shift at the toggle synchronizers of u_regs and -16.1 ps of removal at u_apb_reset, top-signoff-1) | top-signoff-2, flat-timing-top-3; top-sdc-1 on top-route-10 |
| det_top mean register insertion, det_clk, SS | one target for all regions | 496.0 ps over 12,559 registers, port registers 372.3 to 536.7 ps (own port clock check on the final database) | top-route-11 with top-eco-2, port-clock-top-3 |
| det_top port register skew, det_clk | at most 47.2 ps | 119.1 ps at SS, 72.3 ps at FF (signoff), worst u_llr/llr_sos early; own check -123.7 ps at SS, -74.5 ps at FF; a balance of the early port registers met 47.2 ps in a probe on the tree stage's database (runs/top-route.rst), not in the flow | top-signoff-2, port-clock-top-3 |
| SRAM clock lead, branch | 15 to 140 ps at SS, 40 to 150 ps at FF (specification, SRAM clock lead) | 102.9 to 126.0 ps at SS, 49.2 to 66.1 ps at FF (own port clock check on the final database) | branch-route-10 with branch-eco-14 (7b2e45a), port-clock-branch-10 |
| SRAM clock lead, top | same | 73.2 to 97.4 ps at SS, 48.1 to 62.4 ps at FF (own port clock check on the final database) | top-route-10 with top-eco-1, port-clock-top-1 |
| Cells, det_branch | planned 69,000 (limit 84,000 synthesized) | 69,016 synthesized, 66,626 routed buffers and ties aside | branch-route-2 |
| Cells, det_top own logic | limit 72,000 (ceiling 108,000 synthesized) | 82,274 synthesized (a13978a); 79,250 routed, buffers and ties aside (signoff size check, within the ceiling) | synthesis at a13978a; top-signoff-1 |
| Die, det_top | goal at most 142,000 um2 | 141,438 um2 (364.88 x 387.63 um, 6 um channels); 140,668 um2 (346.8 x 405.6 um) with 12 um channels; first pass 153,460 um2 | top-place-14 (e656d25); top-place-9; top-route-3 |
| Partition utilization | 54% +/- 2 | 53.9% after routing (261.68 x 88.02 um core) | branch-route-10, branch-signoff-10 (7b2e45a) |
| Channels between partitions | at most 12 um, repeaters and clock buffers only | 6 um; 219 repeaters and clock buffers after placement, 3 logic cells moved out (11.99 um and 253 in top-place-9) | top-place-14 |
| SLVT share | at most 25% | det_top 1.0% (975 of 95,368 cells, after the ECO swap), det_branch 0.0%, 0.3% over the chip with four branch copies | top-eco-2 on top-route-11; branch-route-10 |
| IR drop, det_branch | at most 0.5% | 0.348% (2.44 mV) on VDD, 0.297% on VSS, signoff (0.337% and 0.286% before the supply pad trim, branch-signoff-10) | branch-route-11, branch-signoff-11 (46c4371) |
| IR drop, det_top | at most 2.5% | VDD 1.50% (10.5 mV at u_bundle/g_pair[0] lo), VSS 1.28% (8.96 mV at u_branch2), signoff, static, fed at the 504 points of each supply's bump landings | top-signoff-2 (top-route-11 with top-eco-2); the same on top-route-10 (top-ir-2) |
| DRC, LVS, antenna, routing, grid, macros, det_branch | clean | DRC (on 49 of the die's 243 windows), LVS, routing, grid and macros pass (the route left no violation); antenna N/A (the kit has no rules); the own line-end gap check passes 14 of 14 over the whole die | branch-route-11 with branch-eco-16, branch-signoff-11 (46c4371), short-edge-gaps-branch-2 |
| DRC, LVS, routing, det_top | clean | DRC pass; LVS on the merged GDS: one short, VDD to net16792 on M6 inside u_branch2's outline; 10 router shorts on M6 inside u_branch1's and u_branch2's outlines at their west edges (signoff/pending); grid and macros pass, antenna N/A. On top-route-10: DRC pass, LVS clean, 16 router violations at the edge | top-signoff-2 (top-route-11 with top-eco-2); top-signoff-1 |
| Power, det_branch workload | estimate | 31.4 mW | branch-route-11 with branch-eco-16, branch-signoff-11 |
| Power, det_top with four branches, workload | estimate | 200.3 mW (each branch with its own run's 31.44 mW) | top-signoff-2 (top-route-11 with top-eco-2) |
| Withdrawn macro in any netlist | none | none in either synthesized or either routed netlist | layout_targets on top-route-10 with top-eco-1 and branch-route-10 |

Top figures at placement rest on the placed branch's estimated view and are estimates; from the clock tree on, the top is timed with the routed branch's views. Every macro figure rests on the typical-only SRAM view.

## What is open

signoff/pending lists every miss of the last whole runs with its figure. The work towards closure stands as follows.

- det_top: its last routed layout is top-route-12, built by make on the rebuilt branch with the west-edge fix of global route (an M6 obstruction over each branch outline and M7 kept from the gcell column that holds each west edge) and the ECO stage's supply pad trim. Its route ended at zero violations after five passes, and in its sign-off (top-signoff-3) routing and LVS have no marker, short or open and slack passes in every mode; the bent M6 shape of top-route-11, where one of its 10 shorts ran onto a branch supply strap, came from drops that global route no longer plans (runs/line-ends.rst). Open: the own line-end gap check finds 361 M4 line ends under 40 nm apart at the branches' pin edges, and top-signoff-2's slew, det_clk port register skew, clock pin slew and channel M2 items stand until top-signoff-3's figures are recorded. A port register balance in the tree stage met the skew in a probe (runs/top-route.rst) and is not in the flow. Earlier, on the 12 um channels: The clock nets that clock no register take double spacing at default width at global route; with double width too, the first detailed route (top-route-4) left 17,795 violations after two passes, most of them Rect Only markers where the wide clock wires join (runs/top-route.rst). With the rule at default width, global route ends at setup -0.3 ps, TNS -0.3 ps and hold +2.5 ps with 2 hold buffers and no overflow (top-grt-14 on top-cts-17; top-grt-13 with the double width: -1.0, -1.7 and +4.6 ps with 491), and its detailed route (top-route-5, 14 threads, one round of at most 64 passes) fell from 26,235 violations after its first pass to 647 after its fourth, then by about 3% a pass to 317 after its twentieth with passes of up to 15 minutes; it was stopped there, since it could not end within the session, and left no database. After the second pass half of the markers lie in the west region, many of them on the branches' west edge, where each branch has 389 M4 pins 0.096 um apart beside the list stage's cells, and most of the rest in the dense east strip (top-route-diag-5, runs/top-route.rst). On top-grt-14 the port clock check, run with global-route parasitics, passes every SRAM lead and fails the det_clk port registers (worst -105.6 ps at SS, -65.0 ps at FF against 47.2 ps): the ungated registers of the three regions sit on subtrees of their own, 49 to 92 ps before the gated ones. A balance of those subtrees in the tree stage met the limit there, but more than doubled the tree stage's hold buffers and cost 26 ps of setup and an SRAM lead, so it stays unset (top-cts-18 to 20, runs/top-cts.rst). Global route still leaves 5 slew pins up to 350.3 ps. Still open before a route: the gate balance (27 of 124 gates more than 15 ps from the mean at the end of top-cts-27), u_llr's port registers early at global route, and the clock gates and leaf buffers that the placer puts in the 5 um port band west of the SRAM column, so that the subtree crosses the column.
- The regions are not fenced. The crossing table (specification, Crossings, from top-place-9) finds 65 crossing rows over 373 nets, 41 of them not launched and captured by registers, mostly because the prior converter, the prior transport, u_run and u_smp straddle region boundaries.
- det_branch passes sign-off (branch-signoff-11 on branch-route-11 with the supply pads trimmed; before it branch-signoff-10 on branch-route-10). The last two slew items of branch-signoff-7 were closed by the ECO stage's slew step, which swaps the drivers of pins near their limit one flavor faster (runs/branch-eco.rst): the two AO21x1 drivers of u_chain/u_gain_operand/q[0] and q[1] and the leaf buffer of u_chain/u_e4/q[181]. That leaf spreads over 38 um against the tree stage's 20 um cluster diameter, which was not traced, and the data pins' driver stands about 70 um from its register. The port register skew (41.3 ps at SS) and the res_valid clock slew of branch-signoff-6 are fixed at their cause, the registers on trunk clock nets, in the clock tree stage. The route stage's repair round routes the whole die anew on this block (about 15 minutes a pass at 8 threads), so the branch routes in one round of at most 30 passes at 8 threads.
- The ECO stage runs a level's own edits first and then swaps threshold voltages by slack (branch-eco-9: the short's supply stack taken off, setup -43.2 to +14.6 ps, hold -3.0 to +3.1 ps, 12 SLVT cells of 75,043); the finish stage takes its result and fills with every flavor of the fill cells. The swap starts with a slew step, in which the drivers of pins near their slew limit go one flavor faster (branch-eco-13). The repair mode (branch-eco-1 to 3) stopped on DRT-1231 and is not used. det_top takes the same swap stage, which has not run there yet.
- The RTL is frozen at d38cb92 except the changes the specification's RTL freeze section lists (5a26e8a: region reset stages, port gates on det_rst_n, scan outputs gated; a13978a: run state and counter copy through a det_clk reset). The result word's constant bits do not carry the side information yet; it crosses the stack through u_side.
- The unit table (specification, Unit sizes and die outline; synth-units-1) names logic that serves no function and is still in the RTL: a third 256-bit lambda entry for layer 3 in the merge where the schedule needs two, bit 9 of the scale s registered in eight flops while always 0, and 92 read-data flops of the SRAM wrapper for bits that nothing reads.
- One mutant survives at the top (the synchronizer's second stage left unreset), because the port gates now take det_rst_n itself; the specification allows a region to release one edge late, so no port-level test sees it.
- The gain clamp at 248/256 caps a layer's SINR at 15 dB, so 256QAM LLRs are weak and four-layer 64QAM misses the model's bit error bound. These are listed as expected failures in model/test_model.py.

## Own checks

These scripts measure what `signoff` does not. Each refuses a bad input (scripts/checks/bad_post_layout.sh, scan_shift_bad.sh, scan_shift_gate_bad.sh, reset_bypass_proof_bad.sh, short_edge_gaps_bad.sh, four_state_bad.sh, copy_xfer_bad.sh, bad_input.sh, memory_map_bad.sh, crossing_table_bad.sh, scripts/handoff/bad_handoff.sh), and scripts/checks/post_layout.py runs them on the final outputs and holds their misses to the pending list.

| Script | What it checks | Last result |
|---|---|---|
| flat_timing.py | setup and hold across the hierarchy in sta, both final netlists with each branch copy's SPEF by -path, every mode at SS and FF | setup and hold met in every mode (func setup +10.7 ps at SS, hold +4.0 ps at SS and +3.1 ps at FF); 2,733 port drivers without parasitics (flat-timing-top-3, top-route-11 with top-eco-2 and branch-route-10); on top-route-10 func setup -7.0 ps (flat-timing-top-2) |
| port_clock.py | skew and insertion at the port registers, SRAM clock lead at SS and FF against the specification's bounds per corner | det_branch 21 of 21 (branch-route-10); det_top 33 passed, 2 failed (det_clk port registers at SS and FF, worst u_llr/llr_sos -123.7 ps at SS; every SRAM lead passes), top-route-11 with top-eco-2 (port-clock-top-3) |
| layout_targets.py | partition utilization, channel widths, channel contents (repeaters, clock buffers, taps and fill only), crossings on M4 or M6 in the channels, pin sides, SLVT share, withdrawn macro | 25 passed, 6 failed on top-route-11 with top-eco-2 and branch-route-10 (M2 runs over 20 um in each channel, listed) |
| scan_shift.sh | a shift through every chain of the netlist with cell models; the trace passes buffers, inverters and the gates that the shift mode opens | det_branch 4 of 4 chains (branch-route-10), det_top 21 of 21 on top-route-11 with top-eco-2 (post-layout-3) and on top-route-10 (scan-shift-top-3) |
| four_state.sh | no unknown control output after reset in Icarus | RTL 11 of 11; final netlists of top-route-11 with top-eco-2 and branch-route-10 11 of 11 (post-layout-3) |
| copy_xfer.sh | the det_clk counter copy changes only where the answer toggle changes, with det_rst_n asserted at ten phases against apb_clk while a copy is pending, in Icarus | 10 of 10 on the RTL of a13978a; 0 of 10 on the RTL before it (copy-xfer-2, copy-xfer-1) |
| reset_bypass_proof.sh | with test_mode at 1, det_reset_sync's reset output is the inverse of its pin for every state of its two flops (yosys SAT, one step from a free state), which the shift and capture SDCs rest on | proved on rtl/det_reset_sync.v at 1bfeb07 |
| floorplan_targets.py | placed database against the floorplan and scan plan | det_branch 36 of 37 on branch-route-3's stitched database (utilization 50.9% before routing, listed) |
| memory_map.py | every fakeram_256x64 of both final netlists, its pair and its data bits against the memory map | 41 of 41 on top-route-11 with top-eco-2 and branch-route-10 (post-layout-3) |
| short_edge_gaps.py | the design rule manual's gaps at line ends over the whole die, which the sign-off DRC deck does not report: tip-to-side 25 nm and tip-to-tip 27 or 31 nm on M2 and M3, line ends 40 nm apart on the same and adjacent tracks on M4 to M7 | det_branch 14 of 14 on branch-route-11 with branch-eco-16, smallest M3 tip-to-side gap 26.0 nm (short-edge-gaps-branch-2; 3,764 M3 gaps of 21.0 nm before the ECO stage's supply pad trim, short-edge-gaps-branch-1) |
| crossing_table.py | every signal between the west region, the north band and the east strip, with its route, stages, repeaters and delay at SS | 51 rows over 350 nets, 41 not launched and captured by registers, on top-place-14 (specification, Crossings; 65 rows over 373 nets on top-place-9) |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog RTL, one module per file |
| tb/ | the top-level testbench, the det_branch bench, the check benches and the overwriting SRAM model |
| model/ | the bit-exact reference model, a floating-point reference and the case generator |
| tests/cases/ | testbench vectors written by model/gen_cases.py, and a small netlist for the scan shift check |
| constraints/ | SDC for func, shift and capture at both levels |
| flow/ | the Tcl flow library and each level's setup, floorplan, grid and clock files |
| scripts/ | technology setup, bump sources, the own checks and CI |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface notes, memory map and design review |
| runs/ | the table of runs and their records |

## Tools and commands

The project needs the machine's `signoff` command, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy and pytest (and matplotlib for the IR map picture, scripts/tech/ir_map.py), and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

- Test command (CI): `make ci`. It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the branch flow through stitching, the top's synthesis, the withdrawn-macro check, `signoff run --early` at both levels, the floorplan and scan target check, the short four-state, counter copy and scan shift checks, the scan trace's refusal of a gate that shift does not open, the reset bypass proof and its refusal of a synchronizer without the bypass, the line-end gap check's refusal of a bad GDS, in four lanes side by side after the kit, and ends with a line `N passed, N failed`. The last CI on the machine of record took 3,025 s in one line of steps. With the lanes, `.ci/run` with an empty HOME passed 13 of 13 steps in 911 s on this machine with nothing else running (ci-E, at f8e3d0d), the top's function checks being the longest lane, in 956 s from a fresh clone at 18c9b04 while one global route ran beside it (ci-F), in about 878 s from a fresh clone at 917f514 beside the top's clock tree stage (ci-G, 13 of 13), in 1,184 s from a fresh clone at f848300 beside a detailed route at 12 threads (ci-H, 13 of 13), in 2,603 s from a fresh clone at 40d2c0d at a lower priority (nice 10) beside a detailed route at 14 threads (ci-I, 13 of 13), in about 24 minutes from a fresh clone at fa5cac4 at nice 10 beside a detailed route at 10 threads (ci-J, 13 of 13, timed from the clone to the log's last write), and, with the counter copy check and its bad input added, in 13 min 27 s from a fresh clone at fef779b at nice 10 beside a detailed route at 6 threads (ci-K, 15 of 15, timed the same way), and 15 of 15 from fresh clones at d15eaa3 beside the top's detailed route (ci-L) at 550b76e beside the top's sign-off (ci-M), and at afe335f with nothing beside it (ci-N), and, with the scan gate refusal, the reset bypass proof and its refusal added, 18 of 18 from a fresh clone at 45d6687 at nice 10 beside the top's detailed route at 12 threads, in about 20 minutes from the clone to the log's last write (ci-O), and, with the line-end gap check's bad input added, 19 of 19 from a fresh clone at 36e8bec with an empty HOME at nice 10 beside the top's detailed route at 12 threads, in 29 minutes from the clone to the log's last write (ci-P).
- Full build and sign-off: `make signoff` builds both levels to GDS, runs `signoff run` on det_branch and then det_top, and runs the own checks. `make handoff` runs scripts/handoff/build_handoff.sh, which collects GDS, the branch abstract, Liberty for each corner checked against the routed branch's own timing, netlists with and without fill and taps, SPEF for each corner, the SDC by mode and a manifest under build/handoff (handoff-1 on the first-pass databases: 21 items failed, runs/handoff.rst). `THREADS` sets the thread count, 8 by default.
- Stages one at a time: `make branch-place`, `branch-cts`, `branch-grt`, `branch-route`, `branch-final`, `branch-gds`, `branch-final-views`, and the same with `top-`. `make branch-eco` runs the ECO stage, a threshold-voltage swap on the routed database judged afresh in a session of its own; the branch's finish stage takes its result (design(final_source) in the level's setup).
- Model and cases: `python3 -m pytest -q model` and `python3 model/gen_cases.py`.

build/ holds every result and is never committed. Each stage writes its database there and reruns only when the checksum of its inputs changes. The detailed route runs in rounds and keeps each round's database (route_partial.odb with the stage's stamp), so that `make` resumes a route stopped between rounds; the bounds are in flow/LEVEL/route_begin.tcl.
