=========================================
r21: Top Clock Trunk and Balance
=========================================

The top's `clk_core` tree was rebuilt around one buffered trunk from the
port to a root at the spine's centre, below which the partitions' clock
pins and the top's own branches split. Each trial ran the clock-tree stage
alone on the placement of the release 1.0 rebuild, on the release
partition's views, without the stage's timing repair, and was judged with
`scripts/measure_clock_tree.tcl` at SS on placement wires (midway arrivals;
the partition's own insertion is that of its routed release layout, 248.3 ps
with a BUFx24 at its pin).

Trace of release 1.0
--------------------

The release tree split at the port. The tree builder put the partitions'
pins on a macro tree and the top's registers on a register tree, both from
the port's net, 128 um of unbuffered wire from the spine, and balanced the
register tree to the partitions' pins plus their views' insertion with a
chain of delay buffers at its head. Every path between the top and a
partition therefore parted at the port and had no common path.

Trials
------

.. list-table:: Trials on the release placement (placement wires, SS)
   :header-rows: 1

   * - Trial
     - Change
     - Partition pins
     - Top registers (mean, skew)
   * - t1
     - trunk of four buffers to the spine's centre, side and pin buffers
       built before the tree, stock balance
     - --
     - up to 665 ps (late): the builder balanced the registers to the
       partitions' insertion through 56 delay buffers
   * - t3
     - the builder run without insertion delay, side buffers put back on
       the root
     - 247 ps (late)
     - the builder re-buffered the side nets with two levels
   * - t4
     - as t3, the builder's buffers between side and pin buffers removed
     - 190 ps
     - 406.1 ps, 162.9 ps: without insertion delay the gated branches of
       clk_core and clk_fabric were not balanced (fabric skew 176 ps)
   * - t5
     - partitions' pins taken off the net before the tree and fed after it
       (root, one buffer a side, one beside each pin); stock balance of the
       top's own branches; the top's branches then delayed to the
       partitions' registers
     - 189 to 193 ps
     - 416.1 ps, 28.6 ps
   * - t6
     - t5 with the root driving the four pin buffers itself
     - 182 to 200 ps
     - 431.8 ps, 62.7 ps
   * - t7
     - t5 with a trunk of three buffers instead of two
     - 201 to 202 ps
     - 438.4 ps, 47.3 ps

t5 was built. The trunk has a buffer beside the port and the root at the
spine's centre; the 128 um of M5 between them takes about 27 ps.

What limits the pins' arrival
-----------------------------

In t5 the root's output is reached 110 ps after the port (late arrival):
30 ps in the port's buffer, 27 ps of wire and 48 ps in the root, whose
input slew comes off the long wire and which drives two side buffers 45 um
away. The side and pin buffers take about 40 ps each with their wire. A
third trunk buffer (t7) adds a stage and saves less wire delay than it
costs, and driving the pins from the root (t6) loads the root with four
long nets. The target of 170 ps was not reached in these three attempts;
the best is about 190 ps, no better than release 1.0, whose pins the same
measurement reads at 191 to 201 ps on its routed layout (the 206 ps of the
specification was a rounder figure).

Hold buffers at the top
-----------------------

The full clock-tree stage on t5 (repair included) took 306 s, against
2,337 s for the release flow on the same machine and inputs, and inserted
2,292 hold buffers on placement wires and 517 on the global route (release
1.0: 3,912 and 609). Traced to the first buffer of each chain, 1,087 chains
start at `bus_in` ports (directly or behind the port buffer) and 32 end on
scan inputs. At FF the 576 `bus_in` capture registers (`u_bus.stage1`) miss
hold by 13 ps at the median and 33 ps at worst before repair, while their
setup at SS keeps 420 ps. Clocking them earlier would move the misses onto
their own fanout: the hold slack of the 1,168 paths from them is +22 ps at
the median and +11 ps at the tenth percentile.

Build on the rebuilt partition
------------------------------

t5's flow (commit fea0bad) built the top through routing at eight threads
on the r20 partition's views, written from its layout before its ECO
stage (the ECO stage changed three cells' threshold and routed again, and
the views written after it are those of the sign-off run). The hook read
the partition's mean insertion, 187.3 ps late at SS from an ideal edge at
its pin, beside the views.

