=====================================================
r11: Partition with the Fixes of r09, and Its VT ECO
=====================================================

The partition was rebuilt from its floorplan on commit 923c2e1, which holds
the fixes that r09 called for (denser grid over the banks, setup and slew
margins in repair) and the scan chains grouped by clock branch from r10.
Ten threads; detailed routing took 37 minutes and ended with 0 violations.

Grouping the chains by clock branch cut the hold buffers after the tree from
2,085 to 471, and the partition from 30,303 to 28,409 cells.

The first sign-off run of this layout failed on three checks, each by a small
amount:

.. code-block:: text

   FAIL  slack       setup/func/SS: -0.001203 ns, take_valid to
                     u_offer.offer_upper_hot[4]$_DFFE_PP_/D; 3 of 6652 endpoints miss
   FAIL  electrical  slew/func/FF: 4 pins over; worst g_bank[1].u_bank.cfg_word[51]$_SDFF_PN0_/SE
                     0.3206 ns (at most 0.32)
   FAIL  ir          drop/VSS: 0.30314 % (at most 0.3), 2.12 mV at clkbuf_leaf_1_clk_core

The three setup misses run from `take_valid` through nine gates, all SLVT
already, into offer registers. Synthesis merged the two-way select back into
the offer logic, so the restructure of commit 9a4c967 gained less than
intended. The slew misses sit on one `scan_en` buffer.

Neither needs new wires. An LVT cell and its SLVT twin share footprint and
pins, so `make part-eco` (flow/scripts/vt_eco.tcl) swaps cells on the routed
database, judged on the sign-off command's own parasitics of this layout, one
corner a session. The SDC picks its reference registers from the arrivals at
the time it is read, so the parasitics are read before it. Read in the other
order, the same path showed +13.9 ps instead of -1.2 ps.

.. code-block:: text

   vt_eco: slow func before: setup -1.2 ps, hold 32.1 ps, 0 slew violations
   vt_eco: slow func after: setup 0.1 ps, hold 32.1 ps, 0 slew violations
   vt_eco: fast func before: setup 149.3 ps, hold 11.9 ps, 4 slew violations
   vt_eco: fast func after: setup 149.3 ps, hold 11.9 ps, 0 slew violations

Three offer registers (a shorter setup time) and one buffer were swapped. The
sign-off run after the ECO passes slack and electrical. The drop on VDD went
from 0.382% to 0.274%, so the bank fix holds. On VSS it is 0.303% (2.12 mV
against 2.10 mV) at clock leaf buffers in the channel between the bank
columns, beside the bank pins. The map below (same scale as r09) shows it.
The next partition build must widen the bank grid's dense M5 straps over
that channel, or keep the clock leaf buffers out of it; neither is done yet.

.. image:: img/esch_part_ir_r11.png

.. list-table:: Partition before and after
   :header-rows: 1

   * - Figure
     - r09
     - r11, after the ECO
   * - placed cells
     - 30,303
     - 28,409
   * - utilization
     - 52.2%
     - 50.7%
   * - setup / hold slack (worst corner)
     - -32.2 / +8.9 ps
     - +0.1 / +11.9 ps
   * - slew violations
     - 4
     - 0
   * - drop VDD / VSS
     - 0.382% / 0.379%
     - 0.274% / 0.303%
   * - power at the virus window
     - 23.07 mW
     - 23.05 mW

A trial ECO that repaired timing with new buffers and routed the touched nets
again (in a scratch copy) reported 485,224 violations halfway through the
first pass of detailed routing and was stopped. It is not part of the flow.
