=====================================
Dickcissel-ESCH Integration Notes
=====================================

1 Design
========

Dickcissel-ESCH (`esch_top`) is the weighted-credit consumer selector of the
DPU's event scheduler, serving 768 consumers. It is delivered as one hard
block, built in ASAP7 for a core clock of 800 MHz, that contains four copies
of the hardened partition `esch_part` (192 consumers each) around a spine. The DPU places `esch_top` as a block, connects its
ports at the edges given in section 2 and its supply at the M9 straps under
the bump sites given in section 5. The partition's own views are delivered as
well, for flat timing and for checks inside `esch_top`.

The figures in these notes come from the release run r33 of Release 1.2, in
which one `make signoff` at commit cdded1f rebuilt both levels from a clean
checkout, and whose record is kept with the project's runs. Release 1.2 has
the RTL, floorplan and pins of Release 1.1 (run r23). The partition's views
are written with the clock slew that the top delivers and are derated in the
top's constraints (section 4.3). The top's clock leaf buffers stand at their
registers (section 3.1), and two shift paths of the partition carry lockup
latches (section 6). The ECO stage of each level repairs hold to at least
+5 ps, and at the top its repair works to a setup margin of 30 ps (section
8). The partition is signed off. The top is not signed off, because its
sign-off run ends SIGNOFF OPEN on the mutant check, and section 8 lists what
is open. The levels are summarized below.

.. list-table:: Levels
   :header-rows: 1

   * - Level
     - Module
     - Outline (um)
     - Signal routing
     - Supply pins
     - Placed cells
     - Run
   * - partition
     - `esch_part`
     - 79.434 x 119.070
     - M1 to M6
     - M6 straps
     - 28,136
     - r33
   * - top
     - `esch_top`
     - 256.176 x 250.56
     - M1 to M7
     - M9 straps
     - 22,406 and 4 partitions
     - r33

The top's M8 and M9 carry only the supply grid. The top's abstract blocks M1
to M8 over the whole outline and M9 between its supply straps, so the DPU
routes no signal over `esch_top`.

2 Floorplan and Pins
====================

2.1 Partitions in the Top
-------------------------

The partitions stand in a 2x2 array around a vertical spine 96.23 um wide,
with a channel of 11.35 um between the north and south rows. The east column
is the same block mirrored about the y axis (orientation MY), so that the pins
of every partition face the spine. The positions in the top are listed below
(run r33, the same as in Releases 1.0 and 1.1).

.. list-table:: Partition instances
   :header-rows: 1

   * - Instance
     - Position
     - Orientation
     - Lower left (um)
     - Upper right (um)
   * - `u_part0`
     - north-west
     - R0
     - 0.540, 130.992
     - 79.974, 250.062
   * - `u_part1`
     - south-west
     - R0
     - 0.540, 0.576
     - 79.974, 119.646
   * - `u_part2`
     - north-east
     - MY
     - 176.202, 130.992
     - 255.636, 250.062
   * - `u_part3`
     - south-east
     - MY
     - 176.202, 0.576
     - 255.636, 119.646

Between the partitions, the spine holds the two FIFO macros back to back
about its centre line, a pool macro north and south of them, the pick and the
completion router at the channel row, the bus stages near the north and south
edges and the registers at the south end.

2.2 Top Pins
------------

Every pin of `esch_top` lies on the die edge named in the table. Wide buses
alternate between two layers along the edge, so each layer holds about half
of the bits. The spans are the pin centres along the edge, measured from the
die's lower left corner (run r33, the same as in Releases 1.0 and 1.1).

.. list-table:: Pins of `esch_top` by edge and layer
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Span (um)
   * - west
     - `clk_core`
     - M4
     - y 120.156
   * - west
     - `rst_core_n`
     - M6
     - y 120.208
   * - west
     - `ev_valid`, `ev_ready`, `ev_data[127:0]`
     - M4 and M6
     - y 120.252 to 128.592
   * - west
     - `cpl_valid`, `cpl_ready`, `cpl_consumer[9:0]`, `cpl_credits[15:0]`
     - M4 and M6
     - y 128.652 to 130.448
   * - east
     - `gnt_valid`, `gnt_ready`, `gnt_consumer[9:0]`, `gnt_event[127:0]`
     - M4 and M6
     - y 120.156 to 130.384
   * - north
     - `clk_fabric`, `rst_fabric_n`
     - M5, M7
     - x 80.556, 80.720
   * - north
     - `bus_in[575:0]`
     - M5 and M7
     - x 80.892 to 175.632
   * - south
     - `scan_en`, `test_mode`
     - M5, M7
     - x 80.556, 80.656
   * - south
     - `scan_in[23:0]`, `scan_out[23:0]`
     - M5 and M7
     - x 80.796 to 87.056
   * - south
     - `bus_out[575:0]`
     - M5 and M7
     - x 87.228 to 164.048
   * - south
     - `clk_apb`, `rst_apb_n`
     - M5, M7
     - x 164.172, 164.304
   * - south
     - APB3 (`apb_*`)
     - M5 and M7
     - x 164.412 to 175.644

