==================================================================
r30: Both Levels Built from a Clean Checkout of 2212ca1
==================================================================

Commit 2212ca1 (the changes traced in r29: the top's clock leaves at their
registers, the ECO stage's repair read on the extraction, lockup latches in
the partition), cloned into an empty folder and built by one
``make signoff NUM_CORES=8`` (07:42 to 10:31, 2 h 49 min). Beside it ran,
for parts of the time, the trial routes of r29 at four threads and
continuous integration on a clean clone of 2212ca1 (niced; passed in
19 min 16 s). Stage times (s):

.. code-block:: text

   esch_part  synth 115  floorplan 42  gpl 204  place 57  cts 79   grt 239  route 2047  final 63  eco 735
   esch_top   synth 29   floorplan 43  gpl 103  place 65  cts 592  grt 195  route 1389  final 69  eco 876

`make signoff` ended with an error for two reasons, neither in the
layouts:

- The top's whole sign-off run ended SIGNOFF FAIL with 28 checks passed,
  mutants OPEN (its tool row) and `clocks` failed on one item: "nothing
  fails under the pending row esch_top:clocks: remove the row". The
  clock-pin slew at TT, which r27 failed, is now at most 42.1 ps
  (`u_ingress.port_data[88]`), with no pin over 60 ps. Commit dadf8fb
  takes the row out.
- `make measure` stopped on the floorplan check of the final partition:
  it read the two lockup latches as plain registers (`scan_flops`) and its
  chain trace stopped at them (`scan_chains`: chains 2 and 3 ending
  nowhere, 333 flops on no chain), so the drop sum, the clock power and
  the bus-hold measurement did not run. Commit 639e280 counts `lockup_*`
  DLL cells apart and traces through them from D to Q, with a bad-input
  case (a renamed latch) that must fail.

Neither commit, nor any after them up to the record's own, changes a
file that a stage of the build reads (the later ones change documents and
a comment in the Makefile), so a build of the current commit should give
these layouts again. Not run: a clean-checkout `make signoff` of 639e280
or later.

Partition
---------

The lockup hook of the global-route stage put in the two latches that r29
predicted:

.. code-block:: text

   scan_lockup: shift paths between leaves by hold buffers in series: 234 with 0, 46 with 1, 3 with 2, 2 with 3
   scan_lockup: 2 lockup latches in place of 6 hold buffers on 285 shift paths between leaves (2 in all)

Its ECO stage repaired in one round with the slow and fast corners loaded
(15 cells, routed with 0 violations; no endpoint needed a buffer of its
own after the repair):

.. code-block:: text

   eco: FF func before: setup 161.0 ps (0 endpoints), hold 4.5 ps (0 endpoints), 0 slew and 0 capacitance violations
   esch_part eco: round 1 repairs with slow fast loaded
   eco: SS func before: setup 27.6 ps (0 endpoints), hold 22.1 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: FF func before: setup 161.0 ps (0 endpoints), hold 9.3 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: TT func before: setup 129.8 ps (0 endpoints), hold 16.4 ps (0 endpoints), 0 slew and 0 capacitance violations

Setup at SS fell from +43.0 to +27.6 ps with the slow corner loaded (r27,
fast alone: +37.8 to +26.8 ps); the repair's own setup guard reads the
placement estimate (r29), and +27.6 ps keeps the partition's floor of
+24.5 ps.

