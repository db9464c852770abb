========================================================
r09: First Routed Partition and Its Sign-Off Run
========================================================

The partition was built from commit 9a4c967 through the clock tree, global
and detailed routing and GDS (`make part-final`, eight threads), and the
sign-off command ran every check on it (`signoff run signoff/esch_part.toml`,
six threads, 20 minutes). The offer stage was restructured in that commit so
that `take_valid` drives only the final select of the offer and take
registers. Global route then met setup at SS with +4.5 ps and no overflow,
where the trial of r08 had missed by 52 ps.

.. list-table:: Flow figures
   :header-rows: 1

   * - Stage
     - Setup WNS (SS, flow view)
     - Notes
   * - clock tree, after repair
     - -12.6 ps
     - 2,341 hold buffers, mostly on scan inputs
   * - global route, after repair
     - +4.5 ps
     - overflow 0, 230 more hold buffers
   * - detailed route
     - --
     - 12,501 violations after the first pass, 0 after the last

The command's verdict was FAIL on four checks.

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.032222 ns, rst_core_n to
                 g_bank[1].u_bank.u_w_gate.u_icg/ENA; 39 of 6652 endpoints miss
   FAIL  electrical  slew/func/SS: 4 pins over; worst place2050/A 0.3287 ns (at most 0.32)
   FAIL  ir      drop/VDD: 0.38157 % (at most 0.3), 2.67 mV at g_bank[2].u_bank.u_ram.u_ram
                 drop/VSS: 0.37943 % (at most 0.3), 2.66 mV at g_bank[0].u_bank.u_ram.u_ram
   ERROR record  runs/signoff.csv has no row for esch_part

Every other check passed, DRC, LVS (metal traced to the cells' pins; the kit
has no LVS deck), equivalence, gate-level simulation and coverage among them.
Mutants stayed open as listed.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells
     - 30,303
   * - cell area
     - 3,963 um2
   * - utilization (cells, taps and banks over the core)
     - 52.2%
   * - power at the virus window
     - 23.07 mW (20.80 mW in the three banks)
   * - setup / hold slack, worst corner
     - -32.2 ps (SS) / +8.9 ps (FF)
   * - clock latency / skew / port skew
     - 263 ps / 52 ps / 26 ps
   * - router violations
     - 0

Diagnosis and fixes:

- Setup. The reset reaches about 3,000 registers and the banks' clock-gate
  enables. At the gates the clock arrives about 150 ps before the registers'
  mean, against which the port budget counts, so the reset's buffer tree has
  that much less time there. Detailed routing took 37 ps from these paths.
  Repair after the tree now keeps 40 ps of setup margin.
- Slew. Four placement buffers on the same long nets were 2.7% over the
  320 ps limit. Repair keeps 20% of slew and capacitance in hand.
- Drop. The map below (drawn by scripts/ir_map.py from the command's voltage
  files, VDD left and VSS right, full red at the 2.1 mV share, white above
  it) shows the drop only at the three banks, whose pins take 3.6 mA each on
  M4. Most of it lies in the M5 run between the M6 pin straps, 5.4 um apart.
  The M6 pitch is now 2.7 um and the M5 straps over the banks are 0.216 um
  wide instead of 0.12 um.

.. image:: img/esch_part_ir_r09.png

These fixes are in commit 923c2e1 and run as r11.