The west and east pins sit at the channel row, between the partitions, and
the bus pins lie over the spine.

2.3 Partition Pins
------------------

All 225 signal pins of `esch_part` lie on M4 on its east edge, x = 79.434 um
in its own orientation, and so face the spine in every position. The groups
are listed below from the south (run r33, the same as in Releases 1.0 and
1.1).

.. list-table:: Pins of `esch_part` on its east edge
   :header-rows: 1

   * - Ports
     - Span (um)
   * - `rst_core_n`, `scan_en`, `scan_in[3:0]`, `scan_out[3:0]`, `test_mode`
     - y 11.916 to 26.124
   * - `ret_valid`, `ret_ready`, `ret_index[7:0]`, `ret_credits[15:0]`
     - y 47.532 to 49.932
   * - `take_valid`
     - y 51.276
   * - `take_cost[11:0]`
     - y 57.804 to 58.860
   * - `clk_core`
     - y 59.244
   * - `offer_valid`, `offer_class[3:0]`, `offer_index[7:0]`
     - y 60.204 to 67.788
   * - `sweep_headroom`, `sweep_credit`, `sweep_busy`, `sweep_start`
     - y 69.132 to 74.988
   * - `grp_open[11:0]`
     - y 76.236 to 77.292
   * - `cfg_*` (145 pins)
     - y 88.140 to 101.964

3 Clocks and Resets
===================

3.1 Clocks
----------

The three clocks are mutually asynchronous, and each enters at its own port.
Every crossing inside the block passes an `esch_sync` synchronizer or is held
stable by a handshake through one. Two periods of `clk_apb` must be longer
than three periods of `clk_core`. The core domain can take or answer a
withdrawn register request for three core cycles after it falls. The APB side
changes the command no earlier than its second edge after the withdrawal, and
raises a new request only on flags sampled at that edge or later. The
functional periods give 10.00 ns against 3.75 ns, and 8.60 ns against 4.28 ns
with both clocks 14% off their rated frequencies in the unfavourable
direction. `clk_fabric` needs no relation to either. The clocks are listed
below with the uncertainty that the constraints carry in both modes.

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Setup / hold uncertainty
     - Domain
   * - `clk_core`
     - 1.25 ns
     - 10 ns
     - 35 / 8 ps
     - partitions, FIFO, pick, pools, grant, completion router, core side of
       the registers
   * - `clk_fabric`
     - 1.00 ns
     - 10 ns
     - 30 / 8 ps
     - packet bus pipeline
   * - `clk_apb`
     - 5.00 ns
     - 10 ns
     - 150 / 8 ps
     - APB slave and its registers

The clock trees are built inside the block, and the Liberty views time them
as propagated clocks, so their arcs include the block's insertion delay.
`clk_core` runs from its port through one buffered trunk to a root at the
spine's centre, where the partitions' clock pins and the top's own branches
split, so every path between the top and a partition shares the trunk. The
partitions' clock pins are reached 189.2 to 204.6 ps after the port, with
12.6 to 13.4 ps of slew, at SS. The mean `clk_core` arrival at the top's
registers is 424.8 ps at SS, with 63.9 ps of skew, and the mean arrival at
each partition's registers lies 3.1 to 18.5 ps after it. Inside the
partition the mean arrival is 238.7 ps at SS with 49.2 ps of skew, and the
clock pins of its three banks lie 67.9 to 74.2 ps ahead of that mean. At the
top, `clk_fabric` reaches its registers at a mean of 259.6 ps with 38.7 ps of
skew, and `clk_apb` at 114.8 ps with 10.9 ps. All these figures are from
run r33.

