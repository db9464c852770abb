=========================================
r03, r04: Both Levels Placed at Full Size
=========================================

The partition (r03) was rebuilt from synthesis with the outline that sizes the
core for the placed area at 48%, 79.434 x 119.070 um (1:1.499). The top (r04)
was then synthesized against the partition's timing views and placed on a die
of 220.32 x 250.56 um, with the east column mirrored and a channel of 11.35 um
between the north and south partitions. Both used commit 7cb2e06 and six
threads.

.. image:: img/esch_part_place.png

Lines from the partition's detailed-placement report and repair step:

.. code-block:: text

   [INFO RSZ-0051] Resized 56 instances: 29 up, 0 up match, 0 down, 27 VT
   detailed place report_worst_slack
   worst slack max 3.83
   hold violation count 20

Lines from the top's timing script (func mode, placement parasitics):

.. code-block:: text

   top_timing: slow   clk_core   setup WNS     22.8 ps  TNS        0.0 ps
   top_timing: slow   clk_fabric setup WNS    338.0 ps  TNS        0.0 ps
   top_timing: slow   clk_apb    setup WNS   2194.8 ps  TNS        0.0 ps
   top_timing: fast   clk_core   hold  WNS      0.1 ps  TNS        0.0 ps

.. list-table:: Placed levels
   :header-rows: 1

   * - Figure
     - esch_part
     - esch_top
   * - cells (no taps)
     - 27,049
     - 17,823
   * - scan flip-flops
     - 3,191
     - 3,391
   * - SLVT share
     - 14.0%
     - 4.8%
   * - setup WNS at SS
     - +3.8 ps
     - +22.8 ps (`clk_core`)
   * - utilization
     - 47.5% (global placement)
     - --
   * - scan chains
     - 798, 798, 798, 797
     - 399 x 3, 398 x 2 (core), 577 x 2 (fabric), 244 (APB)

With four partitions the design holds 126,019 placed cells and 16 SRAM macros.

The worst partition paths run from `take_valid` through the offer select into
the offer registers, about ten logic levels. Their margin of a few picoseconds
will shrink once the clock tree replaces ideal clocks and the port budgets count
from the real mean arrival. The hold misses (-15.0 ps, 20 endpoints) are at the
banks' write data pins, whose hold requirement is 58 ps with the 10% derate;
they are left to the hold repair after the clock tree. The partition's
placement was judged only at global placement by the floorplan check, whose
utilization figure (47.5%) includes banks and taps.

Not run: clock tree, routing, extraction, and every sign-off check beyond
`lock`, `design`, `bench`, `mutants` and the early constraint check.
