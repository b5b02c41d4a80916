Memory map
==========

The detector had twelve 256x128 single-port macros. The memory release withdraws that macro, so every former instance is now one det_ram_256x128 rebank pair, which holds two fakeram_256x64 macros at the same address, read in the same cycle. Word bits 63:0 live in the low macro (u_lo) and bits 127:64 in the high macro (u_hi). The macro count went from 12 to 24, and no netlist of the design contains fakeram_256x128.

Each pair's read data leaves both macros after their clock-to-Q and is captured in the wrapper's flops at the next edge, as the former macro's was, so every read latency in cycles is unchanged. A bundle write beat carries one 64-bit lane and writes exactly one macro, so no store needs a write mask.

Instances
---------

Instance paths are given from det_top in Verilog hierarchy, and each pair contains u_lo.u_macro and u_hi.u_macro. The synthesized netlists keep the hierarchy but join a generate block and its instance into one escaped name, so the low macro of the first branch pair is u_branch0/u_store/pair_g[0].u_ram/u_lo/u_macro in the tools' notation.

.. list-table::
   :header-rows: 1
   :widths: 24 40 12 12 12

   * - Former instance
     - Rebank pair
     - Word bits
     - u_lo holds
     - u_hi holds
   * - bundle store, word bits 127:0
     - u_bundle.g_pair[0].u_ram
     - 127:0
     - lane 0
     - lane 1
   * - bundle store, word bits 255:128
     - u_bundle.g_pair[1].u_ram
     - 255:128
     - lane 2
     - lane 3
   * - bundle store, word bits 383:256
     - u_bundle.g_pair[2].u_ram
     - 383:256
     - lane 4
     - lane 5
   * - prior buffer
     - u_prior_buf.u_ram
     - 127:0
     - layers 2 and 3
     - layer 4
   * - branch b store, word bits 127:0
     - u_branch\ *b*.u_store.pair_g[0].u_ram
     - 127:0
     - lane 6
     - lane 7
   * - branch b store, word bits 255:128
     - u_branch\ *b*.u_store.pair_g[1].u_ram
     - 255:128
     - lane 8
     - lane 9

The last two rows stand for eight former instances, one pair of rows for each of u_branch0 to u_branch3. All four branch stores hold the same data, because lanes 6 to 9 are forwarded to every branch in the same cycle.

Macros
------

The table lists all 24 macros. Instance paths are those of the final netlists, which are flat: the hierarchy is joined with slashes, a generate block and its instance with a dot, and a branch macro is named from det_top through its copy. Word bits are those of the former 128-bit word. Read into gives the store word bits that macro bits 63:0 reach through the wrapper's read register, most significant first, under their names in the final netlists. Inside a branch that is the branch's own store_word. The two upper records of the prior buffer are never read and keep the pair's own name, read_word.