The top's clock-tree step moves a leaf buffer that stands more than 15 um
from the centre of its registers to that centre, and a register more than
25 um from its leaf to a nearer leaf of its own domain. The worst clock-pin
slew at TT is 42.1 ps at the top and 24.3 ps in the partition, against the
sign-off limit of 60 ps (run r33).

3.2 Resets
----------

`rst_core_n`, `rst_fabric_n` and `rst_apb_n` are asynchronous and active low.
Each is synchronized by two flops in its own domain, so the logic sees a
reset two to three cycles of its clock after the port changes. The
constraints bound each reset input to one period of its clock at the
synchronizer and check no hold on it. The partition's `rst_core_n` is the
top's synchronized core reset and is timed as a registered input.

A reset of one domain alone leaves the other two running. What each does at
the ports is listed below, as stated in the Dickcissel-ESCH Interface
Description, section 1.1.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Ports while in reset
     - After the reset
   * - `rst_core_n`
     - `ev_ready`, `cpl_ready` and `gnt_valid` are 0. APB accesses to core
       registers complete with `apb_pslverr` at 1 and `apb_prdata` at 0.
     - FIFO, grant buffer and return queues empty, every eligible bit,
       headroom class, credits-positive bit and pending bit 0, every pool
       open flag 0. Consumer words and pool balances in SRAM are kept
       and must be written before an eligible bit is set.
   * - `rst_fabric_n`
     - `bus_out` is all zeros from the third fabric cycle after the port
       falls.
     - Both bus stages cleared. The sideband follows `bus_in` again, and the
       data bits stay zero until the first word with bit 512 set leaves.
   * - `rst_apb_n`
     - `apb_pready` and `apb_pslverr` are 0.
     - APB registers cleared. An indirect access in flight in the core domain
       completes there and its result is dropped.

An indirect access whose core part had finished before a core reset
completes with its result, or with `apb_pslverr` at 1 when the APB side sees
the reset first (Dickcissel-ESCH Interface Description, section 6.3). No
port accepts a transfer while the logic behind it is in reset. `ev_ready` and
`cpl_ready` rise in the second core cycle after the synchronized reset is
released, and the first transfer on the event and completion ports after a
reset is handled as any other. A core register access after a reset that
withdrew a request waits with `apb_pready` at 0 until the core part of the
withdrawn access is done (Dickcissel-ESCH Interface Description, section
1.1).

4 Interface Timing
==================

4.1 Budgets and Their Reference
-------------------------------

Every functional port is registered next to its pin, except that `apb_pready`
is its register masked by the registered `apb_psel` and `apb_penable` in one
AND gate. A port's budget is the share of the cycle that lies outside the
block. It counts from the mean clock arrival at the block's registers of that
clock, not from the clock pin, so the insertion delay of the block's tree is
not part of it. For an input, data must reach the pin within the budget after
the clock edge at the reference. For an output, the block leaves the budget
between the pin and the next edge at the reference. The minimum delay is 0 on
every port.

The source constraints pick as reference the register whose clock arrival is
nearest the mean at every corner, and name it with `-reference_pin`. The
pick depends on the layout and its parasitics, so the hand-off views carry
the constraints resolved on the final layouts for each mode and corner
(section 7). The budgets of `esch_top` are listed below.

.. list-table:: Port budgets of `esch_top`
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Budget, func
     - Budget, shift
   * - events
     - `ev_*`
     - `clk_core`
     - 560 ps
     - 560 ps
   * - completions
     - `cpl_*`
     - `clk_core`
     - 625 ps
     - 625 ps
   * - grants
     - `gnt_*`
     - `clk_core`
     - 680 ps
     - 680 ps
   * - packet bus
     - `bus_in`, `bus_out`
     - `clk_fabric`
     - 400 ps
     - 400 ps
   * - APB3
     - `apb_*`
     - `clk_apb`
     - 2.5 ns
     - 2.5 ns
   * - scan, `clk_core` chains
     - `scan_in[20:0]`, `scan_out[20:0]`
     - `clk_core`
     - 312.5 ps
     - 2.5 ns
   * - scan, `clk_fabric` chains
     - `scan_in[22:21]`, `scan_out[22:21]`
     - `clk_fabric`
     - 250 ps
     - 2.5 ns
   * - scan, `clk_apb` chain
     - `scan_in[23]`, `scan_out[23]`
     - `clk_apb`
     - 1.25 ns
     - 2.5 ns
   * - test mode
     - `test_mode`
     - `clk_core`
     - 125 ps, four cycles
     - constant 1

