=======================================================
r27: Views Against Flat Timing, and the ECO in Rounds
=======================================================

Release 1.1 (r23) left two items open that this run works on: the
partition's views read some interface paths optimistic against flat
timing (signoff/pending, row flat-timing), and the partition's hold at FF
was +4.9 ps against the rework's target of +5 ps, met in r26 only together
with a hold miss at the top. The trials below ran on the layouts of r26;
the build at the end ran from a clean checkout of the commit that the
trials led to.

Where the views were optimistic
-------------------------------

The comparison is `make flat-timing`'s own: a view session (the top's
netlist and extraction, each partition as the cell of its view) lists the
100 worst interface paths of each check, and a flat session (both
netlists, both extractions) times the same paths. A view slack more than
0.5 ps above the flat slack fails. On r26's layouts, with r26's views, each
of the six sessions (three corners, two modes) failed; by kind of path
(positive: the view optimistic, in ps):

.. code-block:: text

   SS func   hold out  33 paths  +23.8 to +28.3     hold in   1 path  +1.0
   SS shift  hold out   4 paths  +23.7 to +24.5     hold in   5 paths +0.8 to +2.1
   FF func   setup out  6 paths   +0.5 to +2.9      hold in   3 paths +0.6 to +0.9
   FF shift  setup out  6 paths   +0.5 to +2.9      hold in  14 paths +0.5 to +2.3
   TT func   setup out  3 paths   +0.8 to +1.4      hold in   4 paths +0.7 to +2.4

Two causes were found, by a report of the worst path both ways
(u_part3's output offer_index[3] to the top's skid_consumer[3] at SS):

- The views were written with no slew on the clock pin, where the top's
  pin buffers deliver 12.6 to 13.5 ps at SS (9.5 to 10.2 at TT, 8.3 to 9.0
  at FF; read at each partition's clk_core pin in the view session). The
  mean register clock arrival that write_abstract reports rose with 13 ps
  of slew from 249.1 to 253.2 ps at SS, 173.6 to 176.8 at FF and 200.2 to
  204.0 at TT: the views clocked the registers about 4 ps early, which
  makes the inputs' hold and the outputs' setup optimistic.
- An output has one clock-to-output arc per edge, written from the late
  path, and the top reads it for hold too. On the path above the view's
  falling arc is 407.7 ps at the top's load without derates, where the
  block's early path, flat, takes 378.3 ps: 7% shorter, before the 5%
  early derate.

A third possible cause was ruled out: views written from sign-off's own
extraction of each corner, instead of the flow's one SPEF, gave the same
slack on every listed path to 0.1 ps (the kit has one set of extraction
rules).

Trials, each a set of views written from r26's partition database and
sign-off's extraction, then the six sessions of `make flat-timing` on
r26's layouts (scratch scripts in a scratch folder; the SDC changes were
made in copies, then committed as below):

.. code-block:: text

   views, top SDC                           optimistic paths (worst) by session
   13 ps clock slew                         SS func: 25 hold out (+31.3); FF func, TT func: none
   13 ps slew, early 0.88 on the view       SS func: 6 hold out (+2.2)
   13 ps slew, early 0.86 on the view       SS func: none; hold out 6.1 to 10.8 ps pessimistic
   13 ps slew, early 0.86, late 1.06        all six sessions: none

The last set, by kind (negative: the view pessimistic, in ps; the
comparison's tolerance is 0.5 ps):

.. code-block:: text

   SS func   hold out -10.8 to -6.1   setup out -17.6 to -9.2   hold in -13.2 to -4.9   setup in -17.0 to -1.8
   FF func                            setup out  -9.8 to -2.6   hold in  -8.3 to -2.3   setup in -13.2 to -0.5
   FF shift                           setup out  -9.8 to -2.6   hold in -30.7 to -0.9   setup in -44.1 to -0.6
   TT func   hold out  -7.6 to -4.5   setup out -12.8 to -5.2   hold in -10.6 to -2.7   setup in -15.3 to -1.5

The FF shift session still failed, on its own flat hold of -8.6 ps on the
top's event input ev_data[27] (r26's top, below), not on the comparison.
The late derate of 1.06 adds about 2 ps at FF on the outputs' setup, whose
margin was 0.2 ps with 1.05; the inputs' setup at FF keeps only 0.5 ps,
which the clock slew of the slow corner (13 ps, against 8.3 to 9.0 ps at
FF) costs about 1 ps of.