.. code-block:: text

  cts_post: u_part0/clk_core at 221.5 ps, its registers at 408.8 ps
  cts_post: branch delaybuf_7_clk_core: registers at 368.1 ps, 40.8 ps before the partitions' registers, 1 delay buffers
  cts_post: branch clkbuf_0_clktrunk_root_net: registers at 354.1 ps, 54.8 ps before the partitions' registers, 2 delay buffers
  cts_post: target 408.9 ps, 3 delay buffers
  scan_reorder: 1030 of 3383 neighbour pairs on different leaf nets before, 303 after

The release tree needed ten delay buffers on the top's branches; this one
three, since the partition's registers are reached about 60 ps sooner. The
clock-tree stage took 875 s with the machine loaded by two other builds
(the release flow's took 1,700 s in r19), with 2,469 hold buffers on
placement wires and 395 on the global route; the global-route stage added
215. Detailed routing ended with 0 violations.

Measured on the flow's parasitics (`make measure-clock`'s script, midway
arrivals at SS):

.. code-block:: text

  clock_tree: esch_top slow clk_core   registers   1993  arrival min  346.7  mean  368.6  max  390.1  skew  43.4 ps
  clock_tree: esch_top slow clk_fabric registers   1154  arrival min  233.9  mean  261.7  max  281.4  skew  47.5 ps
  clock_tree: esch_top slow clk_apb    registers    244  arrival min  106.1  mean  112.1  max  117.6  skew  11.5 ps
  clock_tree: esch_top slow clk_core   u_part0  pin  202.1 (slew   58.0)
  clock_tree: esch_top slow clk_core   u_part3  pin  190.3 (slew   54.7)

The same script reads the release rebuild's `clk_core` at 460.3 ps with
82.5 ps of skew and its pins at 191 to 201 ps with 18 to 20 ps of slew.
The pins' slew rose because the partition's pin net of r20 spreads over
about 300 um; the root beside the pin (D4) takes that load. For the
partitions' registers the script adds the partition's own insertion
measured with the SDC's BUFx4 at its pin (249.5 ps) to the pin's arrival,
which counts a driver twice, while the view's 187.4 ps assumes an ideal
edge; the top's registers lie between those two sums.

The top's clock trees hold 274 (`clk_core`), 128 and 13 buffers and 28
gates; the release's 295, 132 and 14. `clk_fabric` keeps the three delay
buffers on its free registers that balance them with the sixteen gated bus
slices (276 to 326 ps after the tree), and `clk_apb` has none.

Before its ECO stage, on the sign-off command's parasitics:

.. code-block:: text

  eco: SS func before: setup 2.3 ps (0 endpoints), hold 18.4 ps (0 endpoints), 2 slew and 0 capacitance violations
  eco: FF func before: setup 270.8 ps (0 endpoints), hold -8.5 ps (3 endpoints), 0 slew and 0 capacitance violations
  eco: TT func before: setup 223.4 ps (0 endpoints), hold 6.7 ps (0 endpoints), 0 slew and 0 capacitance violations
  eco: SS func before clock pin on a branch u_bus.stage2_side\[512\]$_SDFF_PN0_/CLK

.. list-table:: Top and both levels before the ECO stage (`make measure-summary`, `make measure-clock-power`)
   :header-rows: 1

   * - Figure
     - Release rebuild
     - Build
   * - top placed cells
     - 23,893 (r19, after its ECO stage)
     - 21,767
   * - top hold buffers (at scan inputs, at the FIFO macros)
     - 4,521 (361, 122), before its ECO stage
     - 3,079 (24, 150)
   * - top clock buffers and gates
     - 467
     - 443
   * - both levels' placed cells
     - 138,701 (r19)
     - 134,383
   * - top clock network at TT
     - 5.50 mW
     - 5.31 mW
   * - top's own power at the virus activity, its clock share
     - 58.60 mW, 4.69 mW
     - --

Sign-off of the partition build
-------------------------------