The scan budgets are a quarter of each chain's clock period. `test_mode` is
static and its paths get four core cycles for setup (section 6).

The register picked as reference differs with the corner, because the mean
moves with it, and is the same in both modes. Each resolved SDC names its
own. The references at SS are listed below (run r33).

.. list-table:: Reference registers at SS
   :header-rows: 1

   * - Level
     - Clock
     - Reference clock pin
   * - `esch_part`
     - `clk_core`
     - `u_retq.g_bank[0].g_slot[2].slot_entry[2]$_DFF_P_/CLK`
   * - `esch_top`
     - `clk_core`
     - `u_grant.skid_event[80]$_SDFF_PN0_/CLK`
   * - `esch_top`
     - `clk_fabric`
     - `u_bus.stage2_side[520]$_SDFF_PN0_/CLK`
   * - `esch_top`
     - `clk_apb`
     - `u_regs.ind_rdata_hi[20]$_SDFFE_PN0P_/CLK`

4.2 Partition Budgets
---------------------

The partition's ports face the top's logic, so their budgets are split by
the top's paths. `offer_*` and `take_*` share one core cycle through the
top's four-way pick, and `grp_open` feeds the partition's stage 1 without a
register, as derived in the Dickcissel-ESCH Design Specification, section
6.3. The budgets are listed below.

.. list-table:: Port budgets of `esch_part`
   :header-rows: 1

   * - Ports
     - Direction
     - Budget, func
     - Budget, shift
   * - `offer_*`
     - out
     - 900 ps
     - 900 ps
   * - `take_*`
     - in
     - 850 ps
     - 850 ps
   * - `grp_open`
     - in
     - 300 ps
     - 300 ps
   * - `ret_*`, `cfg_*`, `sweep_*`, `rst_core_n`
     - in and out
     - 625 ps
     - 625 ps
   * - `scan_in`, `scan_out`
     - in and out
     - 625 ps
     - 5 ns
   * - `test_mode`
     - in
     - 625 ps, two cycles
     - constant 1

4.3 Load and Drive
------------------

The constraints drive every input of both levels through a
`BUFx4_ASAP7_75t_L` and load every output with 5 fF at the top and 4 fF in
the partition. The resolved constraints and sign-off use both. The Liberty
views keep the output loads but are written without the driving cell,
because the timing model would otherwise add its delay to every arc. They
carry no derate, because the level above derates the block's arcs as it
derates any cell.

The partition's views are written with 13 ps of slew on `clk_core`, the
slew that the top's pin buffers deliver at SS (12.6 to 13.4 ps, and 8.3 to
9.0 ps at FF, in run r33). Views written without it clock the partition's
registers about 4 ps early. Each output of a view has one clock-to-output
arc per edge, written from the block's late path, and OpenSTA reads that arc
for hold as well, although the block's early path to an output is up to
about 8% shorter. The top's SDC therefore derates the cell delays of the
partition's view to 0.86 early and 1.06 late, where the kit's cells have
0.95 and 1.05. A run that times the top with the partition's views must keep
both lines. With the partitions as netlists they match nothing. With them,
no interface path of the 100 worst of any check reads optimistic against
flat timing (section 8). On the partition, 13 ps of slew moved the
registers' mean clock arrival by about 4 ps at SS.

The top's views are written at an input slew of 30 ps, the slew that
sign-off's driving cell gives at an input at SS (17.5 ps into 2.9 fF and
25.4 ps into 5.8 fF), rounded up to cover 7 fF. Each data input of the top's
views carries 30 ps as its `max_transition`, as each data input of the
partition's views carries 80 ps, so the DPU must drive every input of
`esch_top` within 30 ps. The top's constraints set the same 30 ps on its
clock ports in the views, so the DPU's clock edge at those ports is taken at
that slew and not as delivered.

5 Power Grid
============

5.1 Supply Connections
----------------------

The block has one supply, VDD at 0.7 V, and ground VSS, with no power
domains. The grid of each level and the layers where the level above
connects are listed below.

