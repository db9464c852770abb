=======================================================
r08: Trial Clock Tree and Global Route of the Partition
=======================================================

The placed partition of r03 (commit 7cb2e06) was taken through the clock tree
and global route in a scratch copy, to judge the next stages before they enter
the flow. Six threads. Two trials were made.

Trial A followed the stock advice for port budgets: the timing repair of the
tree step skipped, the SDC read again after the tree so that port delays count
from the mean clock arrival, repair and detailed placement after it, the banks'
clock pins hung on the register tree, and clock wires estimated on M5.

.. code-block:: text

   setup at CTS after repair, SS:   WNS -28.1 ps, TNS -730 ps, 39 endpoints
   setup at global route, SS:       WNS -52.1 ps, TNS -2,893 ps, 144 endpoints
   repair at global route:          stuck at -52.07 ps; the run was stopped

Every failing path starts at `take_valid` and ends at the offer registers.
Synthesis placed `take_valid` about ten gates deep (AND3, OR4, AO221, OR3, OR5,
AOI21, a buffer tree, OA211), where the RTL means it to select between two
finished offers. With 850 ps of the cycle outside, the partition keeps about
365 ps for this cone, and resizing cannot shorten it.

Trial B added useful skew: the 41 offer registers were clocked two buffer
stages later, which their own launch paths (at least 110 ps of slack on the
`offer_*` outputs, 163 ps internally) could afford.

.. list-table:: Trial B at global route, func mode, SDC read again
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup WNS
     - +5.6 ps
     - +158.4 ps
   * - hold WNS
     - +5.2 ps
     - +0.2 ps
   * - register clock arrival, min / mean / max
     - 242.6 / 267.4 / 328.4 ps
     - 143.5 / 158.7 / 210.5 ps
   * - hold buffers
     - 1,476
     -
   * - global route overflow
     - 0
     -
   * - utilization
     - 51%
     -

Not carried into the flow yet. The right fix is in the RTL: `take_valid` must
drive only the final select of the offer registers, so the next change is to
restructure the offer stage rather than to skew its clock. Open points that
the trial showed: a port register can sit 54 ps (SS) from the mean clock
arrival with the skew in place, over the 30 ps limit for ASAP7; FF hold is
only +0.2 ps, under the 4 to 6 ps that flat timing costs; the bank on the far
leaf needs about 50 ps of hold on its inputs, and 206 hold chains end at bank
pins. Detailed route, clock slew at typical and every sign-off check were not
run.
