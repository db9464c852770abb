=====================================================
r15: Top Routed to GDS, and Its Whole Sign-off Runs
=====================================================

The top was taken from synthesis to GDS on the partition views of r14, and
the sign-off command was run on it whole. Eight to ten threads.

Hold repair at global route
---------------------------

In r13 the global-route stage's hold repair found 566 endpoints and ran an
incremental route in every round for over 40 minutes. The placement wires
that the repair after the tree had used were not the cause in general, but
on the clock nets that cross the spine's macros they were. From the same
database:

.. code-block:: text

   clkbuf_leaf_67_clk_core_regs   placement wires  50.7 ps   global route  103.9 ps
   clknet_3_0_0_clk_core_regs     170 um to 8 leaves, 42 fF of wire, M4 to M7 around the FIFOs
   hold WNS                       placement wires  +11.5 ps  global route  -35.4 ps (1,579 ps TNS)

A repair on the global route's parasitics, outside the stage, took 134 s
for 414 buffers. flow/esch_top/cts_post.tcl now does that once after the
tree, and the global-route stage is left with a few endpoints (30 setup
and 157 hold in the final run, about a minute).

Trial on the r11 views
----------------------

To find what sign-off would say before the new partition views existed, the
top was routed once in a scratch build on the r11 views (36 minutes of
detailed routing at six threads, 0 violations) and judged by the layout and
timing checks alone:

.. code-block:: text

   FAIL  slack       hold/func/FF: -0.047118 ns, ev_data[28] to u_ingress.port_data[28]; 56 endpoints
   FAIL  clocks      port_skew/func/SS/clk_core: 0.070601 ns (at most 0.0625); 45 of 976 port registers
   FAIL  electrical  slew/func/SS: 20 pins over, worst 0.4234 ns (at most 0.32);
                     port_buffers: scan_in[23], scan_out[18] to scan_out[21]
   PASS  ir, lvs, routing, macros, power, grid, placement; setup +12.9 ps

Each of these was traced and mended before the final run:

- The SDC takes each clock's reference register from the arrivals when it is
  read. Read on placement wires, the reference lay under a leaf that the
  global route made about 130 ps late, so the flow saw slack at the event
  ports that sign-off did not. The SDC is now read again on the global route
  before that repair.
- The partitions' clock pins were tapped from buffers at the spine's centre
  line, 54 to 103 ps of slew at SS. A BUFx24 now stands 2 um from each pin
  (about 20 ps), and the macro clusters are at most 40 um across.
- A 186 um wire along the spine, driven by a BUFx3, reached 0.42 ns once
  routed. Repair keeps 20% of the slew and load limits in hand.
- The chains are stitched after the flow buffers the ports, so the ports at
  a chain's ends got a buffer of their own after the tree.

A tree with a buffer every 40 um (`-distance_between_buffers 40`) put every
clk_core register within 45 ps of the mean on the global route, against
59 ps without, but its repair on the global route then legalised the
placement once an iteration and had not ended after 13 minutes. It was not
used.

First whole run (layout of commit f47d021)
------------------------------------------

Detailed routing took 1,430 s at ten threads with 0 violations; 23,748 top
cells, 4.0% SLVT. `signoff run signoff/esch_top.toml -j 10 --record`:

.. code-block:: text

   FAIL  slack        hold/func/FF: -0.014128 ns, ev_data[64] to u_ingress.port_data[64]; 27 of 7716 endpoints
                      (TT -6.9 ps, 5 endpoints; SS +1.8 ps; setup +23.5 ps at SS)
   FAIL  electrical   slew/func/SS: place5961/A 0.3895 ns, place6862/Y 0.3258 ns (at most 0.32)
   FAIL  ir           drop/VSS: 2.3203 % (at most 2.1), 16.2 mV at clkbuf_leaf_16_clk_core_regs (126.8, 166.9);
                      VDD 1.97 %
   FAIL  drc          rule/M4.W.3: 598 markers at the bank grid's M4-M5 vias inside the partitions
   FAIL  structure    undriven port_buffer_scan_in_23_.A; drivers that can fight on scan_in[23]
   FAIL  crossings    388 crossings with no [[crossing]] entry
   FAIL  gatesim      every run from all ones: esch_part_offer.sv:187 assertion in u_part0 at time 0
   OPEN  mutants      23 of 30 (bar 26), control 19 of 20
   PASS  clocks (port skew 36.6 ps), lvs, equiv, power (134.5 mW), routing, macros, bench, coverage, rtl
   SIGNOFF FAIL esch_top

Causes, as read from the reports:

- structure: the post-tree step moved the port scan_in[23] onto a new net,
  but the old net kept the port's name, so the written netlist drove the
  port from the buffer. The final stage now renames port nets after their
  ports (flow/scripts/port_net_names.tcl); no wire moves.