.. list-table:: Supply grid
   :header-rows: 1

   * - Level
     - Grid
     - Supply pins
   * - partition
     - M1 and M2 rails, M5 and M6 straps, an M5 pair beside each bank
     - 43 VDD and 44 VSS straps on M6, horizontal, 0.288 um wide at a 2.7 um
       pitch per net, x 1.08 to 78.354 um
   * - top
     - M1 and M2 rails, M5 and M6 in the spine, M7 over the whole die, M8
       rows and M9 columns at the bump pitch
     - 29 VDD and 29 VSS straps on M9, vertical, 1.6 um wide

The top's M7 straps (0.544 um wide, 10.8 um pitch) cross the partitions' M6
straps and are joined to them by V6 arrays, so a partition draws its supply
from directly above its whole area. Inside the partition the bank grid keeps
a halo of 1.0 um beside each bank and of one row (0.27 um) above and below
it, so the core M5 straps reach the rails of the first rows above and below
a bank.

5.2 Bumps
---------

The supply enters from bumps at a 50 um pitch over the whole die, in a 5 x 5
array centred on it. The first bump centre is at x = 28.088 um,
y = 25.28 um, and a bump is VDD where its column and row indices add up to an
even number, so there are 13 VDD and 12 VSS bumps. Each pad is 16 um wide.
Under every bump column run three VDD and VSS pairs of M9 straps, 1.6 um wide
with 1.2 um between them. Three more pairs run midway between columns, and
two beyond the last column at the east edge. M8 repeats the pattern under the
bump rows.

The DPU must connect each bump site to the M9 straps of the bump's own net
under its pad, and to no others. The IR analysis feeds each bump as points
every 2 um along those straps, as listed in the top's sign-off
configuration, so a connection elsewhere makes the figures below invalid.
The analysis takes every bump as an ideal source, and the DPU's bump and
package drop is not part of it.

5.3 IR Drop
-----------

The limit is a static drop of 3% of 0.7 V (21 mV) per rail at 1.25 times the
power-virus power. Static drop scales with current, so the limit at the
virus power itself is 2.4%, shared as 0.3% inside a partition from its M6
pins and 2.1% at the top from the bumps to the partition pins and the top's
own cells (Dickcissel-ESCH Design Specification, section 7.4). The measured
figures are listed below.

.. list-table:: Static drop at the power-virus activity
   :header-rows: 1

   * - Level
     - Share
     - VDD
     - VSS
     - Power
     - Run
   * - partition
     - 0.3%
     - 0.188%
     - 0.225%
     - 24.54 mW
     - r33
   * - top
     - 2.1%
     - 1.481%
     - 1.761%
     - 155.5 mW
     - r33

Power and drop are taken over the virus window of the testbench run
(198,282 to 199,532 ns), and the top's power counts each partition with its
own 24.54 mW. They are estimates, because the SRAM power is the internal
power of the typical view plus the requirements' figure for each macro. The
partition's worst drop is at the root buffer of its clock tree beside its
clock pin, on VSS (1.57 mV) and on VDD (1.32 mV). The top's worst VSS drop
lies at a clock buffer of the bus's slices on the south edge (12.3 mV), and
its worst VDD drop at a pool macro (10.4 mV). Summed over both levels at
1.25 times the virus power the drop is 2.482% (0.281% in the partition and
2.201% at the top), under the 3% limit (run r33).

6 Test
======

Scan is full, and every flop is an ASAP7 `SDFH*` scan flop. Its only output
is QN, so each chain inverts along its length. A chain holds flops of one
clock domain only and never ends on a synchronizer's first stage. The
partitions' chains run through the top's ports. Each level's chains are
ordered along its clock tree, so that neighbours mostly share a leaf. The
chains are listed below (run r33).

.. list-table:: Scan chains
   :header-rows: 1

   * - `scan_in` / `scan_out` bits
     - Level
     - Clock
     - Chains
     - Length (flops)
   * - [15:0]
     - `u_partP`, chain c on bit 4P + c
     - `clk_core`
     - 16
     - 798, 798, 798, 797 in each partition
   * - [20:16]
     - top
     - `clk_core`
     - 5
     - 399, 398, 398, 399, 399
   * - [22:21]
     - top
     - `clk_fabric`
     - 2
     - 577, 577
   * - [23]
     - top
     - `clk_apb`
     - 1
     - 244

A shift path between flops on different clock leaves of the partition that
carries more than two hold buffers in series after the global-route stage
gets a lockup latch in their place. The latch is a `DLLx1_ASAP7_75t_L` named
`lockup_N`, clocked from the launching leaf and transparent while that
leaf's clock is low. Chains 2 and 3 of each partition hold one latch each
(run r33). A latch adds no shift cycle, and the chains keep their lengths.