Commit 1e02cb7 puts this in the constraints: `view_clock_slew` (13 ps) on
clk_core in the partition's view sessions, and in the top's SDC an early
derate of 0.86 and a late one of 1.06 on the cell delays of the
partition's view (`set_timing_derate -cell_delay` on the lib cell
`*/esch_part`; the view's setup and hold arcs are check arcs and keep
their values). Flat, the partitions are netlists and the lines match
nothing. The top's flow reads the same SDC, so its repairs see the views
as sign-off does.

ECO in rounds with the failing corners
--------------------------------------

r26 met the partition's +5 ps at FF (+8.7 ps) with an ECO check held to
that target, but the top built on it read +0.8 ps at FF after its one
repair round, on ev_data[27]: the repair session loaded all three corners,
and with several corners the SDC counts the port budgets from a register
picked over all of them (skid_event[44]), not from the one sign-off picks
at FF alone (skid_event[36]). Commit 1e02cb7 brings back the +5 ps check
and its bad-input case (as in 6bea4ce), loads only the corners whose
check failed in the repair session, and repairs in up to two rounds, each
checked on new parasitics. A round with FF alone picks sign-off's
reference register at FF.

The build
---------

Commit 1e02cb7, cloned into an empty folder and built by one
``make signoff NUM_CORES=8`` (00:38 to 04:02, 3 h 23 min). Beside it ran
continuous integration for the first 26 minutes (`bash .ci/run` on a clean
clone of the same commit, with an empty HOME: passed), and, from the top's
ECO stage on, a copy of the top's build at four threads (the latch trial
below), stopped in its detailed route. Stage times (s):

.. code-block:: text

   esch_part  synth 103  floorplan 45  gpl 189  place 51  cts 105  grt 307  route 2355  final 59  eco 699
   esch_top   synth 27   floorplan 44  gpl 139  place 72  cts 578  grt 630  route 1385  final 69  eco 1695

The partition's layout up to its ECO stage is r23's again (SS setup
+37.8 ps, FF hold +4.9 ps before the ECO). Its ECO stage, held to +5 ps,
repaired in one round with FF alone:

.. code-block:: text

   eco: FF func before: hold 4.9 ps below the target of 5 ps
   esch_part eco: round 1 repairs with fast loaded
   eco: FF flow: 15 cells added, 0 resized, 30 nets to route again
   eco: FF flow: 0 routing violations
   eco: SS func before: setup 26.8 ps (0 endpoints), hold 21.8 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: FF func before: setup 154.7 ps (0 endpoints), hold 10.3 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: TT func before: setup 121.2 ps (0 endpoints), hold 16.2 ps (0 endpoints), 0 slew and 0 capacitance violations

