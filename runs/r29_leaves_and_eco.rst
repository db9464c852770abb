==========================================================
r29: Clock Leaves at Their Registers, the ECO's Own View
==========================================================

Trials made on the layouts of runs r27 and r28 for commit 2212ca1: where the
top's slow clock pins come from and how the clock-tree hook now places
their leaves, why the ECO stage's repair left r27's top at +3.6 ps of hold
at FF, and the lockup latches of the partition. Stage times here are at six
threads (clock-tree and global-route stages) beside other runs; they are not
the build's.

Slow clock pins of the top
--------------------------

Clock-pin slew at TT over 50 ps, read on sign-off's TT extraction of each
routed top with the top's SDC in func mode (driver, its place, the
register's place, the net's pin count):

.. code-block:: text

   r27 after its ECO (M4 to M7):
   69.34 u_ingress.buffer_data[60]/CLK  clkbuf_4_13__f_u_ingress.buffer_clk (103.7,144.7)  sink (125.5,136.3)  6 pins
   60.72 to 66.20: four more on the same leaf, five on clkbuf_4_4__f_u_ingress.buffer_clk (103.7,109.9)
   65.63 u_ingress.port_data[87]/CLK    clkbuf_leaf_17_clktrunk_root_net_regs (125.5,134.2)  sink (99.8,147.7)
   r28 before any ECO (clock nets from M5):
   140.78 u_bus.stage2_side[512]/CLK    on a branch wire (the ECO stage moves it to a leaf)
   76.20 to 80.64: five on clkbuf_4_13__f_u_ingress.buffer_clk
   55.00 u_ingress.port_data[87]/CLK

The west ingress memory spans x = 107.0 to 123.8 um and the east one 132.4
to 149.1 um. The registers of `u_ingress.buffer_clk` stand in the channel
between them (x about 126 um), while the tree builder's leaf buffers were
legalised to x = 103.7 um, west of the west memory. A trace of every leaf
net of r27's clock-tree stage (leaf buffer to the centre of its registers,
and to its farthest register) gives the same picture on r27 and r28, whose
trees are equal at that stage:

.. code-block:: text

   offset  farthest  registers  leaf
     30.8      33.6          4  clkbuf_4_7__f_u_ingress.buffer_clk
     25.2      32.6          7  clkbuf_4_5__f_u_ingress.buffer_clk
     24.6      28.3         10  clkbuf_4_15__f_u_ingress.buffer_clk
     24.4      31.3          6  clkbuf_4_4__f_u_ingress.buffer_clk
     22.8      25.4          7  clkbuf_4_12__f_u_ingress.buffer_clk
     22.6      31.3          5  clkbuf_4_13__f_u_ingress.buffer_clk
     19.1      25.6          7  clkbuf_4_14__f_u_ingress.buffer_clk
     18.9      39.8          5  clkbuf_2_3__f_u_bus.g_slice[3].slice_clk
     13.1      15.9          8  clkbuf_2_2__f_u_bus.g_slice[3].slice_clk
     ...  (308 leaves; the rest at 12.5 um or less)
      5.1      39.2          5  clkbuf_leaf_17_clktrunk_root_net_regs (port_data[87])

Routing the clock nets from M5 up (r28) left the leaf
`clkbuf_4_13__f_u_ingress.buffer_clk` slower (76.2 to 80.6 ps at its five
registers, against 65.0 to 69.3 ps in r27); its route in r28 was not read.

The top's clock-tree hook (commit 2212ca1) now moves, before the balance
and the repairs, each leaf buffer that stands over 15 um from the centre of
its registers to that centre, and each register over 25 um from its leaf
buffer to the nearest leaf of its own domain that is at most half as far.
On r27's placement it moved the seven leaves of `u_ingress.buffer_clk` and
one of `u_bus.g_slice[3].slice_clk` (19.0 to 30.8 um), and eight registers
(`port_data[87]` 39.3 um to 5.0 um among them).

The top's clock-tree and global-route stages were run on r27's placement
(r27's partition and views) twice with the new hook: once with the
platform's clock layers (M4 up, as committed) and once with r28's setting
(M5 up, not committed). Both reached the same tree and the same repair on
placement wires; on the hook's global route:

.. code-block:: text

                                        r27         new hook, M4    new hook, M5
   clk_core registers from the mean     -23.2/+52.8  -24.6/+38.1     -20.9/+53.1 ps
   clk_fabric registers from the mean   -28.3/+20.6  -30.5/+20.8     -54.2/+62.7 ps
   worst hold before the repair         -26.9        -10.9           -22.4 ps
   hook's repair on the global route    447 s        50 s            1,065 s
   hold buffers (tree stage + grt)      2,867+346+527  2,889+249+356  2,889+305+375
   clock-tree stage                     578 s        227 s           1,238 s
   global-route stage                   630 s        411 s           502 s

With the leaves moved, the M5 setting gives no gain at global route and
keeps its long repair, so the commit keeps the platform's clock layers.
Both trial tops went on to detailed routing: three top routes at once
(17 to 18 GB each) ran the machine out of memory and the M4 route was
killed at 1,675 s; the M5 route was then stopped to leave room for the
next build, and the M4 route run again at four threads (2,953 s, 0
violations) with the final stage after it. Its layout before any ECO,
extracted by `signoff run --only parasitics` and read as r28's was (late
arrivals at SS with the derates; slews at TT):