In shift mode `scan_en` and `test_mode` are 1 and every clock runs at
100 MHz from its own port, so a full load takes 798 shift cycles, or 7.98 us.
In the RTL `scan_out` is 0, because the flops are swapped and stitched on the
layout. Only the netlists carry the chains.

Capture is launch-off-capture on the functional clock ports. The functional
mode holds `scan_en` at 0 and leaves `test_mode` free, so it times the
capture paths at speed, including the paths through the memory wrappers'
bypass registers with `test_mode` at 1. `scan_en` is held constant in both
sign-off modes and is not timed at speed. It must settle within one shift
period (10 ns), the period to which the flow timed it to every flop.

`test_mode` is a static input. It is set before a test, must not change
within four core cycles before a capture edge or while functional traffic
runs, and is 0 in functional use (Dickcissel-ESCH Interface Description,
section 7). The four-cycle exception at the top and the two-cycle exception
in the partition rest on this rule, which no simulation checks.

7 Hand-off Views
================

`make handoff` writes the views of both levels into build/handoff, with a
MANIFEST that gives each file's corner, mode and use, and a SHA256SUMS. The
views of each level are listed below.

.. list-table:: Views of each level (NAME is `esch_part` or `esch_top`)
   :header-rows: 1

   * - File
     - Corners and modes
     - Use
   * - `NAME.gds`
     - --
     - layout. The top's contains the partition's layout.
   * - `NAME.v`
     - --
     - netlist without supply pins, for timing, simulation and equivalence
   * - `NAME_pg.v`
     - --
     - netlist with VDD and VSS, for LVS and power-aware simulation
   * - `NAME.lef`
     - --
     - abstract for placement and routing of the level above
   * - `NAME_SS.lib`, `NAME_TT.lib`, `NAME_FF.lib`
     - SS, TT, FF
     - timing model of the block, one corner per file
   * - `NAME_SS.spef`, `NAME_TT.spef`, `NAME_FF.spef`
     - SS, TT, FF
     - extracted parasitics, for timing with `NAME.v`
   * - `NAME.sdc`
     - both modes
     - source constraints, as committed
   * - `NAME_func_SS.sdc` and the other five of `func` and `shift` at SS,
       TT and FF
     - one mode and corner each
     - constraints resolved on the final layout

The corners are SS (0.63 V, 100 C) for setup, FF for hold and slew, and TT
for typical figures. The SRAM macros have a typical Liberty view only and
carry a 10% derate at every corner, so every figure that depends on them is
an estimate.

The netlists leave out fill, tap and decap cells, which have no signal pin.
They are identical to the netlists that the sign-off command writes from the
same layouts for its own checks (run r33).
The top's netlist instantiates `esch_part` and the SRAM macros as cells, and
the partition's netlist defines `esch_part`.

Each LEF abstract holds the signal pins, the supply pins on the supply layer
of section 5.1 and blockages. Every routing layer below the supply layer is
blocked over the whole outline, and the supply layer is blocked wherever it
has no strap. The top is therefore blocked from M1 to M8, with its M9 straps
open. The abstracts allow every orientation (SYMMETRY X Y), and the top uses
the partition in R0 and MY. The kit has no antenna rules, so the abstracts
carry no antenna data.

The Liberty views are written from the final layouts, one corner in each
session, in the flow's implementation mode. That mode has the functional
clocks with `scan_en` and `test_mode` free, so the views hold the arcs of
both test inputs. Clock arcs include the block's insertion delay.

The SPEF files are the sign-off extraction of the final layout, with the
kit's via resistances set. The kit's extraction rules hold one RC corner, so
the SS, TT and FF files differ only in their names.

The source constraints read the sign-off tool's helper that finds the mean
clock arrival, which a DPU flow does not have. The resolved constraints are
plain SDC, written by an OpenROAD session on the final database with that
corner's parasitics. They name the reference registers, are in ps and fF,
and set every clock propagated. The session reads the kit's sequential
Liberty as sign-off reads it, with the condition on ENA and SE taken off the
clock gates' CLK to GCLK fall arc. With the kit's file as shipped and
`scan_en` at 1, the mean clock arrival moves and the `shift` mode picks other
reference registers, so a DPU timing run of `shift` must treat that arc the
same way.

