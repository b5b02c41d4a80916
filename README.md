# VIRGA-DET

VIRGA-DET is the 4x4 list-based soft-cancellation MIMO detector of an NR handset modem, one instance per downlink carrier, in ASAP7 at 1.06 GHz. It takes one resource element every 10 cycles (QPSK to 256QAM, up to four layers) and returns extrinsic LLRs at a fixed latency. This release is rebuilt for the memory release that withdraws the 256x128 SRAM: the twelve former instances now sit on 24 fakeram_256x64 macros in rebank pairs, with no change of latency in cycles. det_top holds the ports, the list stage, the merge and eight SRAMs. det_branch is hardened once and placed four times, each copy with four SRAMs.

![det_branch after routing (branch-route-1)](runs/branch_route.png)

The design is **not signed off**. det_branch is routed, streamed to GDS and judged by a whole `signoff run` in every mode and corner: 23 checks pass, and slew, hold, IR drop and clock slew stay open on the pending list (branch-route-1, second run, figures in runs/signoff.csv). det_top has its clock tree and global route (top-cts-2, top-grt-1, no overflow), but its registers spread over 510 ps of clock arrival, so it misses setup by 306.4 ps and hold by 318.6 ps. Its detailed route had not finished when this state was recorded, and it has no GDS or sign-off run yet. The RTL is frozen at commit d38cb92.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Element interval under full load | 10 cycles | 10 | testbench workload run, branch sign-off run of branch-route-1, 5b5c45a |
| Latency, first sample beat to last LLR beat | at most 120, fixed | 73, spread 0 | same |
| LLRs against the bit-exact model | every beat | all twelve top runs and both det_branch runs pass | `signoff run` of det_branch, branch-route-1 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | top 30/30, 20/20; branch 30/30, 20/20 | `signoff --only bench,mutants`, d3fd760 |
| Coverage, lines and branches | 90% | top 99.3%, 98.8%; branch 97.9%, 95.7% | `signoff --only coverage`, d3fd760 and branch-route-1 |
| det_branch setup at SS, routed | WNS 0 at 0.943 ns | +31.3 ps (signoff, extracted) | branch-route-1 |
| det_branch hold, routed | 0 | -36.7 ps on scan_in[3] in shift mode | branch-route-1 |
| det_top setup at SS | WNS 0 | -110.1 ps after detailed placement (est.); -286.4 ps after the clock tree; -306.4 ps at global route | top-place-6, top-cts-2, top-grt-1 |
| det_top hold | 0 | -318.6 ps at global route | top-grt-1 |
| det_top mean register insertion, det_clk, SS | near the branch's 332 ps | 664.9 ps, registers from 346.4 to 856.7 ps | top-cts-2 |
| SRAM clock lead, branch | 70 to 90 ps at SS, at least 40 at FF | 67.2 to 80.5 ps at SS, 12.4 to 33.5 ps at FF (own check, no derates) | branch-route-1 |
| Cells, det_branch | planned 69,000 (limit 84,000 synthesized) | 68,968 synthesized, 74,804 routed | branch-route-1 |
| Cells, det_top own logic | limit 54,000 synthesized | 82,182 synthesized | top-place-5 |
| Partition utilization | 54% | 57.0% after routing | branch-route-1 |
| Channels between partitions | at most 12 um | 11.99 um, blocked for placement | top-place-5 |
| SLVT share | at most 25% | 0% at both levels | branch-route-1, top-place-5 |
| IR drop, det_branch | at most 0.5% | VSS 0.525%, VDD within | branch-route-1 |
| DRC, LVS, antenna, routing, grid, macros | clean | pass | branch-route-1 |
| Power, det_branch workload | estimate | 31.5 mW | branch-route-1 |
| Withdrawn macro in any netlist | none | none in either synthesized netlist or the routed branch netlist | layout_targets on branch-route-1 |

Top figures rest on estimated views and are estimates. Every macro figure rests on the typical-only SRAM view.

## What is open

signoff/pending lists every miss with its figure. The main ones:

- det_top: detailed route, GDS and the whole sign-off run are not done. The branch stack (four 250 um wide blocks whose channels are blocked for placement) lies between the west region and the east strip. Every net and clock branch that crosses it runs 250 um or more without a repeater, and the legalizer moves buffers that the resizer drops over the blocks up to 125 um away. The synchronized reset is now split at the stack with a repeater at each mouth of the middle channel (top-place-6, -110.1 ps placed, from -139.7 ps). The second clock tree (top-cts-2, runs/top-route.rst) takes the clock gates into the register tree and brings the mean insertion from 872.5 to 664.9 ps, but the registers still spread from 346.4 to 856.7 ps, which gives -286.4 ps setup and -308.0 ps hold after 14,718 hold buffers. The next tree is a planned trunk with one subtree per region and the east fed along the north band. The top's own logic is 82,182 cells against the 54,000 limit.
- The RTL is frozen at commit d38cb92 (specification, RTL freeze). The placed and clock-tree runs of det_top called for no RTL change, because their worst paths lie in the crossing of the branch stack and not in the logic.
- det_branch: the routed layout keeps 123 slew misses on tie nets that synthesis shares across a module, and hold misses of up to 36.7 ps at the scan inputs in shift mode. The placement stage now gives every load its own tie cell, and an ECO stage repairs both on the routed database, but both runs stopped in detailed route on a pin without an access point (DRT-1231), the second after the wires of every moved cell were taken off, so neither fix is in a layout yet (runs/branch-route.rst). Clock pin slew at TT is 66.2 ps against 60 on 7 pins, IR drop on VSS is 0.525% against 0.5%, and utilization is 57.0% against 54%, mostly from the hold buffers on the scan inputs.
- The SRAM clock lead at FF is 12 to 34 ps against the planned 40 ps. The macro's clock path ends on a long unbuffered wire, whose delay does not scale at FF. Hold at the macro inputs is repaired by the flow.
- In the stitched top netlist scan_out follows the last flop of each chain, which has no reset, so the four-state check finds it unknown after reset.
- The gain clamp at 248/256 caps a layer's SINR at 15 dB, so 256QAM LLRs are weak and four-layer 64QAM misses the model's bit error bound. These are listed as expected failures in model/test_model.py.
- The top is floorplanned against the placed branch's abstract, whose obstructions end 0.3 um lower on the north edge than the routed branch's.

## Own checks

These scripts measure what `signoff` does not. Each refuses a bad input (scripts/checks/bad_post_layout.sh, scan_shift_bad.sh, four_state_bad.sh, bad_input.sh), and scripts/checks/post_layout.py runs them on the final outputs and holds their misses to the pending list.

| Script | What it checks | Last result |
|---|---|---|
| flat_timing.py | setup and hold across the hierarchy in sta, both final netlists with each branch copy's SPEF by -path, every mode at SS and FF | not run on final outputs: no routed top (top-grt-1 is the last finished top stage) |
| port_clock.py | skew and insertion at the port registers, SRAM clock lead at SS and FF | det_branch 16 passed, 5 failed (leads), branch-route-1 |
| layout_targets.py | partition utilization, channel widths, pin sides, SLVT share, withdrawn macro | 20 passed, 1 failed (branch utilization), branch-route-1 with top-place-5 |
| scan_shift.sh | a shift through every chain of the netlist with cell models | det_branch 4 of 4 chains on the routed netlist; det_top 21 of 21 on the stitched netlist |
| four_state.sh | no unknown control output after reset in Icarus | RTL 11 of 11; stitched top netlist 10 of 11 (scan_out) |
| floorplan_targets.py | placed database against the floorplan and scan plan | det_branch 37 of 37 |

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

The project needs the machine's `signoff` command, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with NumPy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

- Test command (CI): `make ci`. It runs the model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the branch flow through stitching, the top's synthesis, the withdrawn-macro check, `signoff run --early` at both levels, the floorplan and scan target check and the short four-state and scan shift checks, and ends with a line `N passed, N failed`.
- Full build and sign-off: `make signoff` builds both levels to GDS, runs `signoff run` on det_branch and then det_top, and runs the own checks. `make handoff` collects GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels under build/handoff. `THREADS` sets the thread count, 8 by default.
- Stages one at a time: `make branch-place`, `branch-cts`, `branch-grt`, `branch-route`, `branch-final`, `branch-gds`, `branch-final-views`, and the same with `top-`. `make branch-eco` runs the ECO stage, which the finish stage does not take yet, because its detailed route stops on a pin without an access point (branch-eco-1 and branch-eco-2).
- Model and cases: `python3 -m pytest -q model` and `python3 model/gen_cases.py`.

build/ holds every result and is never committed. Each stage writes its database there and reruns only when the checksum of its inputs changes.