With FF alone loaded, the repair did not see SS: a hold buffer (hold3835)
now sits in front of the input buffer of `grp_open[4]`, whose path to
`u_offer.offer_sub_hot[2]` is the partition's worst at SS, +26.8 ps
against +37.8 ps before (the rework's floor is +24.5 ps). The partition's
whole sign-off run in `make signoff` ended SIGNOFF PASS with 29 checks
passed, the record among them (24.536 mW).

The top's ECO stage failed its checks at every corner and repaired in two
rounds:

.. code-block:: text

   eco: SS func before: setup 20.4 ps (0 endpoints), hold -3.6 ps (1 endpoints), 6 slew and 0 capacitance violations
   eco: FF func before: setup 246.4 ps (0 endpoints), hold -5.4 ps (6 endpoints), 6 slew and 0 capacitance violations
   eco: TT func before: setup 175.9 ps (0 endpoints), hold 3.0 ps (0 endpoints), 6 slew and 0 capacitance violations
   esch_top eco: round 1 repairs with slow fast typical loaded
   eco: SS+FF+TT flow: 181 cells added, 0 resized, 364 nets to route again
   eco: SS+FF+TT flow: 0 routing violations
   eco: FF func before: setup 246.9 ps (0 endpoints), hold 3.6 ps (0 endpoints), 0 slew and 0 capacitance violations
   esch_top eco: round 2 repairs with fast loaded
   eco: FF flow: 1 cells added, 0 resized, 2 nets to route again
   eco: FF flow: 0 routing violations
   eco: FF func before: setup 246.9 ps (0 endpoints), hold 3.6 ps (0 endpoints), 0 slew and 0 capacitance violations

The second round read sign-off's reference register at FF
(`u_ingress.port_data[109]`) and the same 3.6 ps, at the pin `wd_in[23]`
of `u_ingress.g_bank[1].u_ram.u_ram`; its one hold buffer (hold13526)
went on another path, the resizer's estimate of the worst hold after it
was 10.0 ps, and the extracted layout read 3.6 ps again. Why the buffer
did not reach that path was not traced.

The top's whole sign-off run ended SIGNOFF FAIL: 28 checks passed, the
mutant check OPEN (its tool row, 25 of 30 again) and `clocks` failed on
two items:

.. code-block:: text

   slew/func/TT   69.34 ps (at most 60), u_ingress.buffer_data[60]$_SDFF_PN0_/CLK; 11 of 3391 pins over
   slew/shift/TT  69.34 ps (at most 60), u_ingress.buffer_data[60]$_SDFF_PN0_/CLK; 11 of 3391 pins over

Ten of the eleven pins are `u_ingress.buffer_data` registers behind the
gated `u_ingress.buffer_clk`, one is `u_ingress.port_data[87]`. The leaf
of the worst, a BUFx24 at (103.7, 144.7) um, drives five registers 22 um
to its east, spread over 14 um. The same eleven pins (and a register on a
branch wire at 147.5 ps, which the ECO stage moved) were over 60 ps on
the routed layout before the ECO stage, read with the ECO stage's own
parasitics: the tree came out so, and the ECO stage does not check this
limit. Release 1.1's top had 26.6 ps at most.

The top's tree is slower too. Measured by `make measure-clock` on the
final layouts, at SS:

.. code-block:: text

   clock_tree: esch_top slow clk_core   registers   1993  arrival min  427.0  mean  448.0  max  481.7  skew  54.7 ps
   clock_tree: esch_top slow clk_core   u_part0  pin  221.6 (slew   13.4)
   clock_tree: esch_top slow clk_core   u_part1  pin  215.2 (slew   12.7)
   clock_tree: esch_top slow clk_core   u_part2  pin  228.6 (slew   13.5)
   clock_tree: esch_top slow clk_core   u_part3  pin  222.1 (slew   12.8)

Release 1.1 read 397.0 ps and 180.4 to 188.5 ps. The clock-tree hook
estimated the partitions' pins at 199.9 to 201.1 ps on placement wires,
as it did in the rebuild of the release flow that began at the end of the
previous session (199.6 to 201.1 ps); the arrivals read the same before
and after the ECO stage (late arrivals with derates: 228.9 to 243.3 ps and
228.9 to 243.5 ps). So the trunk is slower after routing than on the
release's layout; where its delay went was not traced. The clock-tree
stage took 578 s (target 900 s; Release 1.1 1,199 s).

The project's own checks at the end of `make signoff` all passed:

- `make flat-timing`: all twelve sessions PASS, so no interface path of the
  100 worst of any check and session reads optimistic on the views. Flat
  timing: setup at SS +26.8 ps; hold at FF +3.6 ps (func) and +10.1 ps
  (shift), at SS +25.3 ps and +29.2 ps, at TT +17.6 ps and +20.2 ps;
- scan shift of all 24 chains in both levels' final netlists;
- the cell summary:

  .. code-block:: text

     summary: esch_part: kinds: logic 22214, flops 3191, latches 0, clock buffers and gates 372, hold buffers 590, repair buffers 1357, port buffers 224, tie cells 192, taps 1578 (fill and decaps 37786)
     summary: esch_top: kinds: logic 9939, flops 3391, latches 0, clock buffers and gates 442, hold buffers 3893, repair buffers 3155, port buffers 1560, tie cells 192, taps 4518 (fill and decaps 75303)
     summary: esch_top: all_levels_cells: pass (135132 = 22572 + 4 x 28140, 1.18 of the planned 115000, allowed 0.75 to 1.25)

- the drop: 0.279% (partition) and 2.121% (top) at 1.25 times the virus
  power (24.5 and 155.4 mW), 2.400% in all;
- the clock power at TT: 3.942 mW (partition) and 5.347 mW (top);
- the packet bus inputs' hold need at FF: median 31.1 ps (10.6 to
  57.5 ps), with 1,671 of the top's 3,893 hold buffers on those paths;
