# VIRGA-DET

VIRGA-DET is the 4x4 list-based soft-cancellation MIMO detector of an NR handset modem, one instance per downlink carrier, in ASAP7 at 1.06 GHz. It takes one resource element every 10 cycles (QPSK to 256QAM, up to four layers) and returns extrinsic LLRs at a fixed latency. This release is rebuilt for the memory release that withdraws the 256x128 SRAM: the twelve former instances now sit on 24 fakeram_256x64 macros in rebank pairs, with no change of latency in cycles. det_top holds the ports, the list stage, the merge and eight SRAMs. det_branch is hardened once and placed four times, each copy with four SRAMs.

![det_branch after detailed placement (branch-place-2)](runs/branch_place.png)

The design is **not signed off**. Both levels are built at full size, det_branch to detailed placement and det_top to global placement. Nothing has been routed yet, and timing is not closed at either level.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Element interval under full load | 10 cycles | 10 | testbench workload run, 0822ae1 |
| Latency, first sample beat to last LLR beat | at most 120, fixed | 73, spread 0 (68 before the list stage was pipelined) | testbench workload run, this commit |
| LLRs against the bit-exact model | every beat | all twelve runs pass | `signoff --only design,bench`, fd79119 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | top 30/30, 20/20; branch 28/30, 19/20 | `signoff --only mutants`, fd79119 |
| Coverage, lines and branches | 90% | top 97.9%, 96.9%; branch 94.6%, 90.9% | `signoff --only coverage`, fd79119 |
| Withdrawn macro in any netlist | none | none in either synthesized netlist | scripts/tech/check_withdrawn_macro on top-place-2 and branch-place-2 netlists |
| det_clk at SS, setup | WNS 0 at 0.943 ns | det_branch -75.6 ps after placement; det_top -1,014.9 ps after global placement (est.) | branch-place-2, top-place-2 |
| Cells, det_branch | planned 28,000 (limit 84,000 synthesized) | 89,765 synthesized, 97,013 placed; 68,972 synthesized with Booth recoding | branch-place-2, synth-booth-1 |
| Cells, det_top own logic | planned 18,000 (limit 54,000 synthesized) | 73,604 synthesized | top-place-2 |
| Partition utilization | 54% | 57.0% | branch-place-2 |
| Channels between partitions | at most 12 um | 12 um, blocked for placement | top-place-2 floorplan |
| SLVT share | at most 25% | 0% (no swap yet) | branch-place-2 |
| Constraints against the limits | every mode and corner | signoff --early PARTIAL: det_top sdc 30/30, constrained 16/16, exceptions 2/2 | synthesized netlist of top-place-2 |
| Hold, port budgets, IR drop, DRC, LVS | see the specification | not run | |

Top figures rest on an estimated view of the unrouted branch and are estimates. Every macro figure rests on the typical-only SRAM view.

## What is open

- Long paths: the branch's phase-decoded operand select into the reciprocal operands, and det_list's multiply and accumulate in one cycle. The branch RTL is now pipelined (+168 ps unplaced on a netlist synthesized as synth-booth-1) and not yet placed, and det_list is now pipelined as well (+179.5 ps unplaced, latency 73), also not yet placed (runs/branch-place.rst, runs/top-place.rst).
- Size: the placed runs mapped multipliers without Booth recoding. Synthesis now uses it, and the branch falls to 68,972 cells (synth-booth-1), not yet placed. The top's own logic is four times its planned size, so its strips around the branch column are too narrow and its detailed placement stops on utilization.
- The gain clamp at 248/256 caps a layer's SINR at 15 dB, so 256QAM LLRs are weak and four-layer 64QAM misses the model's bit error bound. These are listed as expected failures in model/test_model.py.
- Clock tree, routing, GDS, views, the full sign-off and the project's own post-layout scripts have not been run. signoff/pending lists each miss.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog RTL, one module per file |
| tb/ | the top-level testbench and the overwriting SRAM model |
| model/ | the bit-exact reference model, a floating-point reference and the case generator |
| tests/cases/ | testbench vectors written by model/gen_cases.py |
| constraints/ | SDC for func, shift and capture at both levels |
| flow/ | the Tcl flow library and each level's setup, floorplan, grid and clock files |
| scripts/ | technology setup, the withdrawn-macro check, the floorplan and scan target check, CI |
| signoff/ | sign-off configurations, locked limits and the pending list |
| doc/ | specification, interface notes, memory map and design review |
| runs/ | the table of runs and their records |

## Tools and commands

The project needs the machine's `signoff` command, OpenROAD, Yosys, Verilator, Icarus Verilog, Python 3 with NumPy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Only `SIGNOFF PASS` from `signoff` counts as signed off.

- Test command (CI): `make ci`. It runs the model tests, `signoff run --only lock,design,bench,mutants` at both levels, the branch flow through global placement and stitching, the top's synthesis, the withdrawn-macro check, `signoff run --early` at both levels and the floorplan and scan target check, and ends with a line `N passed, N failed`.
- Placement of both levels: `make place` (`THREADS` sets the thread count, 8 by default).
- Model and cases: `python3 -m pytest -q model` and `python3 model/gen_cases.py`.

build/ holds every result and is never committed. Each stage writes its database there and reruns only when the checksum of its inputs changes.
