========================================================
r16: Partition Rebuilt for Closure
========================================================

The partition was rebuilt from synthesis with every change that the top's
first whole sign-off run (r15) and the flat timing of r18 gave a reason
for. It was built on the working tree of commit 3e6cbdb, with the ECO stage
and the views of commits eee93b9 to 6a05631, at eight threads (six for
synthesis to placement).

Changes
-------

- Bank vias (DRC M4.W.3). The rule flags an M4 piece narrower than 0.481 um
  whose vertical edges are 48, 96, ... 480 nm long. The banks are streamed as
  empty cells (GDS_ALLOW_EMPTY), so each generated M4-M5 via of the bank grid
  (`via4_5_216_96_2_1_250_58`, two cuts) stood alone in the GDS as a
  0.216 x 0.096 um M4 pad, two markers a via. flow/esch_part/pdn.tcl now draws
  each bank's M4 supply pins again as wiring of their net, so the pads merge
  into 8.168 um lines. The vias (818, two cuts each) and the 0.216 um M5
  straps are unchanged. Before the rebuild, the grid step was run again on
  the r14 database, streamed the flow's way, and the sign-off deck run over
  one window a bank: 540, 540 and 556 M4.W.3 markers before, 0 after, every
  other marker unchanged. The command's own solver on the regridded r14
  layout gave the same drop (VSS 1.500 mV, VDD 1.472 mV).
- Assertions. The four checks of esch_part_offer.sv and the one of
  esch_part_subtree.sv judge nothing until their reset has been seen low at
  a clock edge. A simulation-only flag, cleared by an initial statement after
  the simulator's random start, holds them off. The top's gate-level runs on
  the r15 netlists with this RTL pass from all ones and from three random
  starts (24 of 25 items; the 25th was the stale pending row).
- take_valid. Flattened, Yosys turned the offer registers' hold arm into a
  clock enable shared with the held-offer compare, and ABC, which sees every
  input arrive at the clock edge, moved take_valid to the start of that
  compare. The final select is now a kept module of its own
  (`esch_part_take_select`). After synthesis, take_valid reaches the 40
  offer registers through 2 to 3 gates instead of 9 to 10, and its worst
  slack in a timing of the synthesized netlist at SS rose from 81.3 to
  227.4 ps. A Yosys equivalence check of the old and new module proves all
  1,037 of its points.
- Bank clocks. The shared clock hook had hung each bank's clock pins on the
  nearest leaf, which fed only clock gates. Each bank now has a leaf buffer
  of its own beside its pins, fed from the net above that leaf: the banks
  arrive about 73 to 76 ps ahead of the registers' mean at SS with 47 ps of
  slew (64 to 106 ps before). Their inputs need about 50 ps of hold and their
  outputs keep over 170 ps, so an early bank costs no hold buffers; on the
  nearest register leaf instead they took 2,053.
- ECO stage. `make part-eco` now times sign-off's parasitics of the routed
  layout in func mode at each corner (scripts flow/scripts/eco.tcl) and
  repairs only where one of them fails.
- Views. Check arcs carry the block's own derates, the setup arcs are taken
  at the 80 ps input slew that the top must keep, and each data input holds
  that slew as its max_transition (r18). The three corners' sessions run
  side by side.

Flow
----

.. list-table:: Stages
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 121 s
     - three modules (the kept select twice)
   * - floorplan, global placement, placement
     - 47, 272 and 73 s
     -
   * - clock tree
     - 88 s
     - setup -3.9 ps before repair, +34.1 ps after (placement wires)
   * - global route
     - 287 s
     - no overflow (M3 52.9% used), setup +28.8 ps after repair
   * - detailed route
     - 3,512 s
     - 0 violations
   * - final
     - 91 s
     -
   * - ECO
     - 172 s
     - every corner clean (below)
   * - views
     - about 5 minutes
     - 548 check tables raised, at most 62.9 ps (SS)