.. csv-table::
   :header: Instance, Macro, Word bits, Read into, Holds, Addresses
   :widths: 34, 12, 8, 26, 10, 10

   u_bundle/g_pair[0].u_ram/u_lo/u_macro, fakeram_256x64, 63:0, bundle_word[63:0], lane 0, "0 to 68, 128 to 196"
   u_bundle/g_pair[0].u_ram/u_hi/u_macro, fakeram_256x64, 127:64, bundle_word[127:64], lane 1, "0 to 68, 128 to 196"
   u_bundle/g_pair[1].u_ram/u_lo/u_macro, fakeram_256x64, 63:0, bundle_word[191:128], lane 2, "0 to 68, 128 to 196"
   u_bundle/g_pair[1].u_ram/u_hi/u_macro, fakeram_256x64, 127:64, bundle_word[255:192], lane 3, "0 to 68, 128 to 196"
   u_bundle/g_pair[2].u_ram/u_lo/u_macro, fakeram_256x64, 63:0, bundle_word[319:256], lane 4, "0 to 68, 128 to 196"
   u_bundle/g_pair[2].u_ram/u_hi/u_macro, fakeram_256x64, 127:64, bundle_word[383:320], lane 5, "0 to 68, 128 to 196"
   u_prior_buf/u_ram/u_lo/u_macro, fakeram_256x64, 63:0, prior_word[63:0], layer 2 and 3 records, 0 to 255
   u_prior_buf/u_ram/u_hi/u_macro, fakeram_256x64, 127:64, "{u_prior_buf/read_word[127:96], prior_word[95:64]}", layer 4 record, 0 to 255
   u_branch0/u_store/pair_g[0].u_ram/u_lo/u_macro, fakeram_256x64, 63:0, u_branch0/store_word[63:0], lane 6, "0 to 68, 128 to 196"
   u_branch0/u_store/pair_g[0].u_ram/u_hi/u_macro, fakeram_256x64, 127:64, u_branch0/store_word[127:64], lane 7, "0 to 68, 128 to 196"
   u_branch0/u_store/pair_g[1].u_ram/u_lo/u_macro, fakeram_256x64, 63:0, u_branch0/store_word[191:128], lane 8, "0 to 68, 128 to 196"
   u_branch0/u_store/pair_g[1].u_ram/u_hi/u_macro, fakeram_256x64, 127:64, u_branch0/store_word[255:192], lane 9, "0 to 68, 128 to 196"
   u_branch1/u_store/pair_g[0].u_ram/u_lo/u_macro, fakeram_256x64, 63:0, u_branch1/store_word[63:0], lane 6, "0 to 68, 128 to 196"
   u_branch1/u_store/pair_g[0].u_ram/u_hi/u_macro, fakeram_256x64, 127:64, u_branch1/store_word[127:64], lane 7, "0 to 68, 128 to 196"
   u_branch1/u_store/pair_g[1].u_ram/u_lo/u_macro, fakeram_256x64, 63:0, u_branch1/store_word[191:128], lane 8, "0 to 68, 128 to 196"
   u_branch1/u_store/pair_g[1].u_ram/u_hi/u_macro, fakeram_256x64, 127:64, u_branch1/store_word[255:192], lane 9, "0 to 68, 128 to 196"
   u_branch2/u_store/pair_g[0].u_ram/u_lo/u_macro, fakeram_256x64, 63:0, u_branch2/store_word[63:0], lane 6, "0 to 68, 128 to 196"
   u_branch2/u_store/pair_g[0].u_ram/u_hi/u_macro, fakeram_256x64, 127:64, u_branch2/store_word[127:64], lane 7, "0 to 68, 128 to 196"
   u_branch2/u_store/pair_g[1].u_ram/u_lo/u_macro, fakeram_256x64, 63:0, u_branch2/store_word[191:128], lane 8, "0 to 68, 128 to 196"
   u_branch2/u_store/pair_g[1].u_ram/u_hi/u_macro, fakeram_256x64, 127:64, u_branch2/store_word[255:192], lane 9, "0 to 68, 128 to 196"
   u_branch3/u_store/pair_g[0].u_ram/u_lo/u_macro, fakeram_256x64, 63:0, u_branch3/store_word[63:0], lane 6, "0 to 68, 128 to 196"
   u_branch3/u_store/pair_g[0].u_ram/u_hi/u_macro, fakeram_256x64, 127:64, u_branch3/store_word[127:64], lane 7, "0 to 68, 128 to 196"
   u_branch3/u_store/pair_g[1].u_ram/u_lo/u_macro, fakeram_256x64, 63:0, u_branch3/store_word[191:128], lane 8, "0 to 68, 128 to 196"
   u_branch3/u_store/pair_g[1].u_ram/u_hi/u_macro, fakeram_256x64, 127:64, u_branch3/store_word[255:192], lane 9, "0 to 68, 128 to 196"

scripts/checks/memory_map.py holds this table to the final netlists of both levels and runs with the post-layout checks. It finds every fakeram_256x64 of det_top and of each det_branch copy and fails on a macro missing from the table or a row without a macro. For each macro it follows every rd_out bit through buffers and inverters to the wrapper's read register of the same bit, then on to the store word bit of the table, and checks that bit against the word bits. For each pair it checks that both macros take ce_in, addr_in and wd_in from the same registers, bit for bit and in order, and have write enables of their own. Addresses are checked only for bit order, since which words are used is set by the logic in front of the pair. scripts/checks/memory_map_bad.sh runs the check on two read bits swapped in the branch netlist, two address bits crossed in one macro of a pair, the halves of a pair swapped in the table and a row left out, and passes only if each is refused.