The partition's whole sign-off run in `make signoff` ended SIGNOFF PASS
with 29 checks passed, the record among them (structure: "latches that are
listed: 2"; 24.539 mW, setup +27.6 ps, hold +9.3 ps). Its run with
`--release` on the same layouts and commit dadf8fb ended SIGNOFF PASS with
29 checks.

Top
---

The clock-tree hook moved six leaves of `u_ingress.buffer_clk` (18.3 to
28.2 um) to their registers; no register was over 25 um from its leaf.
The stage took 592 s. The ECO stage's checks failed at every corner: the
register on a branch wire (`u_bus.stage2_side[512]`) at each, slew limits
at SS and FF (up to 18.8 ps over, at SS), and hold at FF (+4.8 ps). One
round with all three corners loaded repaired them and moved that register
to a leaf:

.. code-block:: text

   eco: SS+FF+TT flow: 118 cells added, 0 resized, 233 nets to route again
   eco: SS+FF+TT flow: 0 routing violations
   eco: SS func before: setup 23.3 ps (0 endpoints), hold 19.1 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: FF func before: setup 250.2 ps (0 endpoints), hold 8.2 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: TT func before: setup 187.2 ps (0 endpoints), hold 15.5 ps (0 endpoints), 0 slew and 0 capacitance violations

The worst interface path at SS (sign-off's report) runs from
`u_pools.half_open[90]` to `u_part1/grp_open[10]`, +23.3 ps, with 13.9 ps
of clock reconvergence pessimism given back on the trunk (`clk_core` port,
`clktrunk_0`, `clktrunk_root`).

Sign-off and own checks
-----------------------

The project's own checks at the end of `make signoff`, and `make measure`
and `make measure-cases` run again on the same layouts with 639e280's
floorplan check:

- `make flat-timing`: all twelve sessions PASS. Flat: setup at SS
  +24.8 ps (`u_pools.half_open[90]` to `u_part1/u_offer.offer_sub_hot[7]`);
  hold at FF +8.8 ps (func) and +10.3 ps (shift), at SS +19.1 and
  +37.6 ps, at TT +15.5 and +22.5 ps;
- scan shift of all 24 chains in both levels' final netlists, the two
  latches in the partition's chains 2 and 3 among them;
- the floorplan check of the final databases (with 639e280): partition
  chains 0:798 1:798 2:798 3:797, 3,191 scan flops and 2 lockup latches;
- the cell summary:

  .. code-block:: text

     summary: esch_part: kinds: logic 22214, flops 3191, latches 2, clock buffers and gates 372, hold buffers 584, repair buffers 1357, port buffers 224, tie cells 192, taps 1578 (fill and decaps 37787)
     summary: esch_top: kinds: logic 9939, flops 3391, latches 0, clock buffers and gates 448, hold buffers 3682, repair buffers 3192, port buffers 1562, tie cells 192, taps 4518 (fill and decaps 75068)
     summary: esch_top: all_levels_cells: pass (134950 = 22406 + 4 x 28136, 1.17 of the planned 115000, allowed 0.75 to 1.25)

- the clock trees, at SS:

  .. code-block:: text

     clock_tree: esch_part slow clk_core   registers   3193  arrival min  216.4  mean  238.7  max  265.5  skew  49.2 ps
     clock_tree: esch_top slow clk_core   registers   1993  arrival min  408.6  mean  424.8  max  472.4  skew  63.9 ps
     clock_tree: esch_top slow clk_fabric registers   1154  arrival min  235.6  mean  259.2  max  273.5  skew  37.9 ps
     clock_tree: esch_top slow clk_apb    registers    244  arrival min  109.7  mean  114.8  max  120.5  skew  10.9 ps
     clock_tree: esch_top slow clk_core   u_part0  pin  193.9 (slew   13.1)
     clock_tree: esch_top slow clk_core   u_part1  pin  189.3 (slew   12.6)
     clock_tree: esch_top slow clk_core   u_part2  pin  204.6 (slew   13.4)
     clock_tree: esch_top slow clk_core   u_part3  pin  201.4 (slew   13.0)

  with 66 of the top's 2,213 port registers more than 30 ps from their
  clock's mean (worst `u_cplroute.port_consumer[5]`, +47.6 ps at SS and
  +48.5 ps at FF, within the 62.5 ps of the port budgets);
- the drop: 0.281% (partition) and 2.201% (top) at 1.25 times the virus
  power (24.5 and 155.5 mW), 2.482% in all;
- the clock power at TT: 3.943 mW (partition) and 5.346 mW (top);
- the packet bus inputs' hold need at FF: median 29.9 ps (9.6 to
  49.1 ps), with 1,576 of the top's 3,682 hold buffers on those paths;
- the hand-off manifest (34 files), the chain checks after the tree, and
  every bad-input case of these checks.

Sign-off again, with commit dadf8fb
------------------------------------

With dadf8fb's signoff/pending (the clocks row out), the sign-off command
was run again on r30's layouts from a clone of dadf8fb whose build folder
is r30's (`--out` elsewhere, four jobs):

.. code-block:: text

   esch_top, whole run:      SIGNOFF OPEN esch_top (not signed off): 29 passed; open: mutants
                             PASS  clocks       22 of 22 items passed
                             OPEN  mutants      25 of 30 caught (0 others proved equivalent)
   esch_part, --release:     SIGNOFF PASS esch_part: 29 passed
   esch_top, --release:      SIGNOFF FAIL esch_top (not signed off): 29 passed; failed: mutants

The mutant check, a tool row that is tried again in each whole run,
caught 25 of 30, as in runs r24 to r27; at the release bars an open row
fails, so the top's `--release` run ends FAIL on it alone, as in
Releases 1.0 and 1.1.

Against Release 1.1 (r23)
-------------------------

Met now and not in r23: the views read no interface path optimistic
against flat timing; the partition's hold at FF (+9.3 ps against +4.9 ps);
lockup latches on the shift paths that had three hold buffers in series
(two of three; the third keeps its buffers because one of them also feeds
other scan inputs); the top's clock-tree stage under 900 s (592 s against
1,199 s); the partition's hold buffers under 600 with its latches (584 and
2, against 575 and none).

Worse than r23: the top's `clk_core` insertion (424.8 ps, skew 63.9 ps,
against 397.0 and 40.0 ps) and the partitions' pins (189.3 to 204.6 ps,
against 180.4 to 188.5 ps); the top's hold buffers (3,682 against 3,258);
setup at SS (partition +27.6 ps against +37.8 ps, top +23.3 ps against
+27.4 ps, flat +24.8 ps against +36.9 ps, 0.2 ps short of the rework's
+25 ps). The top's flow repairs setup to 25 ps on its global route; the
routed top read +25.6 ps at SS before its ECO stage and +23.3 ps after
it, whose hold repair keeps only 10 ps of setup in hand.
