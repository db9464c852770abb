=====================================
r12: Top to Global Route, Not Routed
=====================================

The top was built from commit 923c2e1 on the views of the routed partition of
r11 (before its ECO), through placement, the clock tree and global routing
(`make top-final`, ten threads). Global routing did not converge and the run
was stopped after 55 minutes. The top has no detailed routing, GDS or
sign-off run yet.

.. list-table:: Top through the clock tree
   :header-rows: 1

   * - Figure
     - Value
   * - cells after the tree and repair (no taps)
     - 24,782, of which 947 SLVT (3.8%)
   * - hold buffers after the tree
     - 6,349 (2,517 endpoints)
   * - setup WNS after repair, SS, flow view
     - +2.6 ps
   * - hold WNS after repair
     - +15.0 ps (the margin)

The flow's global route spent 30 extra iterations, turned off the clock
nets' non-default rule, and began a second round of 30 without clearing the
overflow. A separate global route of the same database with no congestion
iterations gave the figures below (the stock layer adjustment is 0.25).

.. code-block:: text

   Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
   M2        407514    71295  17.50%      3 /  0 /   104
   M3        518765   204746  39.47%      0 /  8 /  7573
   M4        397229    70197  17.67%      3 /  0 /   444
   M5        408598   140779  34.45%      0 /  8 /  4599
   M6        288605    41417  14.35%      5 /  0 /  1054
   M7        299216   130671  43.67%      0 /  5 /  1485
   Total    2319927   659105  28.41%     11 / 21 / 15259

Over the whole die usage is 28%, but the overflow is vertical and lies in the
spine's macro zone (y 83 to 168 um) and over the partitions next to the
spine. Split by place, the vertical overflow is 2,444 over the east
partitions' edge in the macro zone and 2,165 north of it, 2,098 over the
pool macros, 1,705 over the west partitions' edge, and 800 to 1,000 in each
3.24 um corridor between a FIFO macro and a partition and in each gap
between a FIFO and the pools. The FIFO and pool macros block M1 to M4, so in
that zone vertical wires have M5 and M7 over the macros and M3 only in the
corridors, and over the partitions only M7. The bus (1,152 wires), the
configuration wires of the north partitions (145 each) on their way to the
registers at the south end, and the partitions' offer, take and return
wires to the pick at the channel row all cross that zone.

With the layer adjustment lowered to 0.05 on M5 to M7, the same route still
overflowed by 7,626 (M3 3,800, M5 2,518). The adjustment alone is no fix,
and less headroom would make detailed routing harder. The floorplan must
give the spine's macro zone more vertical room: wider corridors, the pools
out of the centre, or the FIFO macros moved toward the spine's ends. The
specification's estimate of the channel and spine tracks (section 7.2)
counted the channel wires but not this zone. Not done yet.
