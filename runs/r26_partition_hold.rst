=====================================================
r26: Partition Hold at FF, Traced, and Three Attempts
=====================================================

The partition's worst hold at FF is +4.9 ps in Release 1.1 (r23) and in
its rebuild (r25), against the rework's target of +5 ps. This run traces
where the flow loses it and makes three more attempts on it (the first was
r24's). It also runs the top's mutant check again. Every build here ran at
eight threads on this machine; what ran beside each is said with its stage
times. The traces ran at one thread each.

Base build
----------

Commit 9367b84 (the tree of Release 1.1, c652709, with the documents and
scripts of r24 and r25), partition alone, by ``make part-eco NUM_CORES=8``.
The ECO stage's checks print the figures of r23 and r25:

.. code-block:: text

   eco: SS func before: setup 37.8 ps (0 endpoints), hold 21.9 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: FF func before: setup 154.8 ps (0 endpoints), hold 4.9 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: TT func before: setup 121.2 ps (0 endpoints), hold 16.2 ps (0 endpoints), 0 slew and 0 capacitance violations

Stage times: synth 81 s, floorplan 39, gpl 144, place 45, cts 79, grt 269,
route 2169 (three trace sessions and the mutant check ran beside it),
final and ECO 142.

Trace on sign-off's parasitics
------------------------------

The ECO stage's own session (flow/scripts/eco.tcl up to its first report,
then ``report_checks -path_delay min``) read the base build's final
database with sign-off's extraction of each corner, once with FF alone in
func mode, as sign-off times it, and once with the three corners loaded in
flow mode, as the repair session does. The worst hold endpoints at FF:

.. code-block:: text

   endpoint                                            FF alone   three corners
   g_sub[12]...g_leaf[7].class_q[0]/SI  (from scan_in[0])   4.91        6.85
   u_cfg.bank_wdata[51]/D               (from a cfg input)  5.89        7.83
   u_cfg.bank_wdata[38]/D               (from a cfg input)  7.25        9.19
   g_bank[2].u_bank.r_operand[8]/D      (internal)          6.69        6.69
   g_bank[1].u_bank.r_entry[1]/D        (internal)          7.08        7.08

   reference register, FF alone:       u_retq.g_bank[0].age[5]/CLK
   reference register, three corners:  g_sub[1].u_subtree.g_leaf[7].pending/CLK

Every path from an input reads 1.94 ps better with three corners loaded;
internal paths read the same. The early arrival at FF of the two reference
registers differs by exactly that amount. So the miss has two parts: about
8 ps that every path loses between the flow's repair on the global route
(to 15 ps) and the extracted layout, which leaves the internal paths at
+6.7 ps and more, and 1.94 ps that the input paths lose on top because the
flow and sign-off count their budgets from different registers.

This corrects the reading of r25. There a trace read +3.9 ps at FF on the
global-route database one corner alone, against the flow's 15 ps, and
guessed that the corner count made the difference. Repeated on this build
with the same kind of session (a fresh global route in the trace session),
FF alone and three corners both read -0.26 ps on the same internal path
(`g_bank[2].u_bank.l_word[14]`), where the flow's repair had ended at
15.0 ps: the trace's own global route gives other parasitics than the
flow's, so such a trace cannot judge the flow's repair, and the +3.9 ps of
r25 says nothing about the corner count.

Second attempt: the ECO stage held to +5 ps, with routing rounds
----------------------------------------------------------------

The change of r24 (commit 2b37e31: the ECO check fails below a hold target
of +5 ps, so that the repair session runs) was applied again, and the
repair session's detailed route was given rounds: one pass each in the
first two, and, where markers remained, the wires of every net that the
router's report named were destroyed and routed again. As in r24, the
three-corner repair added 8 hold buffers on 16 nets. The rounds:

.. code-block:: text

   eco: SS+FF+TT flow before: setup 40.4 ps (0 endpoints), hold 6.7 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: SS+FF+TT flow: 8 cells added, 0 resized, 16 nets to route again
   round 1 (passes 0 and 1, 5 min 26 s and 6 min):  210 markers, 210 markers
   eco: SS+FF+TT flow: round 1 ended with 210 markers on 22 nets; their wires are destroyed and routed again
   round 2, pass 0:                                  639 markers

