==========
Run Record
==========

Each run that decided something has a record of its own in this folder. The
table below lists them in order, with the figures at the stage that each run
reached. Slack is at SS (0.63 V, 100 C) with 5% OCV, scan flip-flops and clock
gates, and before the clock tree with ideal clocks. Hold at placement is
therefore only indicative. Overflow and DRC count are not yet measured, since
no run has routed. Figures that rest on the typical-only SRAM views are
estimates.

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

The layout pictures in img/ are drawn by `make pictures` (scripts
layout_boxes.tcl and layout_picture.py) from the placed databases of r03 and
r04.