A timing session in OpenSTA on the partition's netlist, SPEF and resolved
`func` constraints at SS, with the kit's Liberty, gives a worst setup slack
of +27.6 ps at `u_offer.offer_sub_hot[7]$_DFF_P_/D` and a worst hold slack
of +22.1 ps at `g_sub[11].u_subtree.g_leaf[10].class_q[3]$_SDFFE_PN0P_/D`,
the sign-off figures at SS (r33).

8 Known Limits and Open Items
=============================

The partition is signed off. On the release layout its whole sign-off run
ends SIGNOFF PASS with 29 checks passed (run r33).

The top is not signed off. Its sign-off run ends SIGNOFF OPEN with 29 checks
passed and the mutant check open, and its levels check accepts the
partition's run (run r33). Setup and hold are met at every corner in both
modes. On the partition's views the top has +31.5 ps of setup at SS and
+7.7 ps of hold at FF. In flat timing across both levels `clk_core` has
+31.5 ps of setup at SS, and +8.8 ps of hold in func and +10.3 ps in shift
at FF. The flat `shift` session at FF reads +3.5 ps of hold on `clk_fabric`
from `bus_in[324]`, because it counts the bus budgets from another
reference register (`u_bus.stage2_side[531]`) than sign-off, whose worst
hold at FF in `shift` is +7.7 ps. The partition's own setup at SS is +27.6 ps and its hold at FF
+9.3 ps. The ECO stage of each level times its routed layout at every corner
on sign-off's parasitics and repairs it to at least +5 ps of hold, with a
setup margin of 30 ps at the top and 10 ps in the partition. The scan shift
simulation passes through all 24 chains of the top's netlist. The items that
stay open are listed below.

.. list-table:: Open items
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - mutants of the top
     - 25 of 30 caught over all modules against 26, and 20 of 20 in control
       logic. The five survivors are three clock-gate enables (a multiply
       gate, a leaf gate and the FIFO bypass register's gate in reset), the
       FIFO's write enable inside its chip enable, and one bit of a
       register file's read data between reads. None changes an output in
       normal use. The sign-off command (version 1.6d) replaces a mutant
       only on an equivalence proof, which it does not try at this size.
       `make mutant-survivors` stands in, as signoff/pending records. It
       simulates each survivor beside its original unit under random legal
       traffic and resets, and finds no output difference over 120,000 to
       400,359 cycles. That target is not part of `make signoff`, and it
       runs in continuous integration on the same RTL.
     - r33
   * - placed cells
     - 134,950 over both levels (4 x 28,136 + 22,406), 1.17 times the figure
       of about 115,000 and within the quarter that the consumer range
       allows. Of these, 17,096 are hold, repair and port buffers.
     - r33
   * - clock-tree targets that Release 1.2 misses
     - partition insertion 238.7 ps against 180 ps, the partitions' clock
       pins 189.2 to 204.6 ps after the port against 170 ps, the top's
       `clk_core` insertion 424.8 ps against 350 ps, and 3,682 hold buffers
       at the top against 3,000. None of these is a sign-off limit.
     - r33

The two questions of the interface that earlier versions of these notes
left open are settled in the Dickcissel-ESCH Interface Description. Its reset
table (section 1.1) names the credits-positive bit, and section 6.2 bounds
the cost of an access to a bank that carries all traffic at four grants.

The following limits of the views stand apart from these items:

- The SRAM macros of the kit have no layout, so their cells in both GDS
  files are empty. The DPU must supply their layouts before a chip-level DRC
  or LVS.
- The SRAM timing and power are from one typical view and are estimates.
- The sign-off DRC ran on 136 of the top's 676 windows and on 36 of the
  partition's 96 (run r33). The kit has no LVS deck, so sign-off traced the
  metal to the cells' pins and extracted no devices.
- The SPEF files hold one RC corner under three names.
- The partition's views match flat timing only with the clock slew and the
  derates of section 4.3. With both, `make flat-timing` compared them path
  by path with flat timing over the 100 worst interface paths of each setup
  and hold check, at SS, TT and FF in both modes, and read no path
  optimistic in any of its twelve sessions (run r33). A DPU timing run on
  the views must keep both.
- The design's behavioural limits, such as the rate of traffic confined to
  one bank and the lowest pool balance, are stated in the Dickcissel-ESCH
  Interface Description, sections 2.2 and 4, and the Dickcissel-ESCH Design
  Specification, section 3.3.