The router's report of round 1 reads where r24's did not: all 210 are metal
spacing (68 on M1, 142 on M2) between a clock net and a rail (VDD or VSS),
on the 22 nets of the partition's tree that carry the tree builder's
non-default rule (double spacing), such as `g_bank[1].u_bank.m_clk` and
`g_bank[1].u_bank.u_w_gate.gclk`. The markers grew over pass 0 as the
router swept the whole partition, though none of those nets was touched
by the repair; the same 47 nets carry the same rules in the databases of
the global route, the route and the final stage. The flow's own detailed
route of the same nets ended with 0 violations, so either the router, run
again in a new session on the routed database, judges the rule's spacing
to the rails where the flow's route did not, or it routes them otherwise;
which of the two was not found. Routing
those nets again made it worse. The trial was stopped in round 2, and the
rounds were not kept in the ECO stage: the top's ECO route, which has
routed its repairs clean in one call (r22, r23, r25), would have met the
same one-pass rounds. The fourth attempt below takes the rules off.

Third attempt: the flow's hold budgets counted as sign-off counts them
----------------------------------------------------------------------

In this trial (not committed), in flow mode with several corners loaded,
the partition's SDC found for each corner the register that ``at_mean_arrival`` would take with
that corner alone, and counts each input's hold budget from the earliest
early arrival, and each output's from the latest late arrival, of those
registers (in the port budgets of constraints/esch_part.sdc). The
sign-off modes were unchanged. On the base build's final database the three-corner session
then read the `scan_in[0]` path at +4.91 ps, as FF alone does (budgets
-1.94 ps for inputs, -2.61 ps for outputs against `hold_io`).

The flow loads two corners (SS and FF) at the clock-tree stage, where the
SDC is read after the tree on placement parasitics, and writes the
budgets into the SDC that the later stages read:

.. code-block:: text

   esch_part.sdc: flow hold budgets: corner slow alone would take g_bank[0].u_bank.l_word[26]/CLK, early -0.28 ps and late 0.89 ps from g_bank[2].u_bank.l_word[13]/CLK
   esch_part.sdc: flow hold budgets: corner fast alone would take g_bank[2].u_bank.sweep_cap[10]/CLK, early -0.44 ps and late 0.22 ps from g_bank[2].u_bank.l_word[13]/CLK
   esch_part.sdc: flow hold budgets: inputs -0.44 ps, outputs -0.89 ps

On the partition built with it (commit 9367b84 with this SDC, not
committed), the clock-tree stage inserted 163 hold buffers (160 in the
base build) and the global-route stage began its repair from -19.2 ps
(286 endpoints) where the base build began from -12.9 ps (194 endpoints),
and inserted 330 hold buffers where the base build inserted 186. Placement
was byte-identical to the base build's; from the tree on, the layouts
differ. The ECO stage's checks:

.. code-block:: text

   eco: SS func before: setup 48.9 ps (0 endpoints), hold 16.1 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: FF func before: setup 153.1 ps (0 endpoints), hold 2.5 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: TT func before: setup 122.7 ps (0 endpoints), hold 9.6 ps (0 endpoints), 0 slew and 0 capacitance violations

703 cells named by hold repair (574 in the base build) and 28,293 placed
cells (28,125). With three corners loaded, the SDC's budgets on this
layout were -2.20 ps for inputs and -1.76 ps for outputs, and the worst
FF path (`scan_in[0]` to the same flop) read +2.48 ps both alone and with
three corners: the two sessions now agree, but the layout lost more
between global route and extraction than the base build did, on internal
paths as well (`g_sub[11]...class_q[3]` +4.98 ps). The change made every
hold figure and the hold-buffer count worse, and was not kept. The ECO
stage's repair, which the check then called for, was stopped before it
routed.

Fourth attempt: the ECO stage with the clock nets' rules taken off
------------------------------------------------------------------

The markers of the second attempt lie between the rails and the clock nets
that carry the tree builder's non-default rule. With commit 6bea4ce the
repair session of the ECO stage takes the rule off every net before it
routes (the wires keep the spacing that the rule gave them, which the
default rule allows), and the check fails below +5 ps; commit d686150
later took the check back out and kept the rules off (see the decision
below). On the base build's
routed partition, restored from its copy:

.. code-block:: text

   eco: FF func before: hold 4.9 ps below the target of 5 ps
   eco: FF func: fails
   eco: SS+FF+TT flow before: setup 40.4 ps (0 endpoints), hold 6.7 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: SS+FF+TT flow: non-default rule taken off 47 clock nets
   eco: SS+FF+TT flow: 8 cells added, 0 resized, 16 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   eco: SS+FF+TT flow: 0 routing violations
   eco: SS+FF+TT flow: repaired
   eco: SS func before: setup 37.8 ps (0 endpoints), hold 21.9 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: FF func before: setup 154.7 ps (0 endpoints), hold 8.7 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: TT func before: setup 121.2 ps (0 endpoints), hold 16.2 ps (0 endpoints), 0 slew and 0 capacitance violations
   esch_part eco: done in 793 s

