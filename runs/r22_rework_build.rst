=============================================
r22: Rework Build with Cloned Enable Drivers
=============================================

Both levels were built again with the clock-tree rework's flow, now with
the root beside the partition's pin (commit 7c80835), one enable driver for
each copy of a split leaf gate, the top's setup repaired to a 25 ps margin
and an ECO stage that routes the whole design again when its incremental
route does not end clean. The build ran with make at eight threads in a
clone of commits e2631ee to 661c843; each stage's hash covers the files it
reads, and the commits after e2631ee change no file that a partition stage
before its views reads. After the build, commit f43f74a tidied the partition's clock
hook; on this placement its clock-tree stage writes a byte-identical
database.

Enables of the split leaf gates
-------------------------------

The routed partition of r20 missed setup at SS on the enables of the split
leaf gates. The path ran from `rst_core_n` through the reset's buffer tree
to one NAND2x2 that drove all four copies of a bank's leaf gate across the
partition:

.. code-block:: text

   place3074/Y (BUFx10)        fanout 82   slew 66.9   1157.5
   _30931_/Y (NAND2x2)         fanout 4    slew 154.8  1301.7
   g_bank[2].u_leaf_gate.u_icg_split1/ENA               1311.8
   library setup time                          -60.4
   slack (VIOLATED)                            -23.5   (own session, SS)

The gates are clocked about 130 ps before the registers' mean, so their
enables have that much less time, and the shared driver's slew raised the
gate's setup time as well. The partition's clock-tree hook now gives each
copy its own clone of the enable's driver, on the same inputs and placed
beside it, where that driver is one combinational cell feeding only the
copies. On the placed partition the tree came out as before, and the
enables had +91 ps at SS on placement parasitics. On the routed build the
ECO stage found every corner clean:

.. code-block:: text

   eco: SS func before: setup 37.8 ps (0 endpoints), hold 21.9 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: FF func before: setup 154.8 ps (0 endpoints), hold 4.9 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: TT func before: setup 121.2 ps (0 endpoints), hold 16.2 ps (0 endpoints), 0 slew and 0 capacitance violations

Partition build
---------------

