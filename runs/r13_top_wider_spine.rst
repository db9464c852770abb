======================================
r13: Top with a Wider Spine, Routing
======================================

Two floorplan changes followed r12, each taken to global route on the routed
partition's views after its ECO (r11). Twelve threads.

First the FIFO macros were moved back to back about the spine's centre line
with an 8.64 um gap between their pin edges, and the pool macros out of the
centre to just north and south of them (commit 18fae2b has the final form).
The corridors beside the partitions grew from 3.24 to 9.15 um. A global route
with no congestion iterations then overflowed by 9,322 (from 15,259), still
vertical and now mostly over the partitions' spine edges on M7, where the
router takes the wires that the spine cannot hold.

.. code-block:: text

   Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
   M3        518205   201844  38.95%      2 /  7 /  5154
   M5        409189   145912  35.66%      1 /  7 /  1535
   M6        289576    50350  17.39%      3 /  0 /  1516
   M7        300347   100946  33.61%      0 /  4 /   373
   Total    2322229   628919  27.08%     16 / 20 /  9322

About 1,000 wires cross the macro zone north and south: the 576 bus bits
between its stages at the spine's ends, the configuration wires of the two
north partitions (145 each) on their way to the registers at the south end,
and the return, sweep and pick wiring. A 60 um spine holds roughly 750 to 800
vertical tracks there after the layer adjustment. The spine was therefore
widened to 96 um (die 256.176 x 250.56 um, 64,187.5 um2), which leaves
corridors of about 27 um.

The first build at the new width left one pool macro's VSS unconnected
(PSM-0069 in the grid estimate), since the pools reach the grid only through
the top's M7 straps, which are 10.8 um apart, and the pool is 8.36 um wide.
The floorplan now places each pool under a VDD and VSS pair of those straps.
The grid estimate at the first power figure of 90 mW then read 10.29 mV on
VDD and 10.70 mV on VSS against the 14.7 mV share (before: 9.32 and
11.18 mV).

.. list-table:: Top at the 96 um spine
   :header-rows: 1

   * - Stage
     - Figure
   * - clock tree, after repair
     - 6,287 hold buffers; hold WNS +15.0 ps (the margin)
   * - global route, first pass
     - overflow 0, usage 18.1%
   * - global route after repair
     - overflow 0, usage 30.8%, 460,549 um of wire

Hold repair at global route then found 566 endpoints below the margin, the
worst at -50 ps on port registers of the completion router and on scan
inputs in the ingress. Each round of it ran an incremental global route with
congestion iterations, and after 40 minutes it stood at -42 ps. The run was
still in that repair at this record, so the top has no detailed routing yet.