.. code-block:: text

                                 r27 (M4)          r28 (M5)          new hook (M4)
   SS  partitions' clock pins    228.9 to 243.3    203.2 to 212.2    186.8 to 205.4 ps
   SS  clk_core registers' mean  477.8             449.2             438.5 ps
   TT  clock pins over 50 ps     12 (after ECO)    7                 1 (149.1 ps)

The pins' arrivals of r27 and r28 are from the same layouts before their
ECO stages (runs/r28_clock_layers.rst); r27's slews are from its layout
after the ECO stage, which had moved the stray register. The one pin left
here is `u_bus.stage2_side[512]`, the register on a branch wire that the
ECO stage moves to a leaf, as in r27 and r28. No ECO stage,
sign-off run or flat timing was run on this trial layout.

The ECO stage's repair and the extraction
-----------------------------------------

Run r27's top ended its ECO stage at +3.6 ps of hold at FF, against the
+5 ps target, at `u_ingress.g_bank[1].u_ram.u_ram/wd_in[23]`. Its second
round loaded FF alone and printed:

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% |   3.562 |   0.000 | u_ingress.g_bank[1].u_ram.u_ram/wd_in[23]
       final |       0 |       1 |            0 |    +0.0% |  10.031 |   0.000 | u_bus.stage1[135]$_SDFF_PN0_/SI

Its one buffer went in front of `_18913_/B1`, which is not on that path,
and the next check read the same path at +3.6 ps. A scratch session on the
same layout and extraction (FF, flow mode) read the pin at +3.56 ps; with
the placement estimator set and that same buffer inserted, still +3.56 ps;
after `repair_timing -hold`, which added nothing more, +16.47 ps; after the
extraction was read again, +3.56 ps. So once the repair starts it estimates
every net from placement, and it repairs what that estimate shows, not
what sign-off will read.

The ECO stage (2212ca1) now reads the extraction again after the repair and
puts one buffer (two where the endpoint is more than 7 ps short) in front
of each endpoint pin still under the 10 ps margin, where setup at SS keeps
the margin plus 30 ps for each buffer; every repair session loads the slow
corner with the failing ones, so that setup is read. In this OpenROAD a
timing query while path objects were held, or after insert_buffer, stopped
the session (an assertion, then a crash in Path::vertex), so the endpoints
and their slacks are all read before the first insertion.

Tried on r27's top after its first ECO round (slow and fast loaded, four
threads):

.. code-block:: text

   eco: SS+FF flow: eco_hold_1 in front of u_ingress.g_bank[1].u_ram.u_ram/wd_in[23] (hold 3.6 ps, setup 390.2 ps)
   eco: SS+FF flow: eco_hold_2 in front of u_ingress.g_bank[0].u_ram.u_ram/wd_in[23] (hold 8.8 ps, setup 359.1 ps)
   eco: SS+FF flow: 3 cells added, 0 resized, 6 nets to route again
   eco: SS+FF flow: 0 routing violations

After the final stage and sign-off's extraction of that layout:

.. code-block:: text

   eco: FF func before: setup 246.4 ps (0 endpoints), hold 10.0 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: SS func before: setup 19.8 ps (0 endpoints), hold 25.1 ps (0 endpoints), 0 slew and 0 capacitance violations

against +3.6 ps and +19.8 ps after r27's own second round. The change also
unroutes the net of a pin that the router names in DRT-1231 and runs the
incremental route again, up to three times, before it routes the whole
design again; that path did not occur in these trials.

Lockup latches in the partition
-------------------------------

flow/scripts/scan_lockup.tcl, sourced on r27's partition after its
global-route stage (its database and guides, the chain file of the build):

.. code-block:: text

   scan_lockup: chain 2: lockup_0 ... in place of 3 hold buffers (hold3817 hold3602 hold3818)
   scan_lockup: chain 3: lockup_1 ... in place of 3 hold buffers (hold3795 hold3485 hold3288)
   scan_lockup: shift paths between leaves by hold buffers in series: 234 with 0, 46 with 1, 3 with 2, 2 with 3
   scan_lockup: 2 lockup latches in place of 6 hold buffers on 285 shift paths between leaves (2 in all)

the same two as in r24. Commit 2212ca1 sources it in the partition's
global-route stage (POST_GLOBAL_ROUTE_TCL) and lists `lockup_*` under
`[[allow]]` in the partition's sign-off configuration. The top does not
source it: r27's top has no shift path with more than two hold buffers in
series, and sign-off fails an `[[allow]]` name that matches nothing.
