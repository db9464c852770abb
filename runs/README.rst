==========
Run Record
==========

Each run that decided something has a record of its own in this folder. The
table below lists them in order, with the figures at the stage that each run
reached. Slack is at SS (0.63 V, 100 C) with 5% OCV, scan flip-flops and clock
gates. Up to r08 it is before the clock tree with ideal clocks, so hold there
is only indicative; from r09 on it is the sign-off command's own, on the
extracted layout, where the run reached sign-off. Figures that rest on the
typical-only SRAM views are estimates. The DRC count is the router's own
count after detailed routing; the sign-off command's DRC check passed on
every routed partition.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
   * - r01
     - esch_part, 256 consumers
     - RTL of ddd80a0 with `CONSUMERS` = 256 (run before that commit)
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 35,054
     - 5,257
   * - r01
     - esch_part, 192 consumers
     - ce7d420
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 27,517
     - 4,066
   * - r02
     - bench, both levels
     - d8e10aa
     - simulation
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - r03
     - esch_part
     - 7cb2e06
     - detailed placement
     - +3.8 ps
     - 0
     - -15.0 ps (ideal clocks, SRAM data pins)
     - not routed
     - not routed
     - 27,049
     - 3,589 (cells), 47.5% of the core with banks and taps
   * - r04
     - esch_top
     - 7cb2e06
     - detailed placement
     - +22.8 ps (`clk_core`), +338.0 ps (`clk_fabric`), +2,194.8 ps
       (`clk_apb`)
     - 0
     - +0.1 ps at FF (`clk_core`)
     - not routed
     - not routed
     - 17,823
     - 2,600 (cells)
   * - r05
     - esch_top grid
     - 7cb2e06
     - floorplan, static drop estimate
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - r07
     - esch_part, 320 consumers
     - 205d0d9
     - floorplan with banks
     - --
     - --
     - --
     - --
     - --
     - --
     - 98.4 x 146.6 um outline, 48.9%
   * - r08
     - esch_part (trial B)
     - 7cb2e06 with trial settings, not committed
     - global route
     - +5.6 ps
     - 0
     - +0.2 ps at FF
     - 0
     - not routed in detail
     - not counted (1,476 hold buffers and 430 clock buffers added)
     - 51% of the core
   * - r09
     - esch_part
     - 9a4c967
     - GDS, sign-off run
     - -32.2 ps (`rst_core_n` to the bank clock gates)
     - -0.30 ns over 39 endpoints
     - +8.9 ps at FF
     - 0
     - 0
     - 30,303
     - 3,963, 52.2% of the core with banks and taps
   * - r10
     - esch_top, trials
     - 9a4c967 and 923c2e1
     - clock tree
     - +1.8 ps after repair (trial C)
     - 0
     - +15.0 ps after 7,712 hold buffers (trial C)
     - --
     - --
     - --
     - --
   * - r11
     - esch_part
     - 923c2e1 (layout), 0678369 (ECO)
     - GDS, ECO, sign-off run
     - +0.1 ps after the ECO (-1.2 ps before it)
     - 0
     - +11.9 ps at FF
     - 0
     - 0
     - 28,409
     - 3,828, 50.7% of the core with banks and taps
   * - r12
     - esch_top
     - 923c2e1
     - global route, stopped
     - +2.6 ps after the tree (flow view)
     - 0
     - +15.0 ps after the tree (flow view)
     - 15,259 (no congestion iterations)
     - not routed
     - 24,782
     - 80% of the core with the partitions and SRAMs
   * - r13
     - esch_top, 96 um spine
     - 18fae2b
     - global route (detailed routing follows)
     - +3.3 ps after repair at global route (flow view)
     - 0
     - +15.0 ps after 6,287 hold buffers (flow view)
     - 0
     - not routed yet
     - --
     - --
   * - r14
     - esch_part
     - 58e8fc0
     - sign-off (whole run)
     - +1.1 ps
     - 0
     - +12.2 ps (FF)
     - 0
     - 0
     - 28,757
     - 3,855
   * - r15
     - esch_top
     - f47d021, 646e434
     - sign-off (whole runs)
     - +23.5 ps
     - 0
     - -14.1 ps (FF), +1.8 ps (SS)
     - 0
     - 0 (router); 598 sign-off markers (M4.W.3)
     - 23,748
     - 3,170
   * - r16
     - esch_part
     - a0d57c4
     - sign-off (whole run)
     - +24.5 ps
     - 0
     - +11.2 ps (FF)
     - 0
     - 0
     - 28,508
     - 3,825
   * - r17
     - esch_top
     - 2c74aea
     - sign-off (whole runs), ECO stage
     - +6.1 ps
     - 0
     - +9.0 ps (FF)
     - 0
     - 0 (router and sign-off)
     - 23,489
     - 3,152
   * - r18
     - both levels, flat
     - c002255
     - timing views and flat timing on r14 and r15
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - r19
     - esch_part, release
     - 80a781e
     - sign-off (release run, then recorded and --release runs)
     - +24.5 ps
     - 0
     - +11.1 ps (FF)
     - 0
     - 0 (router and sign-off)
     - 28,702
     - 3,842
   * - r19
     - esch_top, release
     - 80a781e
     - sign-off (release run, then recorded and --release runs), flat timing
     - +3.5 ps
     - 0
     - +5.0 ps (FF)
     - 0
     - 0 (router and sign-off)
     - 23,893
     - 3,190
   * - r20
     - esch_part, clock tree rebuilt
     - dc50883
     - sign-off (whole run)
     - -9.1 ps
     - -30.0 ps
     - +13.7 ps (FF)
     - 0
     - 0 (router and sign-off)
     - 28,154
     - 3,787
   * - r21
     - esch_top, trunk, on r20's views
     - fea0bad
     - final, before the ECO stage (sign-off's parasitics)
     - +2.3 ps
     - 0
     - -8.5 ps (FF, 3 endpoints)
     - 0
     - 0 (router)
     - 21,767
     - --
   * - r22
     - esch_part, cloned enable drivers
     - e2631ee
     - sign-off (whole run, --record and --release)
     - +37.8 ps
     - 0
     - +4.9 ps (FF)
     - 0
     - 0 (router and sign-off)
     - 28,125
     - 3,789
   * - r22
     - esch_top, on r22's partition views
     - 661c843
     - sign-off (whole run, --record)
     - +27.4 ps
     - 0
     - +10.2 ps (FF)
     - 0
     - 0 (router and sign-off)
     - 22,043
     - 3,053
   * - r23
     - esch_part, Release 1.1 (clean checkout, one make signoff)
     - c652709
     - sign-off (whole run, --release)
     - +37.8 ps
     - 0
     - +4.9 ps (FF)
     - 0
     - 0 (router and sign-off)
     - 28,125
     - 3,789
   * - r23
     - esch_top, Release 1.1
     - c652709
     - sign-off (whole run, --release)
     - +27.4 ps
     - 0
     - +10.2 ps (FF)
     - 0
     - 0 (router and sign-off)
     - 22,043
     - 3,053
   * - r24
     - esch_part, lockup latches (trial)
     - c652709 with the scripts of 006c713 wired in
     - sign-off, ten checks (--only)
     - +43.0 ps
     - 0
     - +4.5 ps (FF)
     - 0
     - 0 (router)
     - 28,121
     - --
   * - r24
     - esch_top, lockup latches (trial), on r22's partition views
     - c652709 with the scripts of 006c713 wired in
     - ECO stage, failed (225 routing violations)
     - --
     - --
     - --
     - --
     - 0 (router, before the ECO stage)
     - --
     - --
   * - r25
     - esch_part and esch_top, rebuilt on a new machine
     - 2c1337c
     - ECO stage (no sign-off run but mutants)
     - +37.8 ps; +27.4 ps
     - 0
     - +4.9 ps; +10.2 ps (FF)
     - 0
     - 0 (router)
     - --
     - --
   * - r26
     - esch_part, ECO stage held to +5 ps with routing rounds (rejected)
     - 9367b84 with a trial ECO script, not committed
     - ECO repair session, stopped in its second routing round
     - +40.4 ps (three corners, before the repair)
     - 0
     - +4.9 ps (FF, before the repair)
     - 0
     - 210, then 639 (router)
     - 28,133 (8 cells added)
     - --
   * - r26
     - esch_part, flow budgets as sign-off counts them (rejected)
     - 9367b84 with a trial SDC, not committed
     - ECO stage checks
     - +48.9 ps
     - 0
     - +2.5 ps (FF)
     - 0
     - 0 (router)
     - 28,293
     - --
   * - r26
     - esch_part, ECO stage with the clock nets' rules off
     - 6bea4ce (on the routed partition of 9367b84)
     - whole sign-off run (PASS)
     - +37.8 ps
     - 0
     - +8.7 ps (FF)
     - 0
     - 0 (router)
     - 28,133
     - --
   * - r26
     - esch_top on the repaired partition's views
     - 1f1c74b (flow of 6bea4ce)
     - whole sign-off run (OPEN on mutants alone)
     - +29.2 ps
     - 0
     - +0.8 ps (FF); flat timing -8.6 ps (FF, shift)
     - 0
     - 0 (router)
     - 22,075
     - --
   * - r27
     - esch_part, views with the clock slew, ECO held to +5 ps in rounds
     - 1e02cb7 (clean checkout, one make signoff)
     - whole sign-off run (PASS)
     - +26.8 ps
     - 0
     - +10.3 ps (FF)
     - 0
     - 0 (router)
     - 28,140
     - --
   * - r27
     - esch_top on those views, derates on the view, ECO in two rounds
     - 1e02cb7 (clean checkout, one make signoff)
     - whole sign-off run (FAIL: clock-pin slew at TT; mutants open)
     - +19.8 ps; flat +26.8 ps
     - 0
     - +3.6 ps (FF); flat +3.6 ps (FF, func)
     - 0
     - 0 (router)
     - 22,572
     - --
   * - r28
     - esch_top, clock nets routed from M5 up (trial)
     - e7ce602 with one setting, not committed
     - detailed route and final stage (no ECO, no sign-off run)
     - +24.8 ps (flow; r27 +31.2)
     - 0
     - -0.4 ps (flow; r27 -10.8)
     - 0
     - --
     - 26,558 (r27 26,908)
     - --
   * - r29
     - esch_top, leaves at their registers, clock nets from M4 (trial)
     - 2212ca1's hook on r27's placement and views, four and six threads
     - detailed route and final stage (no ECO, no sign-off run)
     - --
     - --
     - --
     - 0
     - 0 (router)
     - --
     - --
   * - r30
     - esch_part, lockup latches, ECO on the extraction
     - 2212ca1 (clean checkout, one make signoff)
     - whole sign-off run (PASS); --release (PASS)
     - +27.6 ps
     - 0
     - +9.3 ps (FF)
     - 0
     - 0 (router)
     - 28,136
     - --
   * - r30
     - esch_top, leaves at their registers
     - 2212ca1 (clean checkout, one make signoff)
     - whole sign-off run (FAIL on a stale pending row; mutants open)
     - +23.3 ps; flat +24.8 ps
     - 0
     - +8.2 ps (FF); flat +8.8 ps (FF, func)
     - 0
     - 0 (router)
     - 22,406
     - --
   * - r31
     - both levels, reproducing r30
     - 5c88b38 (clean checkout, one make signoff)
     - whole sign-off runs (partition PASS, top OPEN on mutants)
     - +27.6 ps, +23.3 ps; flat +24.8 ps
     - 0
     - +9.3 ps, +8.2 ps (FF)
     - 0
     - 0 (router)
     - 28,136 and 22,406
     - --
   * - r32
     - esch_top, setup margins (three trials on r30's layouts)
     - 2212ca1 with one setting each; the third committed as cdded1f
     - ECO stage, and global route for trial 2
     - +23.3, -- and +31.5 ps; flat +31.5 ps (trial 3)
     - 0
     - +8.2 ps, -12.1 ps (flow, global route), +7.7 ps (FF)
     - 0
     - 0 (router, trials 1 and 3; trial 2 not routed)
     - 22,406
     - --
   * - r33
     - esch_part, Release 1.2
     - cdded1f (clean checkout, one make signoff)
     - whole sign-off run (PASS); --release (PASS)
     - +27.6 ps
     - 0
     - +9.3 ps (FF)
     - 0
     - 0 (router)
     - 28,136
     - --
   * - r33
     - esch_top, Release 1.2
     - cdded1f (clean checkout, one make signoff)
     - whole sign-off run (OPEN on mutants); --release (FAIL on mutants alone)
     - +31.5 ps; flat +31.5 ps
     - 0
     - +7.7 ps (FF); flat +8.8 ps (FF, func)
     - 0
     - 0 (router)
     - 22,406
     - --
   * - r34
     - esch_part, repaired offer loop (four variants)
     - 116f691 and scratch variants
     - global route (stopped: overflow, or setup -35.7 ps)
     - --
     - --
     - --
     - 715 to 4,134 spots (full repair)
     - --
     - --
     - 5,088 to 5,375 (synthesis, full repair)
   * - r35
     - esch_part, Release 1.3
     - 6c8d7c9 (empty build folder, make signoff; unchanged in the second pass)
     - whole sign-off run (OPEN on goals)
     - +11.4 ps
     - 0
     - +12.7 ps (FF)
     - 0
     - 0 (router)
     - 30,104
     - 4,089
   * - r35
     - esch_top, Release 1.3
     - 6c8d7c9, ECO stage again at 76ce3af
     - whole sign-off run (FAIL on goals, then listed; OPEN on mutants and levels)
     - +37.2 ps
     - 0
     - +8.0 ps (FF)
     - 0
     - 0 (router)
     - 22,516
     - 3,075
   * - r36
     - esch_part, Release 1.4
     - 5af2bfc (empty build folder, make signoff); second whole sign-off run with the bench of dd27dfc
     - whole sign-off run (FAIL on ir and electrical)
     - +11.8 ps
     - 0
     - +10.2 ps (FF)
     - 0
     - 0 (router)
     - 35,766
     - 4,668
   * - r36
     - esch_top, Release 1.4
     - 5af2bfc (empty build folder, make signoff); second whole sign-off run with --record
     - whole sign-off run (FAIL on levels; OPEN on mutants)
     - +30.1 ps
     - 0
     - +7.2 ps (FF)
     - 0
     - 0 (router)
     - 22,974
     - 3,126
   * - r37
     - esch_part, Release 1.5
     - 3c7d108 (make part-abstract, then make signoff SIGNOFF_ARGS=--record, into an empty build folder)
     - whole sign-off run (FAIL on clocks; OPEN on electrical, ir and mutants)
     - +19.4 ps
     - 0
     - +14.2 ps (FF)
     - 0
     - 0 (router)
     - 37,803
     - 4,837
   * - r37
     - esch_top, Release 1.5
     - 3c7d108 (make signoff SIGNOFF_ARGS=--record; the top's sign-off run again whole after the disk filled)
     - whole sign-off run (FAIL on levels; OPEN on mutants)
     - +29.9 ps
     - 0
     - +5.7 ps (FF)
     - 0
     - 0 (router)
     - 22,405
     - 3,090
   * - r06
     - mutants, both levels
     - c899fb7
     - sign-off mutant check
     - --
     - --
     - --
     - --
     - --
     - --
     - --

The records:

- r01_trial_synthesis.rst: the first synthesis and the choice of 192 consumers
  per partition.
- r02_bench_scheduling.rst: the bench's failures under Verilator's scheduling
  and a partition fault found with them.
- r03_r04_placement.rst: both levels placed at full size.
- r05_ir_estimate.rst: the top grid's static drop at the estimated virus
  power, before placement.
- r06_mutants.rst: the first two mutant runs and the tests they led to.
- r07_size_check_320.rst: the partition floorplan at 320 consumers (review
  fault R9).
- r08_cts_trial.rst: a trial clock tree and global route of the partition, in
  a scratch copy, and the `take_valid` path that limits it.
- r09_partition_first_route.rst: the first routed partition, its sign-off run
  and the drop map before any hot-spot fix.
- r10_top_clock_tree.rst: three clock tree trials of the top, and the scan
  chains grouped by clock branch that closed hold after the tree.
- r11_partition_second_route.rst: the partition with the fixes of r09, the
  threshold-swap ECO, and the drop map after the bank fix.
- r12_top_global_route.rst: the top to global route, its congestion and what
  the floorplan must change.
- r13_top_wider_spine.rst: the FIFO macros back to back, the spine widened to
  96 um, and the top's global route without overflow.
- r14_partition_grid_fix.rst: an M5 pair beside each bank, the partition
  rebuilt, and its whole sign-off run with every check but mutants passing.
- r15_top_first_signoff.rst: the top's repair on a global route, routed to
  GDS, its whole sign-off runs and flat timing across both levels.
- r16_partition_rebuild.rst: the partition rebuilt for closure (bank vias,
  assertion guards, the `take_valid` select, bank clock leaves, the ECO
  stage, views with the block's OCV) and its whole sign-off run.
- r17_top_rebuild.rst: the top rebuilt for closure (grid from the measured
  virus power, clock buffers at the hot spots, the ECO stage), its whole
  sign-off runs, the drop maps before and after, and flat timing.
- r18_flat_timing_trace.rst: the gap between the partition's views and flat
  timing traced term by term, and the views and flat run mended.
- r19_release.rst: Release 1.0, both levels built from a clean checkout by
  one `make signoff` with the partition's new bank halo, their whole
  sign-off runs, the release runs, flat timing and the own checks.
- r20_partition_tree.rst: the partition's clock tree traced and rebuilt
  (trials E1 to D4), the chain re-order, the build and its ECO stage.
- r21_top_trunk.rst: the top's trunk and balance (trials t1 to t7), the
  build on the rebuilt partition's views and both levels' sign-off runs.
- r22_rework_build.rst: both levels built again with one enable driver
  for each copy of a split gate and the top's setup margin, their sign-off
  runs and own checks, and the ECO route of r21 tried again.
- r23_release_1_1.rst: Release 1.1, both levels built from a clean
  checkout of c652709 by one `make signoff`, with its sign-off runs.
- r24_hold_trials.rst: trials beside r23 (the ECO stage held to +5 ps,
  lockup latches, the bus inputs' hold need, mutants again).
- r25_rebuild.rst: both levels rebuilt on a replaced machine, stage
  times, the partition's hold at FF traced to global route, mutants again.
- r26_partition_hold.rst: the partition's hold at FF traced on sign-off's
  parasitics, three attempts on it (routing rounds, flow budgets as
  sign-off counts them, the ECO stage with the clock nets' rules off), and
  mutants again.
- r27_views_and_eco.rst: why the views read optimistic against flat
  timing and the constraints that end it, the ECO stage in rounds with
  the failing corners, a clean-checkout build of both levels with them
  (the partition signed off, the top failing sign-off's clock-pin slew at
  TT), and the lockup-latch count on its layouts.
- r28_clock_layers.rst: the top's clock nets routed from M5 up, judged
  at global route and on the routed layout before any ECO against r27 (a
  trial, not committed).
- r29_leaves_and_eco.rst: the top's slow clock pins traced to leaf
  buffers legalised across a memory from their registers, the clock-tree
  hook that moves them, judged with M4 and M5 clock layers; the ECO
  repair's lost extraction and the endpoint buffers; the partition's
  lockup latches.
- r30_rebuild.rst: both levels built from a clean checkout of 2212ca1 by
  one `make signoff`, their sign-off runs, the two errors of that run
  outside the layouts, and the own checks run again on its layouts.
- r31_rebuild.rst: commit 5c88b38 built from a clean checkout, which gave
  r30's layouts again.
- r32_top_setup_margin.rst: where the top's ECO stage lost setup, and
  three margins tried on r30's top (the third kept).
- r33_release_1_2.rst: Release 1.2, both levels built from a clean
  checkout of cdded1f by one `make signoff`, with its sign-off runs.
- r34_offer_loop_area.rst: the repaired offer loop's variants against the
  partition's fixed outline (area, placement, global routing).
- r35_release_1_3.rst: Release 1.3, both levels built with the port
  repairs, the ECO stage's leaf for a register on a far branch, and its
  sign-off runs.
- r36_release_1_4.rst: Release 1.4, the offer loop's variants against the
  partition's outline at global placement, both levels built with the
  repaired offer loop, the return queue's new block and the register
  crossings, and their sign-off runs.
- r37_release_1_5.rst: Release 1.5, the return queue's variants on the
  partition bench, both levels built with the restored return bound, the
  offer order by the loading rot and the register handshake, and their
  sign-off runs.

The layout pictures in img/ are drawn by `make pictures` (scripts
layout_boxes.tcl and layout_picture.py) from the placed databases of r11
(partition) and r13 (top), and by the same scripts from the routed top of
r15 (esch_top_final.png), r17 (esch_top_final_r17.png), r19
(esch_top_final_r19.png), r21 (esch_top_final_r21.png), r27
(esch_top_final_r27.png), r30 (esch_top_final_r30.png), r33
(esch_top_final_r33.png), r35 (esch_top_final_r35.png), r36
(esch_top_final_r36.png) and r37 (esch_top_final_r37.png). The drop maps
are drawn by scripts/ir_map.py from the sign-off command's voltage files of
r09, r11, r14, r16 and r19 (partition) and r15, r17 and r19 (top) (VDD left, VSS right, blue at no drop to red at the level's share,
white above it).
