====================================================================
r33: Release 1.2, Both Levels Built from a Clean Checkout of cdded1f
====================================================================

Commit cdded1f (r30's build inputs, and the top's ECO repair working to
30 ps of setup, runs/r32) was cloned into an empty folder and built by
one ``make signoff NUM_CORES=8`` (14:58 to 18:48, 3 h 50 min). Beside it ran,
for parts of the time, the end of run r31 and its own checks,
continuous integration on a clean clone of cdded1f (at the lowest
priority, passed in 31 min), and the `--release` runs below. Stage
times (s):

.. code-block:: text

   esch_part  synth 121  floorplan 59  gpl 269  place 61  cts 112  grt 378  route 2837  final 70  eco 1010
   esch_top   synth 35   floorplan 52  gpl 126  place 85  cts 857  grt 246  route 1734  final 87  eco 1078

The stages ran slower than in r30 (2 h 49 min) because of the runs
beside them; the partition's detailed route took 2,837 s against
2,047 s.

Layouts
-------

The partition's final netlist and DEF are byte-identical to those of r30
and r31, and its ECO stage printed their figures (setup +27.6 ps at SS,
hold +9.3 ps at FF). The top's routed database before its ECO stage
(5_2_route.odb and 5_3_fillcell.odb) is byte-identical to r30's; its
global-route database differs in bytes, as the partition's did in r31.
The top's ECO stage repaired with the 30 ps setup margin as trial 3 of
r32 did, and its final database is byte-identical to that trial's:

.. code-block:: text

   eco: FF func before: hold 4.8 ps below the target of 5 ps
   esch_top eco: round 1 repairs with slow fast typical loaded
   eco: SS+FF+TT flow: 118 cells added, 1 resized, 233 nets to route again
   eco: SS+FF+TT flow: 0 routing violations
   eco: SS func before: setup 31.5 ps (0 endpoints), hold 19.1 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: FF func before: setup 250.2 ps (0 endpoints), hold 7.7 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: TT func before: setup 187.2 ps (0 endpoints), hold 15.5 ps (0 endpoints), 0 slew and 0 capacitance violations

The hand-off manifest passed with 34 files. An OpenSTA session on the
partition's hand-off netlist, SS SPEF and resolved `func` SDC at SS, with
the kit's Liberty, gives setup +27.6 ps at
`u_offer.offer_sub_hot[7]$_DFF_P_/D` and hold +22.1 ps at
`g_sub[11].u_subtree.g_leaf[10].class_q[3]$_SDFFE_PN0P_/D`, the sign-off
figures at SS.

Sign-off
--------

The whole runs in `make signoff`, and the `--release` runs on the same
layouts with their own output folders (the partition's at four jobs,
started once its whole run had ended; the top's at six, beside the top's
whole run):

.. code-block:: text

   esch_part, whole run:   SIGNOFF PASS esch_part: 29 passed
   esch_part, --release:   SIGNOFF PASS esch_part: 29 passed
   esch_top, whole run:    SIGNOFF OPEN esch_top (not signed off): 29 passed; open: mutants
   esch_top, --release:    SIGNOFF FAIL esch_top (not signed off): 29 passed; failed: mutants
   mutants (both top runs): 25 of 30 caught (0 others proved equivalent)

The top's figures in its whole run: setup +31.5 ps, hold +7.7 ps (FF,
both modes), 155.51 mW of virus power, clock-pin slew at TT 42.1 ps, drop
1.761%. The partition's: setup +27.6 ps, hold +9.3 ps, 24.539 mW, clock-pin
slew 24.3 ps, drop 0.225%. The record check passed at both levels against
runs/signoff.csv. The mutant check's tool row was tried again in both top
runs and stays open.

Own checks
----------

The project's own checks at the end of `make signoff`, each with its
bad-input cases:

- `make flat-timing`: all twelve sessions PASS, so the views read no
  interface path optimistic. Flat setup at SS +31.5 ps (the worst path
  `u_pools.g_bank[1].update_group[2]` to `u_pools.half_open[68]`, inside
  the top; top to partition +43.4 ps, where r30 held +24.8 ps), with
  13.9 ps of common-path credit on the trunk. Hold at FF +8.8 ps (func)
  and +10.3 ps (shift) on `clk_core`. The `shift` session at FF reads
  +3.5 ps on `clk_fabric` (`bus_in[324]` to `u_bus.stage1[324]`), counted
  from `u_bus.stage2_side[531]`, another reference register than
  sign-off's, whose worst hold at FF in `shift` is +7.7 ps. The same
  figure stood in r30 and r31 and is listed as open;
- scan shift of all 24 chains in both levels' final netlists;
- the cell summary: 28,136 placed cells in the partition (584 hold
  buffers, 2 latches) and 22,406 at the top (3,682 hold buffers),
  134,950 in all; SLVT 16.8% and 4.0%;
- the clock trees at SS: partition 238.7 ps mean, 49.2 ps skew; top
  `clk_core` 424.8 ps and 63.9 ps, `clk_fabric` 259.6 ps and 38.7 ps,
  `clk_apb` 114.8 ps and 10.9 ps; the partitions' pins 189.2 to
  204.6 ps after the port;
- the drop sum 2.482% at 1.25 times the virus power (0.281% and 2.201%);
- the clock power at TT 3.943 mW (partition) and 5.346 mW (top);
- the packet bus inputs' hold need at FF: median 30.4 ps (10.1 to
  49.6 ps), with 1,576 of the top's 3,682 hold buffers on those paths;
- the hand-off manifest (34 files) and the floorplan and chain checks.

Not met, as in r30: the insertion targets (partition 180 ps, the
partitions' pins 170 ps, top 350 ps) and the top's 3,000 hold buffers.
The top's clock-tree stage took 857 s beside the other runs, under its
900 s target with little to spare (592 s in r30).