- the floorplan and chain checks, the hand-off manifest, and every
  bad-input case of these checks, the new `eco_hold_target` among them.

`make signoff` ended with an error, on the top's sign-off verdict alone.

Against Release 1.1 (r23), in short: the views' optimism against flat
timing is gone and the partition meets +5 ps of hold at FF (+10.3 ps);
but the top misses it (+3.6 ps against +10.2 ps), its tree arrives about
35 ps later at the partitions' pins (448.0 against 397.0 ps at its
registers), 11 of its clock pins exceed sign-off's slew limit at TT, it
has 635 more hold buffers (3,893), and its setup at SS is +19.8 ps
(+27.4 ps). The partition has 15 more hold buffers (590) and +26.8 ps of
setup (+37.8 ps). Release 1.1 stays the release.

Lockup latches, traced
----------------------

The latch trial of r24 (scripts of commit 006c713, not wired into the
flow) was started on a copy of r27's top build at four threads, with the
scripts sourced at the end of the top's clock-tree hook and after its
global-route repair and an `[[allow]]` latch entry in the top's sign-off
configuration (all uncommitted). Its scripts found no path to change:

.. code-block:: text

   clock-tree stage:   scan_lockup: shift paths between leaves by hold buffers in series: 293 with 0, 11 with 1
   global-route stage: scan_lockup: shift paths between leaves by hold buffers in series: 288 with 0, 15 with 1, 1 with 2
                       scan_lockup: 0 lockup latches in place of 0 hold buffers on 304 shift paths between leaves (0 in all)

The trial was stopped in its detailed route, since the rest of it would
have rebuilt r27's top at another thread count. On r27's final layouts,
scripts/trace_shift_buffers.tcl counts scan inputs by hold buffers in
series back to the driving flop: in the partition 3,105 with none, 76 with
one, 3 with two and 3 with three (the three paths of r24, the partition's
layout being r23's up to its ECO stage); at the top 3,359, 23 and 1, none
with more than two. So the top of this build needs no latch, and the
partition's three paths still would take one each.

Where the top's clock lost time
-------------------------------

Read after the build, from the top's final DEF and a view session on
sign-off's extraction at SS (late arrivals, rising edge, against the
r26 top read the same way at the start of this run):

.. code-block:: text

                                  r26      r27
   clktrunk_0/Y                   32.8     33.3 ps   (its net: 19.6 fF, then 29.9 fF)
   clktrunk_root/Y               108.1    136.8 ps   (slew at its input 85.9, then 144.2 ps, falling edge)
   clkside_east/Y                148.3    190.3 ps
   u_part3/clk_core              195.1    236.6 ps

The trunk's net from clktrunk_0 beside the port to the root at the
spine's centre carried no non-default rule on the routed layout before
the ECO stage (the tree builder's rule sat on clktrunk_root_net and the
nets below it, not on this net or on the leaf nets). In r27 it
runs 96 um east on M4 at y = 121 um, then drops 19 um south on M5, crosses
on M6 and climbs 21 um north on M5 to the root at (127.3, 125.3) um: about
40 um more than the straight way. The leaf net of the worst clock pin
(clknet_4_13__leaf_u_ingress.buffer_clk) runs 26 um north on M3 from its
buffer, 23 um east on M4 at y = 170 um and back 20 to 34 um south on M3 to
its five registers, which lie 22 um east of the buffer at y = 136 to
151 um. Both detours lie around the spine's centre, and the top's global
route took 630 s (Release 1.1: 131 to 551 s in its builds): the clock nets
were routed around congestion there. Release 1.1's layout was not read the
same way, so the comparison rests on r26's top. Giving the trunk and leaf
nets a rule and upper layers before routing is the step this points to; it
was not tried.

Not done
--------

- The top's clock slew at TT and its slower trunk were traced to the
  detours above but not to why the congestion moved, and no fix was
  tried.
- The per-corner clock slew (8.3 to 13.5 ps) was not tried in the views;
  the slow corner's serves at every corner.

The top's final layout, drawn after the run by scripts/layout_boxes.tcl
and layout_picture.py (as `make pictures` does) from r27's 6_final.odb:

.. image:: img/esch_top_final_r27.png

After the run, the row flat-timing was taken out of signoff/pending, since
the check no longer fails, and a row esch_top:clocks was added for the
clock-pin slew at TT that this build misses.