The router ended with no violation in 1,947 s. The clock and the cell
summary of the final database (`make measure-clock-part` and
`make measure-summary-part`, SS, the sign-off's BUFx4 at the pin):

.. list-table:: Partition, release 1.0 against the rework's builds
   :header-rows: 1

   * - Figure
     - Release 1.0 (r19)
     - r20 build
     - This build
   * - insertion (mean), skew
     - 268.4 ps, 43.6 ps
     - 249.5 ps, 43.7 ps
     - 238.0 ps, 50.0 ps
   * - registers' mean late arrival in the slow view
     - --
     - 187.4 ps (BUFx24 at the pin)
     - 249.1 ps
   * - clock buffers and gates
     - 600
     - 371
     - 372
   * - hold buffers (target 600)
     - 995
     - 688
     - 575
   * - placed cells
     - 28,702
     - 28,154
     - 28,125
   * - setup at SS (ECO stage check)
     - +24.5 ps
     - -9.1 ps
     - +37.8 ps
   * - hold at FF (ECO stage check)
     - +11.1 ps
     - +13.7 ps
     - +4.9 ps

The insertion target of 180 ps is still missed. The trace
(`scripts/clock_trace.tcl`) shows what sets it. The latest sinks hang
below the original gate of bank 2's leaf gate, whose feed buffer is
reached through 49.5 ps of the root's 144 um net, and 28 delay buffers
bring the other branches up to that branch:

.. code-block:: text

   clock_trace: esch_part clk_core path to the latest sink g_sub\[3\].u_subtree.g_leaf\[8\].eligible$_SDFFE_PN0P_ (256.1 ps):
   clock_trace: esch_part clk_core      1 clkroot                      BUFx24_ASAP7_75t_L     (  76.6,   59.1) wire   4.9 ps  cell  30.3 ps  out   35.2 ps  net  144.1 um
   clock_trace: esch_part clk_core      2 clkfeed_3                    BUFx24_ASAP7_75t_L     (  42.3,   23.5) wire  49.5 ps  cell  56.7 ps  out  141.5 ps  net   47.5 um
   clock_trace: esch_part clk_core      3 g_bank\[2\].u_leaf_gate.u_icg ICGx5_ASAP7_75t_L      (  54.1,   21.9) wire   3.3 ps  cell  59.7 ps  out  204.5 ps  net   48.8 um
   clock_trace: esch_part clk_core      4 clkbuf_3_7__f_g_bank\[2\].u_leaf_gate.gclk BUFx24_ASAP7_75t_L     (  62.7,   35.1) wire   4.7 ps  cell  45.3 ps  out  254.5 ps  net   21.3 um

The root drives one net to twelve feed and bank buffers across the
partition. Splitting it is tried below.

Top build
---------

The top was built on this partition's views. Its clock-tree hook balanced
the top's branches to the partitions' registers at 449.5 ps (the pins'
arrival plus the slow view's 249.1 ps) with five delay buffers. The stage
took 1,059 s beside the partition's sign-off run (target 15 minutes). The
router ended with no violation in 1,289 s.

With setup now repaired to 25 ps, the worst setup at SS before the ECO
stage was +27.9 ps (+2.3 ps in r21). The ECO stage found one slew
violation, hold at FF of +1.8 ps under its 10 ps margin and the one
register whose clock pin the tree builder leaves on a branch net:

.. code-block:: text

   eco: SS func before: setup 27.9 ps (0 endpoints), hold 23.3 ps (0 endpoints), 1 slew and 0 capacitance violations
   eco: FF func before: setup 264.9 ps (0 endpoints), hold 1.8 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: SS+FF+TT flow: u_bus.stage2_side\[512\]$_SDFF_PN0_/CLK moved to clkbuf_leaf_31_clk_fabric_regs, 42.2 um away
   eco: SS+FF+TT flow: 313 cells added, 0 resized, 625 nets to route again
   eco: SS+FF+TT flow: 0 routing violations
   eco: SS func before: setup 27.4 ps (0 endpoints), hold 30.4 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: FF func before: setup 264.8 ps (0 endpoints), hold 10.2 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: TT func before: setup 204.4 ps (0 endpoints), hold 17.6 ps (0 endpoints), 0 slew and 0 capacitance violations

The repair inserted 283 hold buffers and 30 slew buffers, and its
incremental route went from 896 markers after the first pass to none.

ECO route on the r21 top
------------------------

The ECO stage of r21 had stopped on DRT-1231 and, retried on the stuck
net, at 245 markers. Its repair was run again on that top with the stage
of commit 1f563a2, which routes every signal net again when the
incremental route does not end clean. The incremental route went from
1,047 markers to 245 and stopped on DRT-1231 in its third pass, and the
whole route went from 7,498 markers to 245 in five passes and stayed
there to its 65th, so that repair still fails on the r21 top. Of the 245
markers, 189 lie between a net and a rail and 207 on M1 or M2, and most name a clock net
with the tree's non-default rule (`clknet_0_u_ingress.buffer_clk`, the
bus slices' gated clocks, the trunk).

Three such clock nets and one signal net of the unrepaired r21 top,
routed again in a session of their own with no other change, took 191 markers after the first pass;
with their non-default rules taken off first, 5. The second trial was
stopped there, and no change was made to the stage: the build above
routed clean with the rules in place.

Trials on the partition's root
------------------------------

Two trials ran the partition's clock-tree stage alone on this build's
placement, with the root's twelve loads split by location under buffers
at the centres of their groups. Neither was kept:

.. list-table:: Latest branch of the partition's tree (clock-tree stage, placement wires, SS)
   :header-rows: 1

   * - Trial
     - Root's loads
     - Latest branch
     - Delay buffers
     - Hold buffers of the stage
   * - build
     - on the root
     - 253.5 ps (bank 2's leaf gate)
     - 28
     - 160
   * - T1
     - two buffers of six loads
     - 249.6 ps (bank 1's leaf gate, first copy)
     - 30
     - 141
   * - T2
     - four buffers of three loads
     - 276.4 ps
     - 45
     - 189

A level of buffers under the root costs about as much as the wire it
saves. The leaf gates' branches stay the latest: on the build's latest
path the feed buffer, the ICGx5 and the leaf buffer below it take 219 ps
after the root's output.

Top's trees
-----------

The trace of the top's final database (`scripts/clock_trace.tcl`, SS) finds
`clk_core` 14 levels deep, its latest sinks under the register block's run
gate at 452.5 ps. Besides the trunk, 16 buffers with one load each stand
on its branches: the hook's five (`clkdelay_0` to `clkdelay_4`, which
delay the top's two branches to the partitions' registers) and the tree
builder's own chain on each gated branch (`delaybuf_0` to `delaybuf_9`,
and `clkbuf_regs_0`). `clk_fabric` carries three, which balance its two
halves (286.9 to 313.8 ps against 314.5 to 332.8 ps), and `clk_apb` none.

Sign-off runs
-------------

The partition's whole run in `make signoff` failed only because
signoff/pending still listed the slack of r20, under which nothing failed.
With the row removed, its run with `--record` and its run with `--release`
passed:

.. code-block:: text

   SIGNOFF PASS esch_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS esch_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's whole run in `make signoff` failed only its record check, which
compared the build with release 1.0's figures (cell area 3,053.3 um2
against 3,189.9 um2 recorded, 2% allowed). Its run with `--record` wrote
this build's figures:

.. code-block:: text

   figures: ... cell_area_um2=3053.3 wire_length_um=3.7216e+05 power_mw=155.62 period_ns=1.25 setup_slack_ns=0.027368 hold_slack_ns=0.010173 ...
   SIGNOFF OPEN esch_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

At the release bars the open row fails, so the top's run with `--release`
ended on mutants alone, its other 29 checks passing:

.. code-block:: text

   SIGNOFF FAIL esch_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The mutant check, run again on its own with sign-off 1.6d, caught 25 of
30 as before (460 s), and its row stays open.

Own checks
----------

`make signoff` ran the project's checks on the final layouts. Scan shift
passed on all 24 chains of both levels, and the clock measurement, the
cell summary, the drop sum (2.481% at 1.25 times the virus power), the
clock power, the floorplan checks on the placed and tree databases and the
hand-off manifest passed, each case failing as it must.

.. code-block:: text

   clock_tree: esch_top slow clk_core   registers   1993  arrival min  378.3  mean  397.0  max  418.2  skew  40.0 ps  (early min  353.4, late max  447.2)
   clock_tree: esch_top slow clk_core   u_part0  pin  186.1 (slew   13.3)  registers min  401.3  mean  424.1  max  451.3  from the top's mean  +27.1 ps
   summary: esch_top: kinds: logic 9939, flops 3391, latches 0, clock buffers and gates 464, hold buffers 3258, repair buffers 3236, port buffers 1563, tie cells 192, taps 4518 (fill and decaps 75506)
   summary: esch_top: all_levels_cells: pass (134543 = 22043 + 4 x 28125, 1.17 of the planned 115000, allowed 0.75 to 1.25)

`make flat-timing` failed. Flat timing itself met every target (setup
+36.9 ps at SS, hold +6.7 ps in func and +8.8 ps in shift at FF), but path
by path the partition's views were optimistic on some interface paths:

.. code-block:: text

   flat_timing: slow    func  hold  interface paths: 100 compared, 0 without a flat path, 13 optimistic, view-flat at most 28.4 ps (tolerance 0.5 ps), 31 s: FAIL
   flat_timing: fast    func  setup interface paths: 100 compared, 0 without a flat path, 5 optimistic, view-flat at most 5.4 ps (tolerance 0.5 ps), 62 s: FAIL

The hold gap was traced on r21's layouts for u_part3/cfg_rdata[37] at SS
(view 179.7 ps, flat 151.0 ps). The capture side is the same in both
sessions, so the gap is at launch. The view gives each output one
clock-to-output arc, written from the block's late path. Inside the block
that output's late and early paths differ by 17.6 ps (the kit's minimum
and maximum pin capacitances), which the top's 5% derates do not cover,
and the written arc lies 10.5 ps above the block's own late path (not
traced further). OpenSTA keeps only the first arc of a pin and edge, so no
single value serves hold and setup. A trial with a second, early view read
with `read_liberty -min` brought the hold gap to 0.6 to 2.1 ps without
moving setup, but the top's flow and the sign-off command read one
Liberty per block and corner, so no change was made.

Not run or not met
------------------

- No clean-checkout `make signoff` of one commit: the build followed the
  commits above in one clone.
- The insertion targets (180, 170 and 350 ps), the top's hold-buffer
  target (3,000) and the clock-tree stage's 15 minutes are missed, and the
  partition's hold at FF is +4.9 ps against +5 ps.
- No lockup latch was inserted.
