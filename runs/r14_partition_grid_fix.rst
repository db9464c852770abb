==================================================
r14: Partition with an M5 Pair beside Each Bank
==================================================

The partition's whole sign-off run of r11 failed only on its VSS drop
(0.303%, 2.12 mV against the 2.1 mV share) at a clock leaf buffer beside
bank 2's pins, and on mutants.

Cause
-----

The sign-off command's own voltage and current files of r11
(build/signoff/esch_part/ir) were read at the worst cell,
`clkbuf_leaf_1_clk_core` (BUFx24, 35 uW) at x = 21.4 um:

- the drop rose from 0.9 mV at the nearest VSS M5 strap (x = 20.28 um) to
  2.12 mV at the buffer, 1.2 um along the M1 and M2 rails;
- the via stack from M5 to the rail there carried 38.7 uA, about 0.8 mV;
- the next M5 pair east of the buffer (x = 22.92 um) lay inside the bank
  grid's 1 um halo and was cut, and the rows end 1.08 um from the bank
  (MACRO_ROWS_HALO_X), so the cells at the row ends drew their current from
  one side only. The VDD worst (0.274%) was the same case one leaf buffer
  further south.

Fix
---

flow/esch_part/pdn.tcl adds one M5 pair 0.05 um inside the row ends on each
side of a bank that faces rows, unless a periodic pair already stands within
0.7 um (core offsets 9.55, 21.028 and 31.96 um in this floorplan). Before the
rebuild, the fix was judged by grid experiments on the routed r11 database:
the grid was built again by the modified script in a scratch session and the
command's own solver script (the ir folder's VSS.tcl and VDD.tcl, same
per-instance power) run on it.

.. list-table:: Grid experiments on the r11 placement (static drop at the worst cell)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - r11 as built
     - 1.92 mV (0.27%)
     - 2.12 mV (0.30%)
   * - bank halo 2.2 um, bank grid joined to the rails
     - 2.66 mV (0.38%)
     - 2.12 mV (0.30%)
   * - one M5 pair beside each bank (kept)
     - 1.26 mV (0.18%)
     - 1.28 mV (0.18%)

A wider bank halo only cut more of the core grid: the bank grid's straps stay
within the bank's outline.

Rebuild
-------

The partition was rebuilt from its floorplan on the working tree of commit
58e8fc0 (eight threads): floorplan 63 s, global placement 185 s, placement
59 s, clock tree 146 s, global route 325 s, detailed route 2,554 s with 0
violations. `make part-eco` then swapped threshold flavours on the routed
database, judged on the sign-off command's parasitics:

.. code-block:: text

   vt_eco: slow func before: setup -1.6 ps, hold 34.9 ps, 0 slew violations
   vt_eco: slow func after: setup 1.1 ps, hold 34.9 ps, 0 slew violations
   vt_eco: fast func before: setup 138.6 ps, hold 12.2 ps, 0 slew violations

The timing views were written again, each corner in a session of its own,
now with the parasitics read before the SDC (flow/scripts/write_abstract.tcl).
Against the r11 views, arcs moved by up to 56 ps (clock to `offer_index[6]`
457 ps at SS, 401 before), which is the new placement's doing.

Whole sign-off run
------------------

`signoff run signoff/esch_part.toml -j 4 --record` on this layout (commit
58e8fc0; runs/signoff.csv holds its figures):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 739 s     (VDD 0.210%, VSS 0.214%)
   PASS  slack        36 of 36 items passed          (setup +1.1 ps, hold +12.2 ps)
   PASS  drc, lvs, equiv, gatesim, clocks, electrical, power, grid, routing
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN esch_part (not signed off): 26 passed; open: mutants

The first start of this run was stopped after its ir check had passed,
because the pending row for the drop was still in signoff/pending and failed
the check; the row was removed and the run started again.

.. list-table:: Partition, r11 against r14
   :header-rows: 1

   * - Figure
     - r11
     - r14
   * - placed cells
     - 28,409
     - 28,757
   * - SLVT share
     - 14.9%
     - 14.9%
   * - setup at sign-off (SS)
     - +0.1 ps
     - +1.1 ps
   * - hold at sign-off (FF)
     - +11.9 ps
     - +12.2 ps
   * - power at the virus window
     - 23.05 mW
     - 23.04 mW
   * - drop VDD / VSS
     - 0.274% / 0.303%
     - 0.210% / 0.214%

The map below is drawn by scripts/ir_map.py from the command's voltage files
(VDD left, VSS right, full red at the 2.1 mV share), at the scale of r09 and
r11.

.. image:: img/esch_part_ir_r14.png
