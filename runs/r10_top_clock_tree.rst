=================================
r10: Clock Tree Trials of the Top
=================================

The top was taken through the clock tree three times, in the flow view
(`ESCH_MODE=flow`) and on partition views that were not final, to find what
the tree and the repair after it need before the routed partition was ready.
Four to six threads.

Trial A used the views of the placed partition, which has no clock tree and
so gives no insertion delay. The tree builder then clocked the partitions'
pins like any register, and setup repair after the tree stood at -360 ps on
`u_part1/grp_open[0]`. The run was stopped. The top is built only on views
of a partition with its tree.

Trial B used the views of the partition after its tree (commit 9a4c967). Its
Liberty view carries a clock-tree path of 272 ps (rise, SS), which the tree
builder adds at the partitions' clock pins.

.. list-table:: Clock arrival after the tree, SS, placement wires
   :header-rows: 1

   * - Clock
     - Registers
     - Min / mean / max
   * - `clk_core`, top registers
     - 1,993
     - 465.6 / 495.0 / 528.9 ps
   * - `clk_core`, partition pins
     - 4
     - 196.3 to 219.8 ps (plus 272 ps inside)
   * - `clk_fabric`
     - 1,154
     - 298.6 / 310.7 / 331.0 ps
   * - `clk_apb`
     - 244
     - 122.7 / 125.2 / 128.4 ps

The partitions' registers thus sit within about 40 ps of the top's mean, and
`-balance_levels` changed nothing. Hold repair failed twice:

.. code-block:: text

   Found 6309 endpoints with hold violations.   WNS -368.343 at .../SE
   Inserted 4312 hold buffers.  [ERROR RSZ-0060] Max buffer count reached.

The first failure came from `scan_en`, which the flow view times from a
virtual clock with no latency, against registers clocked 500 ps later. Both
sign-off modes hold `scan_en` constant, so the flow view no longer repairs
its hold. The second came from the scan chains:

.. code-block:: text

   Found 3116 endpoints with hold violations.   WNS -63.818 at
     u_ingress.g_bank[0].u_ram.observe[57]$_DFF_P_/SI
   launch u_ingress.port_data[43] clock 421.5 ps, capture 539.4 ps
   Inserted 8620 hold buffers.  [ERROR RSZ-0060]  (still -30.9 ps)

Chains stitched by location alone stepped between an ungated branch and a
clock gate's branch at almost every flop. With the derates the gated
branches read up to 118 ps later than the free ones. Trial C stitched each
band's flops in groups by the net on their clock pin (commit 923c2e1):

.. code-block:: text

   Found 2635 endpoints with hold violations.
   Inserted 7712 hold buffers.   final hold WNS +15.001 ps (the margin)
   setup after repair: +1.8 ps

7,712 hold buffers remain a large share of the top's cells. They follow from
the skew between gated and free branches and from the port registers, which
count their hold from the mean arrival. A tree that balances the gated
branches would need fewer; this is not tried yet.