Addresses
---------

The bundle stores and the branch stores use address 128 slot + bundle, so slot 0 takes words 0 to 68 and slot 1 words 128 to 196. Bundles 69 to 127 of each slot are never used by the carrier. A bundle word at one address spans all the pairs of its store, and lane n of bundle word (slot, bundle) is macro word 128 slot + bundle of the macro that holds lane n.

The prior buffer is a FIFO of 256 element records, and its pointers restart at 0 after a reset and at every flush. Record k of a configuration is therefore at address k mod 256. Its two halves are written in separate cycles, low macro first, and read together.

Lane layouts
------------

A channel entry H[a][l] (antenna a, layer l) is 20 bits, with I at entry bits 9:0 and Q at 19:10. Entry 4 (l - 1) + a starts at bit 20 (4 (l - 1) + a) of the 320-bit channel field, which is cut into lanes 0 to 4, so four entries are split over two lanes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Lane
     - Lane bits
     - Contents
   * - 0
     - 63:60
     - H[3][1], entry bits 3:0
   * - 0
     - 59:40
     - H[2][1]
   * - 0
     - 39:20
     - H[1][1]
   * - 0
     - 19:0
     - H[0][1]
   * - 1
     - 63:56
     - H[2][2], entry bits 7:0
   * - 1
     - 55:36
     - H[1][2]
   * - 1
     - 35:16
     - H[0][2]
   * - 1
     - 15:0
     - H[3][1], entry bits 19:4
   * - 2
     - 63:52
     - H[1][3], entry bits 11:0
   * - 2
     - 51:32
     - H[0][3]
   * - 2
     - 31:12
     - H[3][2]
   * - 2
     - 11:0
     - H[2][2], entry bits 19:8
   * - 3
     - 63:48
     - H[0][4], entry bits 15:0
   * - 3
     - 47:28
     - H[3][3]
   * - 3
     - 27:8
     - H[2][3]
   * - 3
     - 7:0
     - H[1][3], entry bits 19:12
   * - 4
     - 63:44
     - H[3][4]
   * - 4
     - 43:24
     - H[2][4]
   * - 4
     - 23:4
     - H[1][4]
   * - 4
     - 3:0
     - H[0][4], entry bits 19:16

The other lanes hold whole fields.

.. list-table::
   :header-rows: 1
   :widths: 10 18 36 36

   * - Lane
     - Lane bits
     - Field
     - Parts
   * - 5
     - 14a+13:14a
     - w1[a], a = 0 to 3
     - I at 6:0, Q at 13:7
   * - 5
     - 63:56
     - a1
     -
   * - 6, 7, 8
     - 16a+15:16a
     - w0[a] of layers 2, 3 and 4
     - I at 7:0, Q at 15:8
   * - 9
     - 14i+13:14i
     - g of layer i + 2, i = 0 to 2
     - I at 6:0, Q at 13:7
   * - 9
     - 42+7i+6:42+7i
     - gamma of layer i + 2, i = 0 to 2
     -
   * - 9
     - 63
     - not used
     -

The prior buffer word holds three 32-bit records, each with mean I at 9:0, mean Q at 19:10 and variance at 31:20.

.. list-table::
   :header-rows: 1

   * - Macro
     - Macro bits
     - Word bits
     - Contents
   * - u_prior_buf.u_ram.u_lo
     - 31:0
     - 31:0
     - layer 2 record
   * - u_prior_buf.u_ram.u_lo
     - 63:32
     - 63:32
     - layer 3 record
   * - u_prior_buf.u_ram.u_hi
     - 31:0
     - 95:64
     - layer 4 record
   * - u_prior_buf.u_ram.u_hi
     - 63:32
     - 127:96
     - written as 0
