# VIRGA-DET

VIRGA-DET is the 4x4 list-based soft-cancellation MIMO detector of an NR handset modem, one instance per downlink carrier, in ASAP7 at 1.06 GHz. It takes one resource element every 10 cycles (QPSK to 256QAM, up to four layers) and returns extrinsic LLRs at a fixed latency. This release is rebuilt for the memory release that withdraws the 256x128 SRAM: the twelve former instances now sit on 24 fakeram_256x64 macros in rebank pairs, with no change of latency in cycles. det_top holds the ports, the list stage, the merge and eight SRAMs. det_branch is hardened once and placed four times, each copy with four SRAMs.

![det_branch after routing (branch-route-2)](runs/branch_route.png)

![det_top after routing (top-route-3)](runs/top_route.png)

The design is **not signed off**. det_branch is routed, streamed to GDS and judged by a whole `signoff run` in every mode and corner, which ends SIGNOFF OPEN: 25 checks pass, and four unbuffered input ports and clock pin slew at TT on 14 pins stay open on the pending list (branch-route-2, figures in runs/signoff.csv). det_top is routed (top-route-3, rebuilt on branch-route-2, 22 router violations left), streamed to GDS with the branch's layout, and judged by a whole `signoff run` in every mode and corner, which ends SIGNOFF OPEN: 18 checks pass and every miss stands on the pending list (runs/top-route.rst). Its port registers spread over about 325 ps of clock arrival, and nets that cross the branch stack run unbuffered, so it misses setup by 212.1 ps and hold by 245.1 ps at SS. The RTL is frozen at commit d38cb92.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Element interval under full load | 10 cycles | 10 | testbench workload run, branch sign-off run of branch-route-2 |
| Latency, first sample beat to last LLR beat | at most 120, fixed | 73, spread 0 | same |
| LLRs against the bit-exact model | every beat | all twelve top runs and both det_branch runs pass | `signoff run` of det_branch, branch-route-2 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | top 30/30, 20/20 (`signoff --only bench,mutants`, d3fd760); branch 30/30, 20/20 | branch: whole sign-off run of branch-route-2 |
| Coverage, lines and branches | 90% | top 99.3%, 98.8% (`signoff --only coverage`, d3fd760); branch 100%, 98.9% | branch: whole sign-off run of branch-route-2 |
| det_branch setup at SS, routed | WNS 0 at 0.943 ns | +16.3 ps (signoff, extracted) | branch-route-2 |
| det_branch hold, routed | 0 | +0.98 ps, worst of every mode and corner | branch-route-2 |
| det_top setup at SS | WNS 0 | -212.1 ps routed (signoff), -212.7 ps flat (own check), met at TT; -113.9 ps after detailed placement (est.) | top-route-3, top-place-7 |
| det_top hold | 0 | -245.1 ps at SS, -185.4 ps at FF in func, -285.5 ps in shift (signoff) | top-route-3 |
| det_top mean register insertion, det_clk, SS | near the branch's 317 ps | 649.8 ps (tree stage); 598.9 ps routed, port registers 388.4 to 713.1 ps | top-cts-4, top-route-3 |
| det_top port register skew, det_clk | at most 47.2 ps | 205.5 ps at SS (signoff) | top-route-3 |
| SRAM clock lead, branch | 70 to 90 ps at SS, at least 40 at FF | 58.4 to 99.4 ps at SS, 16.6 to 51.8 ps at FF (own check, no derates) | branch-route-2 |
| Cells, det_branch | planned 69,000 (limit 84,000 synthesized) | 69,016 synthesized, 66,626 routed buffers and ties aside | branch-route-2 |
| Cells, det_top own logic | limit 54,000 synthesized | 82,180 synthesized; 79,163 routed, buffers and ties aside | top-route-3 |
| Partition utilization | 54% | 57.1% after routing | branch-route-2 |
| Channels between partitions | at most 12 um | 11.99 um, blocked for placement | layout_targets on top-route-3 |
| SLVT share | at most 25% | 0% at both levels and overall | layout_targets on top-route-3 and branch-route-2 |
| IR drop, det_branch | at most 0.5% | VDD 0.372%, VSS 0.359% | branch-route-2 |
| IR drop, det_top | at most 2.5% | VDD 3.55%, VSS 3.74% | top-route-3 |
| DRC, LVS, antenna, routing, grid, macros | clean | pass (antenna N/A: the kit has no rules) | branch-route-2 |
| DRC, LVS, routing, det_top | clean | DRC pass (no marker in the windows the deck ran); LVS: no short, 20 untapped n-wells; 15 router violations; grid and macros pass, antenna N/A | top-route-3 |
| Power, det_branch workload | estimate | 31.5 mW | branch-route-2 |
| Power, det_top with four branches, workload | estimate | 200.1 mW | top-route-3 |
| Withdrawn macro in any netlist | none | none in either synthesized or either routed netlist | layout_targets on top-route-3 and branch-route-2 |