.. code-block:: text

  eco: SS func before: setup 24.5 ps (0 endpoints), hold 38.8 ps (0 endpoints), 0 slew and 0 capacitance violations
  eco: FF func before: setup 171.9 ps (0 endpoints), hold 11.2 ps (0 endpoints), 0 slew and 0 capacitance violations
  eco: TT func before: setup 130.2 ps (0 endpoints), hold 20.6 ps (0 endpoints), 0 slew and 0 capacitance violations

Figures
-------

The whole sign-off run (`signoff run signoff/esch_part.toml -j 3 --record`,
38 minutes with the top building beside it) ends SIGNOFF OPEN: 27 checks
pass and the only miss is the VSS drop, which stands in signoff/pending.

.. code-block:: text

  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  OPEN  ir           1 of 2 items passed
          fail drop/VSS: 0.30214 % (at most 0.3), 2.12 mV at delaybuf_4_clk_core (27, 74.52)
  SIGNOFF OPEN esch_part (not signed off): 27 passed; open: ir

.. list-table:: Partition before and after
   :header-rows: 1

   * - Figure
     - r14
     - r16
   * - setup at SS
     - +1.1 ps
     - +24.5 ps
   * - hold at FF
     - +12.2 ps
     - +11.2 ps
   * - virus power
     - 23.04 mW (whole run)
     - 24.49 mW (virus window, 1,250 ns)
   * - VDD / VSS drop
     - 0.210% / 0.214%
     - 0.274% / 0.302%
   * - clock insertion, skew at SS
     - 269.2 ps, 67.1 ps
     - 267.7 ps, 57.6 ps
   * - mutants, all and control
     - 25 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - placed cells
     - 28,757
     - 28,508

The virus run now writes every consumer's word while the per-leaf sweeps of
the bench run, so the run lasts 244 us, and power and drop are taken over the
window that the run prints (198,282 to 199,532 ns). On the r14 layout the
same window gives 24.43 mW and 0.215%, so the window alone does not explain
the new drop.

The VSS drop lies in the first row above bank 2 (y = 74.25 to 74.52 um; the
bank ends at 73.648 um). That row is inside the bank grid's 1 um halo, where
the core grid's M5 straps are cut, so its M1 and M2 rails draw their current
sideways to straps beyond the halo. The new tree placed two of the register
branch's delay buffers (delaybuf_3 and delaybuf_4, BUFx24) there side by
side, among hold buffers. The worst instances:

.. code-block:: text

  VSS    2.12 mV  0.302% (   27.00,    74.52) delaybuf_4_clk_core
  VSS    2.03 mV  0.291% (   27.59,    74.52) _36662_
  VSS    1.91 mV  0.273% (   28.92,    74.52) hold3333
  VSS    1.78 mV  0.254% (   29.86,    74.52) delaybuf_3_clk_core
  VDD    1.92 mV  0.274% (   27.00,    74.25) delaybuf_4_clk_core

A fix in the partition's grid (no halo above and below a bank, so that the
core straps reach the rows there) or in its clock hook (no delay buffer in
a row that the halo covers) rebuilds both levels, and was not made in this
pass.

Cells by kind (`make measure-summary`, scripts/measure_summary.tcl):

.. list-table:: Placed cells of the partition
   :header-rows: 1

   * - Kind
     - r14
     - r16
   * - logic
     - 22,240
     - 22,203
   * - flops
     - 3,191
     - 3,191
   * - clock buffers and gates
     - 587
     - 592
   * - hold buffers
     - 859
     - 850
   * - repair buffers
     - 1,464
     - 1,256
   * - port buffers
     - 224
     - 224
   * - tie cells
     - 192
     - 192
   * - placed cells (taps not counted)
     - 28,757
     - 28,508
   * - taps
     - 1,578
     - 1,578

The bank leaves did not lower the partition's hold buffers: the tree stage
inserted 708 (577 in r14) and the global route 142 more (282 in r14), 850 in
all against 859.

Not run or open
---------------

- The partition's own DRC run samples windows. Its markers over the banks
  were judged only on the windows of the grid experiment above and by the
  top's DRC run (r17).
- The subtree's check looks 7 cycles back; a core reset shorter than 7 cycles
  could let it judge history from before the reset. The bench holds the
  first reset for about 45 cycles.
