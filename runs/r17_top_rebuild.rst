=====================================================
r17: Top Rebuilt for Closure, with the ECO Stage
=====================================================

The top was rebuilt from synthesis on the views of the r16 partition, with
every change that its first whole sign-off run (r15) gave a cause for, at
ten threads on commit 5945c3a. The ECO stage ran again at twelve threads
with the move of registers off clock branches (flow/scripts/eco.tcl as
committed with this record), from the route stage's result.

Changes
-------

- Grid (flow/esch_top/pdn.tcl; specification, section 7.4, derived again
  from the measured 134.5 mW). Three strap pairs on M8 and M9 between the
  bumps instead of one, which also puts a VSS strap on M8 at y = 246.08 um
  beside the bus stage; an M5 pair in the gap between the FIFO macros, whose
  rows had been fed from their east end only; a second M7 pair at each pool
  macro's east edge. Setting each layer's resistance near zero in turn on
  the r15 layout put the VSS hot spot in the gap rows' rails, the gap's M5
  feed and a short M7 strap; no via layer moved the worst drop by more than
  1.4 mV. On the r15 routing, the command's own drop check read VSS 1.27%
  and VDD 1.41% with the new grid (2.32% and 1.97% before).
- Clock buffers at the hot spots. The tree builder's dummy loads (249
  inverters beside leaf buffers; `clkload20` stood on the worst cell,
  `clkbuf_leaf_16_clk_core_regs`) are no longer inserted, and a register
  branch buffer that the tree builder left 38 um from its sinks
  (`clkbuf_3_1_0_clk_core_regs`, in the channel between the FIFOs) moves
  beside its driver. Its leaves carry 72 of the event-port registers, which
  arrived 10 to 16 ps after the mean. Padding the clock buffers 12 sites
  apart was tried and changed no window's count.
- Memories' clock pins: each FIFO and pool macro has a leaf buffer of its
  own beside its pins, as in the partition.
- Port buffering: a bare port's buffer takes the loads, and the port keeps
  its own net (flow/scripts/port_net_names.tcl removed).
- Hold margin of the flow 15 to 8 ps. Each bus bit needs about 38 ps from
  its port to its register at FF, because an input's hold check counts from
  its reference register's early arrival with no credit for the shared
  tree; the last few ps are left to the ECO stage on sign-off's parasitics.
- ECO stage (`make top-eco`): func mode checked at each corner on sign-off's
  parasitics; where one fails, one session with every corner loaded sizes
  and buffers, with 10 ps of setup and hold in hand, places the new cells
  and routes once.
- Partition views with the block's derates in their check arcs, taken at an
  80 ps input slew that each input's max_transition holds the top to (r18).

Flow
----

.. list-table:: Stages (ten threads)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis, floorplan
     - 55 and 81 s
     -
   * - global placement, placement
     - 346 and 130 s
     -
   * - clock tree
     - 2,193 s
     - 3,601 hold buffers at the tree (5,094 at a margin of 15 ps), 580
       more on the global route inside the stage; setup -96.4 ps before
       repair, on inputs of the partitions whose slew the views now limit
   * - global route
     - 337 s
     - no overflow (M3 33.1% used), setup +2.3 ps and hold met after repair
   * - detailed route
     - 1,787 s
     - 0 violations
   * - final
     - 127 s
     -
   * - ECO
     - 1,566 s
     - below

The clock-tree stage took 36 minutes against about 6 in r15, nearly all in
the hold repair on the global route inside the hook, which stayed for
several hundred iterations on one scan input (`u_ingress.port_data[60]`,
-24.6 ps) that it could not mend. That input was met after the global
route's own repair.

The ECO stage found on sign-off's parasitics of the routed top:

.. code-block:: text

  eco: SS func before: setup 4.1 ps (0 endpoints), hold 4.5 ps (0 endpoints), 4 slew and 0 capacitance violations
  eco: SS func before limit u_part0/grp_open[2]    80.00  302.70 -222.70 (VIOLATED)
  eco: SS func before limit u_part0/grp_open[0]    80.00  276.05 -196.05 (VIOLATED)
  eco: SS func before limit place8208/A           320.00  399.10  -79.10 (VIOLATED)
  eco: SS func before limit place8134/A           320.00  375.52  -55.52 (VIOLATED)
  eco: FF func before: setup 241.0 ps (0 endpoints), hold -5.2 ps (6 endpoints), 4 slew and 0 capacitance violations
  eco: TT func before: setup 184.6 ps (0 endpoints), hold 0.6 ps (0 endpoints), 4 slew and 0 capacitance violations
  eco: SS+FF+TT flow: u_bus.stage2_side[512]$_SDFF_PN0_/CLK moved to clkbuf_leaf_31_clk_fabric_regs, 63.1 um away
  eco: SS+FF+TT flow: 230 cells added, 3 resized, 460 nets to route again
  eco: SS+FF+TT flow: 0 routing violations
  eco: SS func before: setup 6.1 ps (0 endpoints), hold 23.7 ps (0 endpoints), 0 slew and 0 capacitance violations
  eco: FF func before: setup 223.2 ps (0 endpoints), hold 9.0 ps (0 endpoints), 0 slew and 0 capacitance violations
  eco: TT func before: setup 160.0 ps (0 endpoints), hold 16.8 ps (0 endpoints), 0 slew and 0 capacitance violations