Top figures at placement rest on the placed branch's estimated view and are estimates; from the clock tree on, the top is timed with the routed branch's views. Every macro figure rests on the typical-only SRAM view.

## What is open

signoff/pending lists every miss with its figure. The main ones:

- det_top (top-route-3): the branch stack (four 250 um wide blocks whose channels are blocked for placement) lies between the west region and the east strip. Nets that cross it run 250 um or more without a repeater, which gives 196 slew misses up to 1.07 ns and puts the reset's crossing at the head of the setup misses; the clock tree spreads the port registers from 388 to 713 ps, which gives setup -212.1 ps and hold -245.1 ps at SS and 205.5 ps of port register skew. Subtrees of their own for the north band and the east strip (top-cts-3) left the east strip about 300 ps late and were set aside; the next step is a repeater and layer plan for the crossings and a tree that balances the east strip by delay rather than by an early tap. The layout keeps 15 router violations (seven at the SRAM column's M4 pins), 20 n-wells and 331 cells without a near tap beside the channel mouths (top-place-7 predates the floorplan's row-stretch taps), and IR drop of 3.55% and 3.74% against 2.5%. The final netlist fails one gate-level bench run (backpressure), whose scan port step pulses scan_en and so, in the stitched netlist, also shifts the chains (the likely cause, read from the bench), and the RTL random compare, for a cause not yet traced. The top's own logic is 82,180 cells against the 54,000 limit.
- The RTL is frozen at commit d38cb92 (specification, RTL freeze). The placed and clock-tree runs of det_top called for no RTL change, because their worst paths lie in the crossing of the branch stack and not in the logic.
- det_branch (branch-route-2): four input ports meet logic without a buffer (elem_first, elem_valid, rst_n, store_we), since the flow buffers no port of the branch, and clock pin slew at TT reaches 112.25 ps on 14 of 5,734 pins (u_chain/u_e24), against 60 ps; the leaf nets were not traced. The tie and scan input misses of branch-route-1 are gone: synthesis now gives each constant bit its own tie cell, and the functional SDC keeps hold timed from the scan inputs.
- The branch's SRAM clock leads are 58.4 to 99.4 ps at SS and 16.6 to 51.8 ps at FF (branch-route-2), against 70 to 90 ps and at least 40 ps. Counting wire length in the lead search did not lift the FF leads; why they shrink more than the register insertion does at FF was not traced. Hold at the macro inputs is repaired by the flow.
- In the stitched top netlist scan_out follows the last flop of each chain, which has no reset, so the four-state check finds it unknown after reset.
- The gain clamp at 248/256 caps a layer's SINR at 15 dB, so 256QAM LLRs are weak and four-layer 64QAM misses the model's bit error bound. These are listed as expected failures in model/test_model.py.

## Own checks

These scripts measure what `signoff` does not. Each refuses a bad input (scripts/checks/bad_post_layout.sh, scan_shift_bad.sh, four_state_bad.sh, bad_input.sh), and scripts/checks/post_layout.py runs them on the final outputs and holds their misses to the pending list.

| Script | What it checks | Last result |
|---|---|---|
| flat_timing.py | setup and hold across the hierarchy in sta, both final netlists with each branch copy's SPEF by -path, every mode at SS and FF | func setup -212.7 ps at SS, hold -254.2 ps at SS and -191.8 ps at FF, shift hold -283.6 ps; 2,772 drivers without parasitics (top-route-3 with branch-route-2) |
| port_clock.py | skew and insertion at the port registers, SRAM clock lead at SS and FF | det_branch 15 passed, 6 failed (leads), branch-route-2; det_top port registers 388.4 to 713.1 ps at SS, 7 lead misses, top-route-3 |
| layout_targets.py | partition utilization, channel widths, pin sides, SLVT share, withdrawn macro | 21 passed, 1 failed (branch utilization), top-route-3 with branch-route-2 |
| scan_shift.sh | a shift through every chain of the netlist with cell models | det_branch 4 of 4 chains, det_top 21 of 21, both on the routed netlists (top-route-3, branch-route-2) |
| four_state.sh | no unknown control output after reset in Icarus | RTL 11 of 11; routed top netlist 10 of 11 (scan_out), top-route-3 |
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
- Stages one at a time: `make branch-place`, `branch-cts`, `branch-grt`, `branch-route`, `branch-final`, `branch-gds`, `branch-final-views`, and the same with `top-`. `make branch-eco` runs the ECO stage, which the finish stage does not take yet, because its detailed route stops on a pin without an access point (branch-eco-1 and branch-eco-2). For the branch it now takes every signal wire off and reroutes on the global route's guides (design(eco_reroute)); that has not been run yet.
- Model and cases: `python3 -m pytest -q model` and `python3 model/gen_cases.py`.

build/ holds every result and is never committed. Each stage writes its database there and reruns only when the checksum of its inputs changes.