One pass of the incremental route ended with 0 violations. The partition's
hold at FF is +8.7 ps in the ECO stage's check, with its setup at SS
unchanged; the 8 hold buffers bring the count to 582 (574 named by the
repair before), under the rework's 600.

Then ``make signoff NUM_CORES=8`` ran in the same build folder: the
partition's views were written again from this layout, and its whole
sign-off run (four jobs, beside the top's build) ended:

.. code-block:: text

   SIGNOFF PASS esch_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... power_mw=24.536 period_ns=1.25 setup_slack_ns=0.037827 hold_slack_ns=0.008694 ...

Every check passed, DRC, LVS, gate-level runs, drop and mutants among them
(1,106 s for the slowest, mutants). Setup +37.8 ps at SS and hold +8.7 ps
(the sign-off command's own figures); virus power 24.536 mW against the
locked goal of 24.6 mW.

The top on the new partition
----------------------------

The same ``make signoff`` built the top on these views (commit 1f1c74b's
flow, which is 6bea4ce's), beside the partition's sign-off run and, for
24 minutes, a continuous-integration run. Stage times: synth 28 s,
floorplan 46, gpl 110, place 69, cts 1,308 (with the two runs beside it),
grt 551. The clock-tree and global-route stages inserted 2,069, 758 and 116
hold buffers (2,943).

The ECO stage:

.. code-block:: text

   eco: SS func before: setup 28.9 ps (0 endpoints), hold 8.6 ps (0 endpoints), 5 slew and 0 capacitance violations
   eco: FF func before: setup 277.3 ps (0 endpoints), hold -16.5 ps (8 endpoints), 0 slew and 0 capacitance violations
   eco: TT func before: setup 213.5 ps (0 endpoints), hold -6.2 ps (3 endpoints), 1 slew and 0 capacitance violations
   eco: SS+FF+TT flow before: setup 28.9 ps (0 endpoints), hold -17.4 ps (9 endpoints), 5 slew and 0 capacitance violations
   eco: SS+FF+TT flow: non-default rule taken off 73 clock nets
   eco: SS+FF+TT flow: u_bus.stage2_side\[512\]$_SDFF_PN0_/CLK moved to clkbuf_leaf_31_clk_fabric_regs, 49.8 um away
   eco: SS+FF+TT flow: 393 cells added, 0 resized, 780 nets to route again
   eco: SS+FF+TT flow: 0 routing violations                (six passes, the last 12 min 19 s)
   eco: SS func before: setup 29.2 ps (0 endpoints), hold 20.9 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: FF func before: setup 265.1 ps (0 endpoints), hold 0.8 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: FF func before: hold 0.8 ps below the target of 5 ps
   eco: TT func before: setup 209.2 ps (0 endpoints), hold 14.7 ps (0 endpoints), 0 slew and 0 capacitance violations
   esch_top eco: done in 1163 s

With the rules off, the top's incremental route of 393 new cells ended
with 0 violations, as the top's route with the rules on did in r22, r23
and r25 (313 cells). The top's hold at FF after its one repair round is
+0.8 ps, against +10.2 ps in Release 1.1: the worst path runs from the
event input `ev_data[27]` to `u_ingress.port_data[27]` (a session as the
FF check, ``report_checks -path_delay min``), whose budget sign-off counts
from `u_grant.skid_event[36]` at FF alone, while the repair session,
with three corners loaded, counted it from `u_grant.skid_event[44]` and
repaired with its 10 ps margin (its own slack after the repair is not
printed). This is the same split as the partition's
inputs above; the top's event ports already needed the ECO stage in r21
and r22 (hold -8.5 ps at FF on three event-port registers before repair).
So with this flow the partition meets the +5 ps target and the top, in
this build, does not; the top's sign-off figure is the one that its run
below gives. A second repair round, or a repair session that reads FF
alone for the ports, was not tried.

The top's whole sign-off run in the same ``make signoff`` (eight jobs,
1,317 s for its slowest check, mutants):

.. code-block:: text

   SIGNOFF OPEN esch_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
   figures: ... power_mw=155.43 period_ns=1.25 setup_slack_ns=0.029168 hold_slack_ns=0.000812 ...

As in Release 1.1, the top is OPEN on its mutant tool row alone, with
`levels` passing on the partition's SIGNOFF PASS; setup +29.2 ps at SS,
hold +0.8 ps at FF, virus power 155.43 mW against the locked goal of
156.7 mW. The project's own checks that ``make signoff`` runs after the sign-off
runs, as far as they had run when this record was written:

.. code-block:: text

   scan_shift: esch_part PASS
   scan_shift: esch_top PASS
   scan-shift-case: the short chain fails as expected
   clock_tree: esch_part slow clk_core   registers   3191  arrival min  215.2  mean  238.0  max  265.2  skew  50.0 ps
   clock_tree: esch_top slow clk_core   registers   1993  arrival min  376.0  mean  411.7  max  456.6  skew  80.6 ps
   clock_tree: esch_top slow clk_core   u_part1  pin  180.4 (slew   12.6) ... u_part2  pin  188.6 (slew   13.5)
   clock_tree: esch_part slow PASS, esch_part fast PASS, esch_top slow PASS, esch_top fast PASS
   summary: esch_part: kinds: logic 22214, flops 3191, latches 0, clock buffers and gates 372, hold buffers 583, repair buffers 1357, port buffers 224, tie cells 192
   summary: esch_top: kinds: logic 9939, flops 3391, latches 0, clock buffers and gates 449, hold buffers 3296, repair buffers 3245, port buffers 1563, tie cells 192
   summary: esch_top: all_levels_cells: pass (134607 = 22075 + 4 x 28133, 1.17 of the planned 115000, allowed 0.75 to 1.25)
   ir_levels: sum: pass (2.475% (17.32 mV) at 1.25 x virus power, at most 3.0% (21.0 mV))
   clock_power: esch_part: clock network 3.942 mW ...; esch_top: clock network 5.398 mW ...
   bus_hold: 576 bus_in bits, 1152 edges: hold need at FF min 13.3, median 33.1, mean 34.4, max 57.1 ps
   bus_hold: 1495 of the 3296 hold buffers lie on the bus_in paths
   eco_hold_target: failed as it must      (the new check's bad-input case, in make measure-cases)

Flat timing (``make flat-timing``) failed. Path by path, the views are
optimistic on the same outputs as in Release 1.1 (up to 28.3 ps for hold
at SS; the pending row). And flat timing itself misses hold in shift at
FF on this build:

.. code-block:: text

   flat_timing: fast    shift clk_core   hold  WNS     -8.6 ps  TNS       -8.6 ps      1 failing endpoints: FAIL
   (ev_data[27] -> hold12723 -> input902 -> _20308_ -> u_ingress.port_data[27]/D, slack -8.59 ps)

It is the event input whose hold the top's ECO check read at +0.8 ps in
func mode; flat timing counts its budget from its own reference register
in shift mode. Release 1.1's flat timing held +8.8 ps there.

Against Release 1.1 (r23): the partition's tree is the same (238.0 ps
mean, 50.0 ps skew), and its hold buffers rise from 575 to 583 (the
ECO stage's 8). The top's clock-tree figures moved with its rebuild
(clk_core mean 411.7 ps and skew 80.6 ps, against 397.0 and 40.0 ps;
its latest register arrives at 456.6 ps against 418.2 ps, and why was
not traced),
its hold buffers are 3,296 (3,258), and both levels hold 134,607 placed
cells (134,543; target 135,500). The chain checks after the tree, which
``make signoff`` runs last, had not ended when this record was written.

Decision
--------

With the +5 ps check, the partition meets the rework's hold target, but
the top built on it misses hold at FF in flat timing and keeps +0.8 ps in
its own check, where Release 1.1's top held +10.2 ps. The top's miss
comes from its one repair round, which counts the event inputs' budgets
from another reference register than the checks do; the partition's
change only moved the top's layout onto such a path. The check was taken
back out (commit d686150), so that the flow builds the release's balance
again, and the rules stay off the clock nets in the repair session, which
routed both levels' repairs clean here. A build of d686150 was not run.
The next step is a repair of the top's ports that reads FF alone (the
trial above), checked at SS as well.

A trial repair session on a copy of the top's final database, with FF
alone loaded in func mode (the budgets counted as sign-off counts them at
FF) and the 10 ps margins, added 106 hold buffers on 212 nets, and its
incremental route ended with 0 violations after four passes. It was not
put through the final stage, sign-off's extraction or the checks, so its
hold and its setup at SS were not read; with SS not loaded, such a repair
does not guard setup at SS.

The lockup-latch trial of r24 stopped on the top's ECO route: an
incremental route that stopped on DRT-1231, and then a route of the whole
top that left 225 markers, mostly between clock nets and the rails. The
second of those may be the markers that the rules cause; whether the
latch trial now routes with the rules off was not tried.

No layout picture was drawn of r26's layouts; the last committed picture
is r22's (runs/img/esch_top_final_r22.png).

Mutants again
-------------

``signoff run signoff/esch_top.toml --only mutants -j 4`` with sign-off
1.6d, beside the base build: 25 of 30 caught (bar 26), 462 s, the same
five survivors (a multiply gate's enable, a leaf gate's enable in reset,
the FIFO's write enable inside its chip enable, register-file read data,
and the FIFO bypass register's gate in reset). The tool row stays open.