The repair session loads every corner, picks its references over all of
them, and keeps 10 ps of setup and hold in hand; the checks after it are
made afresh on the command's parasitics of the repaired layout, one corner a
session. The stage took 1,566 s, of which the detailed route of the whole
top was about 20 minutes however small the change.

The long spine wires broke the slew limit again once routed (place8208/A
0.399 ns), as in r15, where the global route had read them within it: the
router's detours on them are longer than the global route's estimate, and
the flow's 20% margin did not cover them. The ECO's buffering of those wires
mends them on the routed layout. The two partition inputs at 0.28 to 0.30 ns
were driven across the spine by one cell each; the ECO buffers them to the
views' 80 ps.

Drop under the power virus
--------------------------

The virus run (`+test=virus`) holds every consumer eligible, a grant and a
completion every cycle, alternating event data and the bus toggling every
fabric cycle. Power and drop are now taken over the window that the run
prints (198,282 to 199,532 ns of a 244 us run); r15 averaged the whole run, most of which wrote the
consumers' words with the bus idle.

.. list-table:: Virus power by level
   :header-rows: 1

   * - Part
     - r15 (whole run)
     - r17 (virus window)
   * - each partition (own run)
     - 23.04 mW
     - 24.49 mW
   * - top total, partitions and macros included
     - 134.5 mW
     - 155.97 mW
   * - of which the macros (partitions, FIFO and pool SRAMs)
     - 122.6 mW
     - 128.40 mW

The maps below are drawn by scripts/ir_map.py from the command's voltage
files at the same scale as r15 (VDD left, VSS right, blue at no drop, full
red at the 14.7 mV share; the partitions are black). Before (r15):

.. image:: img/esch_top_ir_r15.png

After (r17):

.. image:: img/esch_top_ir_r17.png

The FIFO gap's hot spot is gone. The south edge, where the bus's output
stage and its gated slice clocks sit, now carries the worst VSS drop,
because the window holds the bus toggling every fabric cycle.

