===================================================
r19: Release 1.0, Both Levels from a Clean Checkout
===================================================

Release 1.0 was built as a new user would build it: a fresh clone of commit
80a781e, an empty build folder, and one `make signoff NUM_CORES=10`. That
invocation built the partition to GDS with its ECO stage and views, ran the
partition's whole sign-off beside the top's build (four cores), built the
top, wrote the hand-off views, ran the top's whole sign-off and then the
project's own checks on both final layouts. Its two changes against the
layouts of r16 and r17 were the partition grid's bank halo and the overlap
of the partition's sign-off with the top's build.

Afterwards, on the same layouts, each level ran one whole sign-off with
`--record` (which writes runs/signoff.csv, and which a release run may not
do) and then one with `--release`. Those runs were made from a clone at
commit d161f75 (partition) and 364bbb6 (top). Between 80a781e and those
commits only the bench's own checks (`make mutant-survivors` and its
Makefile target), signoff/pending, runs/ and the documents changed, and no
RTL, constraint, flow script or limit.

Change: the partition's bank halo
---------------------------------

r16 missed the partition's drop share by 0.002 points, at a delay buffer in
the first row above bank 2. The bank grid kept the core M5 straps 1 um from
each bank, and pdngen trims a strap to its last via, so above a bank the
straps began at the third rail. The first two rails there drew their
current along M1 and M2 from beside the bank. The floorplan database shows
it directly:

.. code-block:: text

  r16   VDD M5 from y = 74.733, first M2-M5 stack at y = 74.790
        VSS M5 from y = 75.037, first M2-M5 stack at y = 75.060
  r19   VDD M5 from y = 74.227, stacks at y = 74.250 and 74.790
        VSS M5 from y = 74.349, stacks at y = 74.520 and 75.060
        (bank 2 ends at y = 73.648; the first row lies at 74.25 to 74.52)

The bank grid's halo is now one row (0.27 um) above and below a bank and
stays 1 um at its sides (flow/esch_part/pdn.tcl). pdngen's warnings at the
floorplan are the same 63 as before.

Flow
----

.. list-table:: Stages of the release run (ten threads)
   :header-rows: 1

   * - Stage
     - Partition
     - Top
   * - synthesis, floorplan
     - 105 and 48 s
     - 45 and 73 s
   * - global placement, placement
     - 199 and 53 s
     - 159 and 72 s
   * - clock tree
     - 76 s
     - 1,700 s
   * - global route
     - 223 s
     - 860 s
   * - detailed route
     - 2,034 s
     - 1,516 s
   * - final
     - 65 s
     - 98 s
   * - ECO
     - 114 s, every corner clean, no repair
     - 1,413 s, one repair (below)
   * - sign-off command
     - 23 minutes at four cores, beside the top's build
     - 19 minutes at ten cores, after the hand-off

The whole invocation took 3 h 23 min (12,193 s). It ended with make's error
status, because the partition's sign-off run ended FAIL (below); every other
step passed, and no own check or bad-input case failed.

The partition's ECO stage found every corner clean on sign-off's parasitics:

.. code-block:: text

  eco: SS func before: setup 24.5 ps (0 endpoints), hold 36.4 ps (0 endpoints), 0 slew and 0 capacitance violations
  eco: FF func before: setup 151.5 ps (0 endpoints), hold 11.1 ps (0 endpoints), 0 slew and 0 capacitance violations
  eco: TT func before: setup 117.5 ps (0 endpoints), hold 22.5 ps (0 endpoints), 0 slew and 0 capacitance violations

The top's ECO stage repaired once:

.. code-block:: text

  eco: SS func before: setup -5.7 ps (1 endpoints), hold -0.5 ps (1 endpoints), 5 slew and 0 capacitance violations
  eco: FF func before: setup 261.5 ps (0 endpoints), hold -15.9 ps (11 endpoints), 1 slew and 0 capacitance violations
  eco: TT func before: setup 192.2 ps (0 endpoints), hold -3.0 ps (3 endpoints), 2 slew and 0 capacitance violations
  eco: SS+FF+TT flow: 599 cells added, 2 resized, 1198 nets to route again
  eco: SS+FF+TT flow: 0 routing violations
  eco: SS func before: setup 3.5 ps (0 endpoints), hold 25.3 ps (0 endpoints), 0 slew and 0 capacitance violations
  eco: FF func before: setup 247.4 ps (0 endpoints), hold 5.0 ps (0 endpoints), 0 slew and 0 capacitance violations
  eco: TT func before: setup 172.5 ps (0 endpoints), hold 14.2 ps (0 endpoints), 0 slew and 0 capacitance violations