- crossings: the top had no entries. The reset inputs, the handshake's
  request and acknowledge levels with the core reset status, and the held
  command and response words are now listed; `--only crossings` passed on
  this layout (6 of 6).
- gatesim: from an all-ones start, the top's synchronized core reset stays
  high for two cycles, and the partition's RTL assertions, guarded by
  `rst_n` alone, judge its state before the reset has acted. At the top the
  partition is now simulated by its routed netlist, its model as a macro.
  The assertions' guard is a weakness of the partition's RTL (listed in the
  README).
- drc: the bank grid's VIA45 arrays over each bank's M4 supply pins have an
  M4 enclosure 0.096 um tall, four times the minimum width. The partition's
  own run sampled 36 of its 96 windows and missed every bank; the top's drew
  136 of 676 and hit them. The fix belongs in the partition's grid and needs
  both levels rebuilt.
- ir: the top's VSS grid drops most in the spine beside the FIFO macros and
  along its north edge. The power is 134.5 mW, 122.6 mW of it in the
  partitions and macros, against the 90 mW that sized the grid.
- slack: an input's budget counts from a reference register's early
  arrival, the port register's hold from its own late arrival, with no
  common clock path credited between them. The reference that the SDC picks
  on the extracted layout lies earlier than the one that the flow picked on
  the global route, so hold repair left 27 event ports short by up to 14 ps
  at FF. electrical: two long spine wires came out over the slew limit
  despite the 20% margin.

Second whole run (layout of commit 646e434)
-------------------------------------------

Adding flow/scripts/port_net_names.tcl changed the scripts that every top
stage hashes, so `make top-final` rebuilt the top from its floorplan. The
router's counts and every timing figure came out as in the first build, and
the final stage renamed one port net (`scan_in[23]`). The sign-off run on
commit 90c8a0b, `-j 7 --record` (runs/signoff.csv holds its figures):

.. code-block:: text

   PASS  structure, crossings (6 of 6), equiv, lvs, clocks, routing, power, bench, coverage, rtl
   FAIL  slack, electrical, ir, drc   as in the first run
   FAIL  gatesim      0 of 24, every run from all ones
   OPEN  mutants      23 of 30 (bar 26), control 20 of 20
   SIGNOFF FAIL esch_top (not signed off): 22 passed

A macro model for the partition (its routed netlist) was tried for the
gate-level runs and taken out again: the command then simulates that model
in the RTL bench, coverage and mutants as well, and continuous integration,
which has no routed partition, failed on the missing file.

The project's own checks on this layout: `make scan-shift` shifts all 24 of
the top's chains (the partitions' 16 through the top's ports) and the
partition's 4 in the final netlists; `make measure-ir` sums the levels'
drops to 3.168% at 1.25 times the virus power (0.268% + 2.900%), against
3%, and fails; `make measure-summary` counts 138,776 cells over both levels
(23,748 at the top) and 13.0% SLVT.

The drop map below is drawn by scripts/ir_map.py from this run's voltage
files (VDD left, VSS right, full red at the 14.7 mV share), before any
hot-spot fix at the top. The partitions are black; their own drop is in r14.

.. image:: img/esch_top_ir_r15.png

Flat timing
-----------

`make flat-timing` (scripts/flat_timing.tcl in sta, both levels' sign-off
netlists and parasitics, every corner and mode) on this run:

.. code-block:: text

   slow  func  clk_core setup WNS -27.5 ps, 55 endpoints; worst u_pools.half_open[9] to u_part0 ... winner_class[1]
   slow  func  clk_core hold  WNS -27.1 ps, 29 endpoints; worst ev_data[64] to u_ingress.port_data[64]
   fast  func  clk_core hold  WNS -24.1 ps, 77 endpoints
   clk_fabric and clk_apb pass at every corner; shift fails hold only (-25.7 ps at FF)

The hold misses are the event ports' again. Flat, the port budgets count
from a register picked among both levels' registers: in the worst path its
early arrival is 408 ps at SS and the port register's late arrival 525 ps,
with no common clock path to credit between them. The setup misses run from
the top's open-flag registers into the partitions' stage 1, which the
partition's timing view passed at the top level (+23.5 ps); their cause was
not traced in this pass. `make measure-clock` on the flow's final parasitics
puts the partitions' registers 26.6 ps ahead of the top's clk_core mean to
4.7 ps after it at SS (-11.1 to +8.3 ps at FF), the partitions' clock pins
at 17.8 to 19.4 ps of slew, and the top's port registers within 36.6 ps of
their clock's mean (75 of 2,217 beyond 30 ps, which the command allows up to
62.5 ps).
