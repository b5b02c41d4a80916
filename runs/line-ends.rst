Line ends and the bent M6 shape
===============================

A build from a clean checkout of 98ade55 gave a det_top GDS with a bent M6 shape at (69.606, 167.168) and (69.606, 167.200) um, which breaks the kit's M6.AUX.3 rule (M6 may not bend). The sign-off DRC runs its deck on a sample of the die's 10 um windows (49 of the branch's 243, a fifth of the top's), and the default draw leaves that place out; `--seed 10` takes it in. The same deck also misses gaps at short edges, so we measure those ourselves over the whole die.

The bent M6 shape
-----------------

The place lies 0.54 um inside u_branch2's west edge (69.066 um), where the branch's M6 supply straps begin (x 0.54 um in the branch, y 71.493 to 71.781 um for this one, read from branch-route-11's GDS). One of the 10 M6 shorts that top-route-11 left inside the branch outlines, net16792's wire at y 167.168 to 167.200 um, runs from the edge onto that strap, and in the merged GDS the two form one polygon with a 32 nm step at the strap's end, which is the bend. LVS of top-signoff-2 reported the same overlap as the short from VDD to net16792 at 69.763, 167.184 um.

Global route planned those wires. M6 is obstructed over the whole branch outline in the detailed router's abstract, so a drop from M7 to M6 is legal only west of the edge. With the M7 keep-out reaching 0.3 um east of the edge, the gcell column that holds the edge (68.97 to 69.54 um) kept M7 only on its three tracks inside the outline (69.392 to 69.52 um), and the M6 region adjustment over the branch still left M6 capacity inside the outline. A global route of the placed top without repair (top-place-20) read the guides at the four west edges:

.. list-table::
   :header-rows: 1

   * - Global route probe
     - top-grt-probe-11 (as committed)
     - top-grt-probe-12 (the fix)
   * - Nets with M6 guides in the first gcell column wholly inside a west edge
     - 2 (net14074, net14842, u_branch2)
     - 0
   * - Nets with M7 guides within 1.1 um inside a west edge
     - 3
     - 0
   * - M7 guides over the branches
     - 42
     - 40
   * - M6 capacity
     - 785,412
     - 772,485
   * - Overflow
     - 0
     - 0

net14842, for one, runs on M6 from 68.40 to 70.11 um at y 133 um, climbs to M7 in the column at 69.54 to 70.11 um and runs north over u_branch2 to y 181 um, all of it a drop that the detailed router can only make inside the outline.

The fix (flow/det_top/grt_begin.tcl, ea68299) gives each branch outline an M6 obstruction of the top's own beside the region adjustment, which takes the capacity track by track and leaves M7 open above, and takes the M7 keep-out to the last track within 0.6 um east of the west edge, more than a gcell, so that the column holding the edge has no M7 track inside the outline.

Gaps at short edges
-------------------

As read in the flow's KLayout deck, the M2 and M3 spacing rules S.3 and S.4-5 keep only the markers that touch no edge over 36 or 24 nm, and a tip-to-tip or tip-to-side marker touches the long sides of its wires; the M5 and M7 rules for line ends on adjacent tracks grow the shapes along the track rather than across it. scripts/checks/short_edge_gaps.py therefore measures, over the whole die with the projection metric, the design rule manual's M1-M3 spacings on M2 and M3 (tip-to-side 25 nm, tip-to-tip 27 nm for edges of 24 to 36 nm and 31 nm otherwise) and the 40 nm between line ends on the same and adjacent tracks on M4 to M7. It refuses a small GDS with one gap under each limit and passes the same pairs at the limits (short_edge_gaps_bad.sh, in CI).

The branch was rebuilt by make on the committed scripts (branch-cts-12, branch-grt-13, branch-route-11: 12,553, 1,598, 1,136, 31 and 0 violations after its five passes in 5,167 s at 8 threads, 276,223 um of wire, peak 21.3 GB; branch-eco-15). On its GDS the check read (short-edge-gaps-branch-1)::

    FAIL  M3 S.2 tip-to-side: 3,764 gaps under 25 nm, worst 21.0 nm at (232.984, 21.060) um
    PASS  M3 S.4 tip-to-tip: 7,393 pairs under 62 nm measured, smallest gap 32.0 nm
    PASS  M4 S.3 adjacent-track line ends: 988 pairs under 80 nm measured, smallest gap 40.0 nm

Every one of the 3,764 is the west side of a supply via stack's M3 pad, 21 nm from a signal wire on the next M3 track. The grid puts a 1 x 3 VIA23 under a 1 x 2 VIA34 where an M5 strap crosses an M2 rail and fills the two M3 pads to their bounding box, 90 by 34 nm, so the pad's sides are short edges. The router keeps the technology LEF's 18 nm from them.

The ECO stage now trims such a stack (flow/lib/supply_pads.tcl, 46c4371): its VIA23 keeps as many cut columns as fit under the VIA34's M3 pad, two, and the fill goes, so the stack's M3 is the VIA34's pad of 80 by 34 nm, 26 nm from that wire. On the branch it trimmed 26,011 stacks (branch-eco-16), and the check then passed all 14 items (short-edge-gaps-branch-2, smallest M3 tip-to-side gap 26.0 nm). `signoff run signoff/det_branch.toml -j 4 --record` on the result ended SIGNOFF PASS with 27 checks passing (branch-signoff-11):

.. list-table::
   :header-rows: 1

   * - Branch
     - branch-signoff-10 (branch-route-10)
     - branch-signoff-11 (branch-route-11, pads trimmed)
   * - Setup, hold (ps)
     - +17.8, +3.1
     - +18.4, +3.1
   * - Static drop VDD, VSS
     - 0.337%, 0.286%
     - 0.348%, 0.297%
   * - Power (mW)
     - 31.4
     - 31.4
   * - M3 tip-to-side gaps under 25 nm (own check)
     - not run
     - 0 (3,764 before the trim)

The two VIA23 cuts where there were three raise the static drop by about 0.01% of the supply on each net, within the 0.5% limit. The trim changed the routed branch's timing views by about 0.02 fF on some port capacitances, so the top's tree stage was run again on them.

The top on the rebuilt branch
-----------------------------

The top was built by make on the committed scripts from synthesis (top-place-20: WNS +3.2 ps, 83,639 cells and 29 port buffers) and, once the branch's trimmed views were written, from its tree stage on (an earlier tree stage on the untrimmed views was stopped). The tree stage (top-cts-31, 2,154 s) read setup -39.3 ps and hold +10.0 ps with 8,389 HB cells, as top-cts-29 did, and global route with the west-edge fix (top-grt-23, 1,298 s) read setup +0.2 ps, TNS 0 and hold +5.1 ps with no overflow, M3 the fullest layer at 34.5%. Its guides, read back from the saved database, hold no M7 within 1.1 um inside any west edge and no M5 or M6 in a gcell wholly inside a branch except in the columns that straddle the branches' east edge (331.74 to 332.31 um against the edge at 331.83 um), where the guides also lay on top-route-11 without a marker.

Its detailed route (top-route-12, 12 threads, one round of at most 64 passes) wrote its report after the second pass 2 h 21 min after it started, with 2,671 violations (823 end-of-line keep-outs, 461 metal spacings, 215 shorts), against 2,749 after top-route-11's second pass about an hour in. The route ran beside CI for its first 30 minutes and alone after; why its first passes took more than twice as long was not traced. 

The route ended at zero after its fifth pass, in 14,097 s (top-route-12: 2,671, 1,565, 25 and 0 violations after its second to fifth passes). The ECO stage (top-eco-3) swapped 977 cells faster and 44 slower (setup -24.9 ps on 37 endpoints before the swap, hold +5.1 ps in its session after) and trimmed 23,483 supply via stacks. On the top's GDS the line-end gap check read (short-edge-gaps-top-1, 290 s)::

    PASS  M3 S.2 tip-to-side: 58,212 pairs under 50 nm measured, smallest gap 26.0 nm
    FAIL  M4 S.2 same-track line ends: 337 gaps under 40 nm, worst 30.0 nm at (331.797, 329.244) um
    FAIL  M4 S.3 adjacent-track line ends: 24 gaps under 40 nm, worst 19.0 nm at (69.094, 313.140) um
    PASS  M7 S.3 adjacent-track line ends: 409 pairs under 80 nm measured, smallest gap 63.0 nm

All 337 same-track gaps lie at the branches' east edge and all 24 adjacent-track gaps at their west pin edge, where top wires end against the branch's own M4 shapes; they are listed in signoff/pending and were not traced further. `signoff run signoff/det_top.toml -j 8 --record` on this layout (top-signoff-3, 97 minutes beside the seed-10 drc run) ended SIGNOFF FAIL with 24 checks passing, failing only on the det_top:routing and det_top:lvs rows under which nothing failed any more: in that run lvs found no short and no open and routing found no marker, no short and no open, so the det_top:lvs and det_top:routing rows went; slack passed 63 of 63 items (setup +11.9 ps at SS, hold +5.1 ps at FF), drc passed on 289 of the die's 1,443 windows, and ir (1.50%), power (200.3 mW), mutants and the function checks passed. clocks (port register skew 117.7 ps at SS, 22 clock pins over 60 ps at TT), electrical (34 slew pins at SS) and rtl (the tool row) stay open. `signoff run --only drc --seed 10`, whose windows take in the place of the bend, was started beside it. The rest of both runs had not ended when this record was written.

Not run or not measured
-----------------------

- The check leaves out M1, M8 and M9, the M4-M7 rules for line ends that share a parallel run on adjacent tracks (S.4 and S.5), corner-to-corner spacing and gaps to the SRAMs' pins, whose cells are empty in the GDS.
- Bends elsewhere in the die are judged only in the windows that sign-off's DRC draws.
- The drc run with `--seed 10` on top-route-12 had not ended when this record was written. In its place a probe read top-route-12's GDS (m6-edge-probe-1): merged, the M6 between x 68.5 and 71.0 um over the die's height is 531 rectangles and no other shape, and at the place of the bend only the branch's two supply straps remain, both rectangles from 69.606 um east. This is a reading of the layout, not a rule check.