The partition of r20 ran one whole sign-off with `--record` (the recorded
figures were not committed, since release 1.0's stay the reference):

.. code-block:: text

  FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.009134 ns (at least 0), rst_core_n to g_bank[2].u_leaf_gate.u_icg_split1/ENA; 5 of 6661 endpoints miss, by 0.02998 ns in all
  FAIL  sdc          18 of 20 items passed
          fail driver/func: clk_core: driven by BUFx24_ASAP7_75t_L, and the specification has BUFx4_ASAP7_75t_L
  PASS  mutants      2 of 2 items passed
  PASS  goals        2 of 2 items passed
  SIGNOFF FAIL esch_part (not signed off): 25 passed; failed: slack, sdc

Every other check passed, DRC, LVS, gate-level runs, equivalence, drop and
the bench among them. Its figures against release 1.0:

.. list-table:: Partition sign-off figures
   :header-rows: 1

   * - Figure
     - Release 1.0 (r19)
     - r20 build
   * - setup at SS, hold at FF
     - +24.5 ps, +11.1 ps
     - -9.1 ps, +13.7 ps
   * - clock latency, skew (sign-off's, with the build's BUFx24 driver)
     - --
     - 185.1 ps, 46.0 ps
   * - virus power (goal at most 24.6 mW)
     - 24.51 mW
     - 24.49 mW
   * - clock power at the virus activity
     - 1.82 mW (release rebuild)
     - 1.79 mW
   * - drop VSS
     - 0.175%
     - 0.175%
   * - cell area
     - 3,842 um2
     - 3,787 um2

Views against flat timing, path by path
---------------------------------------

`make flat-timing` now compares the partition's views with flat timing over
the 100 worst interface paths of each check, at every corner and in both
modes (scripts/flat_timing.tcl, commit c5cf0cd). On the release 1.0 rebuild
(the top after its ECO stage, the flow's own parasitics) every listed path
was found in the flat session, and the views are optimistic on some:

.. code-block:: text

  flat_timing: slow    func  setup interface paths: 100 compared, 0 without a flat path, 0 optimistic, view-flat at most -1.1 ps (tolerance 0.5 ps), 80 s: PASS
  flat_timing: slow    func  hold  interface paths: 100 compared, 0 without a flat path, 33 optimistic, view-flat at most 31.5 ps (tolerance 0.5 ps), 26 s: FAIL
  flat_timing: fast    func  setup interface paths: 100 compared, 0 without a flat path, 4 optimistic, view-flat at most 4.9 ps (tolerance 0.5 ps), 75 s: FAIL
  flat_timing: fast    func  hold  interface paths: 100 compared, 0 without a flat path, 9 optimistic, view-flat at most 14.1 ps (tolerance 0.5 ps), 38 s: FAIL

The hold misses are on the partition's outputs (`offer_index`, `cfg_rdata`,
`offer_valid`, `sweep_busy`). On `u_part3/offer_index[4]` to
`u_pools.grant_op_group[0]` at SS the view gives 405.9 ps from the clock pin
to the output pin, and flat timing's early path 385.0 ps: the view's single
clock-to-output value is the late path's, and the view writer raises only
the check arcs for the derates. No hold miss is hidden by it (the lowest
flat hold slack on these paths is 59.5 ps), but the views are not yet
conservative, and `make flat-timing` fails until the output arcs carry the
early path. The setup misses at FF and TT (up to 4.9 ps) are on
`offer_valid` and `offer_class`. Paths from one partition straight to
another and from the top's input ports are not compared.

Sign-off of the top build
-------------------------

The top's ECO stage repaired on sign-off's parasitics (133 cells added, the
stray register moved to a leaf) but stopped in its detailed route on a pin
without access point:

.. code-block:: text

  [ERROR DRT-1231] Pin u_ingress.buffer_data\[52\]$_SDFF_PN0_/D does not have access point
  Error: eco.tcl, 324 eco: no net found in: DRT-1231

The stage's retry took the pins from the error's text, which names none
(the pin is only in the log), so the top was signed off on its final
database before the ECO stage, with every check but the slow ones (DRC,
LVS, gate-level runs and the bench's, which the RTL and CI cover):

.. code-block:: text

  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 2 pins over; worst place7654/A 0.3518 ns (at most 0.32), place7470/A 0.3391 ns (at most 0.32)
  FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.008455 ns (at least 0), ev_data[27] to u_ingress.port_data[27]$_SDFFE_PN0P_/D; 3 of 7716 endpoints miss, by 0.01018 ns in all
  FAIL  clocks       20 of 22 items passed
          fail slew/func/TT: 144.11 ps (at most 60), u_bus.stage2_side[512]$_SDFF_PN0_/CLK; 1 of 3391 pins over
  FAIL  levels       0 of 1 items passed
          fail esch_part: build/signoff/esch_part/report.json says FAIL
  PASS  power        5 of 5 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF FAIL esch_top (not signed off): 15 passed; failed: slack, clocks, electrical, levels, goals

The retry now also reads the pins from the router's log line (commit
2e2aae5). A rerun of the stage's repair session on the same database
met the same pin and went on:

.. code-block:: text

  [ERROR DRT-1231] Pin u_ingress.buffer_data\[52\]$_SDFF_PN0_/D does not have access point
  eco: SS+FF+TT flow: routing again after DRT-1231 on _04526_
  [INFO DRT-0199]   Number of violations = 7319.

Its second route began with 7,319 markers and stopped after 64 passes with
245, so the stage still fails on this layout:

.. code-block:: text

  eco: SS+FF+TT flow: 245 routing violations
  Error: eco.tcl, 346 eco: SS+FF+TT flow left 245 routing violations, see .../eco_drc.rpt

Of the 245 markers, 208 are of the router's Metal type and 207 lie on M1
and M2. The largest group of the Metal markers, 53, lies within 10 um of
the die's south edge between x = 100 and 140 um, where the spine's south
ports and their buffers sit; the rest are spread. The cause
was not traced.

The first three failures are what the ECO stage found and had repaired; the goals
item fails only on the bench's figures, whose check was not run. The top's
virus power is 155.11 mW against its goal of 156.7 mW (release 1.0:
156.63 mW), its own clock network draws 4.44 mW of it (4.69 mW in the
release rebuild), and its drop is 1.711% (release 1.0: 1.815% on VSS).
Setup at SS is +2.3 ps, sign-off's clock latency 368.6 ps with 47.5 ps of
skew, and the port registers lie within 27.8 ps of their clock's mean.

The worst interface path at SS runs from a top register into `u_part0`.
Launch and capture share the trunk (`clktrunk_0`, `clktrunk_root`), and
the common-path credit is 12.2 ps; release 1.0's interface paths parted at
the port and had none:

.. code-block:: text

  29.4   34.5 ^ clktrunk_0/Y (BUFx24_ASAP7_75t_L)
  62.8   97.2 ^ clktrunk_root/Y (BUFx24_ASAP7_75t_L)
  32.7  130.0 ^ clkdelay_0/Y (BUFx24_ASAP7_75t_L)
  ...
   1.2  741.4 ^ u_part0/grp_open[3] (esch_part)
  26.1 1279.8 ^ clktrunk_0/Y (BUFx24_ASAP7_75t_L)
  55.3 1335.1 ^ clktrunk_root/Y (BUFx24_ASAP7_75t_L)
  39.2 1374.2 ^ clkside_west/Y (BUFx24_ASAP7_75t_L)
  58.8 1433.0 ^ clkbuf_pin_u_part0/Y (BUFx24_ASAP7_75t_L)
 -35.0 1404.2   clock uncertainty
  12.2 1416.3   clock reconvergence pessimism
          2.3   slack (MET)

Flat timing of the build (`make flat-timing FLAT_SOURCE=flow`, the top
before its ECO stage):

.. code-block:: text

  flat_timing: slow    func  clk_core   setup WNS      3.5 ps  TNS        0.0 ps      0 failing endpoints: PASS
  flat_timing: fast    func  clk_core   hold  WNS     -7.9 ps  TNS       -8.9 ps      2 failing endpoints: FAIL
  flat_timing: fast    shift clk_core   hold  WNS    -11.3 ps  TNS      -23.1 ps      5 failing endpoints: FAIL
  flat_timing: slow    func  hold  interface paths: 100 compared, 0 without a flat path, 40 optimistic, view-flat at most 32.6 ps (tolerance 0.5 ps)
  flat_timing: fast    func  setup interface paths: 100 compared, 0 without a flat path, 10 optimistic, view-flat at most 2.1 ps (tolerance 0.5 ps)

Release 1.0 kept +14.8 ps of setup flat and +5.0 ps (func) and +9.4 ps
(shift) of hold at FF after its ECO stage. The rework's top misses the
issue's setup targets (+15 ps on the views, +25 ps flat) and needs its ECO
stage for hold.

.. figure:: img/esch_top_final_r21.png

   The top of the build, routed (before its ECO stage): partitions and
   macros blue, flops and clock gates red, SLVT cells green, other cells
   grey (scripts/layout_boxes.tcl and layout_picture.py).
