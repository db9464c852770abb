=====================
r06: Mutant Check
=====================

Once the bench passed (commit d4ea466), the sign-off command's mutant check
ran on the top. It draws 30 mutants over all modules (bar 26 caught) and 20 in
control logic (bar 14).

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 435 s
           fail all: 50 % (at least 85), 15 of 30 caught

Most survivors changed one leaf of one partition: an eligible bit inverted, a
class bit stuck, a leaf's credits-positive or headroom term stuck. The bench
configured chosen consumers only and never checked that every consumer is
granted. The virus run now drains every consumer, grants each one exactly five
times, ranks the members of every index group by class and checks the order,
and then gives each consumer alone a single credit. The one-bank run gained a
phase with a one-credit completion in every cycle, and the reset run checks
that returns to consumers that are not eligible start no sweep (commit
c899fb7).

.. list-table:: Mutants caught
   :header-rows: 1

   * - Level
     - Commit
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - esch_top
     - d4ea466
     - 15
     - 15
   * - esch_top
     - c899fb7
     - 21
     - 15
   * - esch_part
     - c899fb7
     - 21 (2 set aside as scan-mode only)
     - 17

Six of the top's survivors act only with `test_mode` at 1: the memory
wrappers' observe registers, their clock-gate enables and the SRAM models'
pins. The specification defines the bypass but not the read data at the ports
that would follow from it, so no port-level check reaches them. The others
change a single leaf in a way that needs a long run to show (a leaf's
credits-positive term needs a sweep per leaf), or performance only (return age
bits, the configuration block). Both levels stay in signoff/pending.