The worst hold misses before it were again event-port registers
(`u_ingress.port_data[0]`, -15.9 ps at FF), and the setup miss a partition
input (`u_part0/grp_open[1]`, -5.7 ps at SS). The top's clock tree came out
differently from r17 on the rebuilt partition's views (clk_core registers
-26.7 to +48.4 ps from the mean at SS after the tree, against -29.3 to
+30.2 ps), and the hold repair added more buffers at each stage: 3,912 in
the tree stage (4,181 in r17), 609 on the global route and 599 in the ECO
stage (230 in r17). The tree stage's hold repair on the global route again
took most of its 28 minutes.

Sign-off in the release run
---------------------------

.. code-block:: text

  SIGNOFF FAIL esch_part (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults
          fail pending/*: nothing fails under the pending row esch_part:ir: remove the row
  SIGNOFF OPEN esch_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

The partition's only failure was the pending row of r16's drop, which the
release commit still listed although the new layout meets the share: VSS
0.175% and VDD 0.123%. The row was removed (d161f75), and the partition's
recorded run and its release run on the same layout then passed:

.. code-block:: text

  SIGNOFF PASS esch_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS esch_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (--release)

The top's levels check took the partition's release run
(`build/signoff/esch_part_release/report.json says PASS`). The top's only
open check is mutants, 25 of 30 against 26, with the same five survivors as
r17. The command replaces a survivor only on a proof, and tries none at this
size, so the pending row is a tool row; `make mutant-survivors` stands in
(below). The top's runs with `--record` and `--release`:

.. code-block:: text

  SIGNOFF OPEN esch_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record
  FAIL  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: tool: ...]
  SIGNOFF FAIL esch_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults      (--release)

At the release bars an open item fails, so the top's release run fails on
its one tool row, and Release 1.0 is not signed off at the top. Every other
check of the top passes at those bars, record included (21 of 21 figures
within 2% of the recorded run).

Figures
-------

.. list-table:: Release run against r16 and r17
   :header-rows: 1

   * - Figure
     - r16 / r17
     - r19
   * - partition setup (SS), hold (FF)
     - +24.5 ps, +11.2 ps
     - +24.5 ps, +11.1 ps
   * - top setup (SS), hold (FF)
     - +6.1 ps, +9.0 ps
     - +3.5 ps, +5.0 ps
   * - top hold at SS and TT
     - +23.7 ps, +16.8 ps
     - +25.3 ps, +14.2 ps
   * - partition virus power, drop VDD / VSS
     - 24.49 mW, 0.274% / 0.302%
     - 24.51 mW, 0.123% / 0.175%
   * - top virus power, drop VDD / VSS
     - 155.97 mW, 1.497% / 1.753%
     - 156.63 mW, 1.499% / 1.815%
   * - partition clock insertion, skew, clock-pin slew (SS, TT)
     - 267.7 ps, 57.6 ps, --
     - 268.4 ps, 43.6 ps, 25.8 ps
   * - top clk_core insertion, skew, port skew (SS)
     - 478.9 ps, 52.2 ps, 36.7 ps
     - 461.5 ps, 83.1 ps, 46.7 ps
   * - top clock-pin slew (TT)
     - 37.3 ps
     - 23.3 ps
   * - mutants, partition and top (all, control)
     - 28/30, 18/20; 25/30, 20/20
     - 28/30, 18/20; 25/30, 20/20
   * - coverage, top (lines, branches)
     - 99.8%, 98.9%
     - 99.8%, 99.0%
   * - placed cells, partition and top
     - 28,508 and 23,489
     - 28,702 and 23,893
   * - DRC, LVS, gate-level runs, equivalence
     - pass at both levels
     - pass at both levels

The top's setup and hold margins are smaller than r17's but met at every
corner in both modes. Its clock skew rose with the tree's spread after the
partition's new views; port skew stays within every clock's limit (clk_core
46.7 ps against 62.5 ps).

Drop maps
---------

The partition's maps are drawn by scripts/ir_map.py from the command's
voltage files at the 2.1 mV share (VDD left, VSS right, blue at no drop, full
red at the share). Before (r16):

.. image:: img/esch_part_ir_r16.png

After (r19):

.. image:: img/esch_part_ir_r19.png

The rows above and below the banks no longer stand out, and the worst VSS
drop is at the banks' own supply pins:

.. code-block:: text

  r16  VSS    2.12 mV  0.302% (   27.00,    74.52) delaybuf_4_clk_core
  r16  VSS    2.03 mV  0.291% (   27.59,    74.52) _36662_
  r16  VDD    1.92 mV  0.274% (   27.00,    74.25) delaybuf_4_clk_core
  r19  VSS    1.22 mV  0.175% (    5.26,    73.82) g_bank[1].u_bank.u_ram.u_ram
  r19  VSS    1.20 mV  0.172% (    5.26,    45.26) g_bank[0].u_bank.u_ram.u_ram
  r19  VDD    0.86 mV  0.123% (   47.79,    79.65) clkbuf_2_2_0_clk_core_regs

The top's map at the 14.7 mV share, drawn the same way as r15's and r17's
(partitions black):

.. image:: img/esch_top_ir_r19.png

.. code-block:: text

  VDD   10.49 mV  1.499% (  133.32,   183.36) u_pools.g_bank[0].u_ram.u_ram
  VDD   10.40 mV  1.486% (  133.32,    67.06) u_pools.g_bank[1].u_ram.u_ram
  VSS   12.71 mV  1.815% (  112.48,     5.40) clkbuf_2_2__f_u_bus.g_slice[5].slice_clk
  VSS   12.66 mV  1.809% (  112.45,     5.40) u_bus.g_slice[5].slice_data[24]$_SDFF_PN0_
  VSS   12.62 mV  1.803% (  121.99,     4.32) clkbuf_2_2__f_u_bus.g_slice[7].slice_clk

As in r17 the south edge, where the bus's output stage and its gated slice
clocks sit, carries the top's worst VSS drop, and the pool macros its worst
VDD drop.

Own checks on the release layouts
---------------------------------

All of them ran at the end of the release run, on the final databases.

- `make flat-timing` (both levels' sign-off netlists and parasitics, every
  corner and mode) passes. Setup +14.8 ps at SS, worst from
  `u_pools.half_open[20]` into `u_part1`; hold +5.0 ps (FF, func) and
  +9.4 ps (FF, shift), worst inside the top. The top
  on the partition's views reads +3.5 ps of setup and +5.0 ps of hold, so
  the views are not more optimistic than flat timing at the worst paths; a
  path-by-path comparison was not made.
- `make measure-ir` passes: 0.219% (partition) plus 2.269% (top) at 1.25
  times the virus power, 2.488% (17.41 mV) against 3%.
- `make scan-shift` passes on both final netlists: the partition's 4 chains,
  and all 24 of the top's (the partitions' 16 through the top's ports, 5
  core, 2 fabric and 1 APB).
- `make measure-clock` passes at SS and FF. At SS the partition's registers
  arrive at 268.4 ps mean with 43.6 ps of skew and its banks 78.3 ps ahead
  of that mean at most; the top's clk_core registers arrive at 461.5 ps with
  83.1 ps of skew, and each partition's registers lie 1.5 ps before to
  8.8 ps after the top's mean. 268 of the top's 2,217 port registers are more
  than 30 ps from their clock's mean (worst `u_cplroute.port_consumer[8]`,
  +46.7 ps), which the script reports as a warning; the sign-off clocks
  check holds them to each clock's port-skew limit and passes.
- `make measure-summary` counts 28,702 partition and 23,893 top cells,
  138,701 over both levels, 1.21 times the figure of about 115,000; SLVT
  14.5% over both levels.
- `make check-floorplan` and the bad-input cases (scan-shift-case,
  measure-cases, check-flat-timing-cases, handoff-case) pass.
- `make handoff` wrote every view of both levels with its manifest.

`make mutant-survivors` landed after the release commit (9b1a9c1) and is
not part of the release run; it needs only the RTL, which did not change.
On that commit, and in continuous integration since, each of the five
survivors shows no output difference beside its original unit (mutants 2
and 17: 400,359 cycles of the bank; 7: 120,000 of the partition; 11 and 18:
242,485 of the ingress FIFO), and the four non-equivalent mutations are
caught. It is random simulation in two states, not a proof.

.. list-table:: Placed cells by kind (`make measure-summary`)
   :header-rows: 1

   * - Kind
     - partition r16
     - partition r19
     - top r17
     - top r19
   * - logic
     - 22,203
     - 22,203
     - 9,939
     - 9,939
   * - flops
     - 3,191
     - 3,191
     - 3,391
     - 3,391
   * - clock buffers and gates
     - 592
     - 600
     - 480
     - 467
   * - hold buffers
     - 850
     - 995
     - 4,757
     - 5,092
   * - repair buffers
     - 1,256
     - 1,297
     - 3,165
     - 3,248
   * - port buffers
     - 224
     - 224
     - 1,565
     - 1,564
   * - tie cells
     - 192
     - 192
     - 192
     - 192
   * - placed cells (taps not counted)
     - 28,508
     - 28,702
     - 23,489
     - 23,893

Not run or open
---------------

- Top mutants 25 of 30 against 26 (signoff/pending, a tool row).
- The top's clock-tree stage spends most of its 28 minutes in the hold
  repair on the global route; its cause was not traced further than r17.
- Placed cells are 1.2 times the figure of about 115,000 (specification,
  section 7.7); the top's hold buffers rose against r17.
- The partition's views were compared with flat timing only by their worst
  figures, not path by path.