.. list-table:: Worst instances (scripts/ir_worst.py on the command's ir folder)
   :header-rows: 1

   * - Rail
     - r15
     - r17
   * - VDD
     - 13.76 mV at `clkbuf_leaf_16_clk_core_regs`
     - 10.48 mV at `clkbuf_macro_u_ingress_g_bank_0__u_ram_u_ram`
   * - VDD
     - 13.75 mV at `u_pools.g_bank[0].u_ram.u_ram`
     - 10.44 mV at `u_pools.g_bank[0].u_ram.u_ram`
   * - VDD
     - 13.72 mV at `u_ingress.g_bank[0].u_ram.observe[126]$_DFF_P_`
     - 10.40 mV at `u_pools.g_bank[1].u_ram.u_ram`
   * - VDD
     - 13.72 mV at `_23312_`
     - 10.23 mV at `clkbuf_3_2_0_clk_core_regs`
   * - VDD
     - 13.36 mV at `u_pools.g_bank[1].u_ram.u_ram`
     - 9.90 mV at `hold10217`
   * - VSS
     - 16.24 mV at `clkbuf_leaf_16_clk_core_regs`
     - 12.27 mV at `clkbuf_2_2__f_u_bus.g_slice[6].slice_clk`
   * - VSS
     - 16.24 mV at `clkload20`
     - 12.19 mV at `wire9458`
   * - VSS
     - 16.19 mV at `hold7485`
     - 12.19 mV at `clkbuf_macro_u_ingress_g_bank_0__u_ram_u_ram`
   * - VSS
     - 16.19 mV at `_23312_`
     - 12.16 mV at `u_bus.g_slice[7].slice_data[1]$_SDFF_PN0_`
   * - VSS
     - 14.57 mV at `_15828_`
     - 12.09 mV at `u_bus.g_slice[6].slice_data[23]$_SDFF_PN0_`

Sign-off
--------

The whole sign-off run (`signoff run signoff/esch_top.toml -j 12 --record`)
on the layout after the ECO stage:

.. code-block:: text

  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  clocks       22 of 22 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  power        5 of 5 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  OPEN  mutants      1 of 2 items passed
  OPEN  levels       0 of 1 items passed
          fail esch_part: build/signoff/esch_part/report.json says OPEN
  SIGNOFF OPEN esch_top (not signed off): 27 passed; open: mutants, levels
  figures: power_mw=155.97 setup_slack_ns=0.006075 hold_slack_ns=0.008962 ir_drop_pct=1.7527

A first whole run, on the layout before the ECO stage moved the register
below, passed slack, electrical, DRC, drop, gate-level runs and LVS, and
failed only on the stale pending rows and on one clock pin:

.. code-block:: text

  FAIL  clocks       20 of 22 items passed
          fail slew/func/TT: 127.63 ps (at most 60), u_bus.stage2_side[512]$_SDFF_PN0_/CLK; 1 of 3391 pins over

That register hung on a branch net of the fabric tree, beside the leaf
buffer that the net fed, at the end of a 137 um wire driven by a buffer that
the flow's length repair had put into the branch (`max_length9591`). The ECO
stage now moves any register whose clock net also feeds tree buffers to the
nearest leaf of the same tree (here `clkbuf_leaf_31_clk_fabric_regs`), and
its checks count such registers as misses.

Classes of r15, before and after
--------------------------------

.. list-table:: The top's misses of r15
   :header-rows: 1

   * - Class
     - r15
     - r17
   * - DRC
     - 598 M4.W.3 markers at the bank vias
     - none (the deck ran on 136 of 676 windows, over the banks too)
   * - VSS / VDD drop
     - 2.32% / 1.97% at 134.5 mW (whole run)
     - 1.753% / 1.497% at 155.97 mW (virus window)
   * - hold at the event ports
     - -6.9 ps (TT), -14.1 ps (FF), 27 registers
     - met: +9.0 ps (FF), +16.8 ps (TT), +23.7 ps (SS)
   * - slew
     - 2 pins, worst 0.39 ns at SS
     - none; clock pins within 60 ps at TT (worst 37.3 ps)
   * - gate-level runs
     - every all-ones run stopped on the partition's assertions
     - all ones and three random starts pass, netlist and synthesis (24 of 24)
   * - mutants
     - 23 of 30, 20 of 20
     - 25 of 30, 20 of 20
   * - flat timing
     - setup -27.5 ps, hold -27.1 ps (SS)
     - met: setup +15.1 ps (SS), hold +9.0 ps (FF func), +8.2 ps (FF shift)

Cells by kind
-------------

.. list-table:: Placed cells of the top (`make measure-summary`)
   :header-rows: 1

   * - Kind
     - r15
     - r17
   * - logic
     - 9,939
     - 9,939
   * - flops
     - 3,391
     - 3,391
   * - clock buffers and gates
     - 707
     - 480
   * - hold buffers
     - 5,649
     - 4,757
   * - repair buffers
     - 2,305
     - 3,165
   * - port buffers
     - 1,565
     - 1,565
   * - tie cells
     - 192
     - 192
   * - placed cells (taps not counted)
     - 23,748
     - 23,489

The hold buffers fell by about a fifth with the flow's margin at 8 ps, and
the clock cells by the 249 dummy loads. The repair buffers rose by about
900: the partitions' inputs now carry the 80 ps max_transition of their
views, and the drivers across the spine to them were buffered.

Own checks on this layout
-------------------------

- `make flat-timing` (both levels' sign-off netlists and parasitics, every
  corner and mode) passes: setup +15.1 ps at SS, worst from
  `u_pools.half_open[24]` into `u_part1`; hold +9.0 ps (FF, func) and
  +8.2 ps (FF, shift). Each clock's budgets count from a register of the
  top, as in its sign-off. The top on the partition's views reads +6.1 ps
  at its worst setup path; a path-by-path comparison of the views against
  flat timing was not made.
- `make measure-ir` passes: 0.378% (partition) plus 2.191% (top) at 1.25
  times the virus power, 2.569% (17.98 mV) against 3%.
- `make scan-shift` on both final netlists passes: the partition's 4
  chains, and all 24 of the top's (the partitions' 16 through the top's
  ports, 5 core, 2 fabric and 1 APB).
- `make measure-summary` counts 23,489 top cells and 137,521 over both
  levels, 1.20 times the figure of about 115,000; SLVT 14.5% over both
  levels.
- `make measure-clock` and `make check-floorplan` were not run on these
  layouts; the sign-off clocks check gives clk_core 478.9 ps of insertion at
  SS, 52.2 ps of skew and 36.7 ps of port skew.

Not run or open
---------------

- Top mutants stay at 25 of 30 (signoff/pending).
- The partition's drop misses its share by 0.002 points (r16), so the
  top's levels check is open with it.
- The clock-tree stage's hold repair on the global route took 36 minutes;
  its cause was not traced further than the one scan input above.
- Shift mode was not checked in the ECO stage: sign-off times it with
  clock-gate arcs that the kit's Liberty conditions on the scan enable, so a
  flow session would count its budgets from other registers. The sign-off
  run judges it.
