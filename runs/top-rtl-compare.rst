det_top RTL compare of top-route-3
==================================

The whole sign-off run of top-route-3 proved the final det_top netlist equal to the RTL of d38cb92 at all 136 outputs, at 12,425 of 12,827 register next states, at every clock and reset and at all 2,164 macro inputs. It left 402 points to 64 random runs of 20,000 cycles, and these found 676 differences, the first at u_branch3/elem_addr[0] in cycle 0. We traced that difference to the start state of registers without reset that the design holds twice. The netlist's logic is not at fault, and neither the reset split at the branch stack nor the tie cells reach the pins that differ.

Cone of the first difference
----------------------------

In the final netlist the pin is driven by a buffer, an inverter and one flop::

    u_branch3/elem_addr[0] = net13791
    net13791            <- BUFx2_ASAP7_75t_L place13791 (A = pair_addr[8])
    pair_addr[8]        <- INVx1_ASAP7_75t_L u_bus_south/_740_ (A = u_bus_south/_307_)
    u_bus_south/_307_   <- SDFHx1_ASAP7_75t_L u_bus_south/elem_addr[0]$_DFF_P_ .QN
                           CLK u_bus_south/first_clk, D net13594, SE net16291

u_branch2 takes the same net. The RTL has the same structure: det_bus_stage loads elem_addr from bus_address on its first-beat clock gate and has no reset, as the specification asks of datapath registers (Clocks, resets and modes). The cone holds no reset net and no tie cell, so its value in cycle 0 is the start state of u_bus_south/elem_addr[0] and nothing else. A start state can differ only if the two designs do not hold the same register there.

Registers held twice
--------------------

The specification places one stage 2 copy between the west edges of each pair of branches (Top schedule and resets, Element bus and branch stores). Both copies load the same element bus and store forward words under the same enables, so these registers exist twice with the same next state:

.. list-table::
   :header-rows: 1

   * - Register of det_bus_stage
     - Bits
     - Reset
   * - elem_data
     - 256
     - none
   * - store_data
     - 64
     - none
   * - elem_addr
     - 8
     - none
   * - store_addr
     - 8
     - none
   * - store_lane
     - 2
     - none
   * - elem_valid, elem_first, store_we, branch_layers, branch_mod
     - 7
     - synchronous

cand_sym and cand_metric differ between the copies and are not duplicates. A Yosys read of the RTL of d38cb92 that merges equal cells (proc, flatten, opt_merge -share_all) folds every register of the table from one copy into the other and leaves u_bus_north with cand_sym and cand_metric only. The final netlist keeps both copies as placed, for example u_bus_north/elem_addr[0] and u_bus_south/elem_addr[0] as separate SDFHx1 cells.

The five registers without reset give 338 pin bits for each branch, and 2 x 338 = 676 is exactly the figure of the random compare, counted at the two branches of one pair. The seven reset bits are defined from the first reset edge on.

Lock-step simulation
--------------------

Run top-compare-1 built the bench at commit 0c0d4f5 in Verilator 5.046 with two designs driven by the same ports: the RTL of d38cb92 as dut, and the final netlist of top-route-3 (module renamed, branches from their RTL, cells from Liberty models and tb/scan_shift_cells.v). Each design started from its own random state (+verilator+rand+reset+2, seed 1). At every det_clk cycle we compared all outputs after the first reset, and all 382 input pins of each of the four branches.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Output differences
     - Last branch pin difference
     - First beat at the branch pins
     - Pin bits differing after the first beat and store write
   * - workload
     - 32,700
     - 0
     - 687
     - 688
     - 0
   * - modes
     - 8,183
     - 0
     - 347
     - 348
     - 0
   * - gaps
     - 4,737
     - 0
     - 427
     - 428
     - 0
   * - config_change
     - 2,621
     - 0
     - 407
     - 408
     - 0
   * - two_jobs
     - 3,538
     - 0
     - 967
     - 968
     - 0
   * - slot_rewrite
     - 1,905
     - 0
     - 427
     - 428
     - 0
   * - reset_det
     - 1,772
     - 0
     - 387
     - 388
     - 0
   * - reset_apb
     - 2,213
     - 0
     - 387
     - 388
     - 0
   * - reset_both
     - 3,464
     - 0
     - 357
     - 358
     - 0
   * - reset_xfer
     - 63,708
     - 0
     - 357
     - 358
     - 0
   * - regs
     - 2,573
     - 0
     - 1,757
     - 1,758
     - 0

In every run the branch pins differ from cycle 0 until the cycle before the first element's first beat reaches them, and never after. 1,159 of the 1,528 pin bits differ in that window in each run. The outputs never differ after reset. The backpressure run of the same bench pulses scan_en in functional operation, and there the netlist leaves the RTL at that cycle as the record det_top gate-level backpressure run describes.

Cause and fix
-------------

The 676 differences come from the start state of the 338 unreset bits that each stage 2 copy holds, a value that neither design defines before the first beat and that the branch reads only with elem_valid or store_we. They do not come from the netlist's logic, and no flow step made them: the reset split and the tie cells lie outside the cone. No change to the netlist, the flow or the RTL follows from this trace. The pending row for the random compare can give this cause in place of "cause not traced".

Not covered
-----------

- The lock-step runs start the two designs from independent random states, not from matching ones as the compare does, and compare the top only. The branches ran from their RTL in both designs.
- The 402 points left to simulation (the list stage's cancel products, the prior converter's dimension products and the prior record bits) were covered by the outputs of the eleven runs, not point by point.
- The RTL has since changed (commit 5a26e8a). This trace applies to top-route-3 and d38cb92, and a new final netlist needs its own compare.
