==================================================
r24: Hold Trials beside the Release 1.1 Build
==================================================

Trials and measurements made beside the Release 1.1 run (r23), on copies
of the r22 build, whose layouts r23 reproduces (see r23). None of them is
part of Release 1.1.

Partition hold at FF held to +5 ps by the ECO stage
---------------------------------------------------

The partition's worst hold at FF is +4.9 ps in r22 and r23, against the
rework's target of +5 ps, on the path from `scan_in[0]` to the first flop
of chain 0, whose budget counts from the reference register's early
arrival. The ECO stage's per-corner check fails only on negative slack,
so it left the layout as it was. Commit 2b37e31 made the check fail below
a hold target of +5 ps (with a bad-input case in 3d25b34), so that the
repair session, which works to a 10 ps margin, would run.

On a copy of the r22 partition (`make part-eco` at four threads):

.. code-block:: text

   eco: FF func before: setup 154.8 ps (0 endpoints), hold 4.9 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: FF func before: hold 4.9 ps below the target of 5 ps
   eco: FF func: fails
   eco: SS+FF+TT flow before: setup 40.4 ps (0 endpoints), hold 6.7 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: SS+FF+TT flow: 8 cells added, 0 resized, 16 nets to route again

The incremental detailed route that followed ran over the whole partition
and kept its markers from one pass to the next:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 210.     (0th pass, 10 min 30 s)
   Viol/Layer          M1     M2
   Metal Spacing       68    142
   [INFO DRT-0199]   Number of violations = 210.     (1st pass)

The trial was stopped there, and the change was reverted before the
release build (c652709), which therefore reproduces r22's +4.9 ps. Where
the markers lie was not read: the route's report is written only at its
end. The top's ECO stage of r22 added 313 cells and routed clean in the
same script.

Lockup latches on shift paths
-----------------------------

In r22 three shift paths of the partition between flops on different
leaves keep three hold buffers in series, and one at the top keeps five
(the trace below counts the repair's `hold*` buffers in front of each scan
input, back to the flop or port that drives it):

.. code-block:: text

   esch_part: g_bank[2].u_bank.l_word[61] from g_bank[2].u_bank.m_op[0]: 3 hold buffers
   esch_part: g_sub[3].u_subtree.g_leaf[11].class_q[3] from g_sub[5].u_subtree.g_leaf[3].class_q[1]: 3 hold buffers
   esch_part: u_retq.g_bank[1].g_slot[3].slot_credits[0] from u_retq.g_bank[0].g_slot[3].slot_entry[5]: 3 hold buffers
   esch_top:  u_cplroute.skid_credits[6] from u_ingress.buffer_data[127]: 5 hold buffers

flow/scripts/scan_lockup.tcl (commit 006c713, after Release 1.1, not
wired into the flow) was sourced for this trial at the end of each level's
clock-tree hook, and again after the global-route stage's repair through
POST_GLOBAL_ROUTE_TCL = flow/scripts/scan_lockup_grt.tcl, with both files
added to the stage hashes of the clock-tree and global-route stages. Where the repair put more than two hold buffers in series
on a shift path between leaves, it removes them and puts in a DLLx1
(transparent while its clock is low) named `lockup_N`, clocked from the
launching flop's leaf net and placed beside it. A first version decided
before the repair, from the hold slack at each scan input on placement
wires: the largest need there was 17.2 ps, under its two-buffer bound of
26 ps, yet the repair later put three buffers on that path, so the latch
is now decided from the buffers that the repair actually placed.

Partition, from the placement of r22 at four threads:

.. code-block:: text

   clock-tree stage:   shift paths between leaves by hold buffers in series: 248 with 0, 36 with 1, 1 with 2
   global-route stage: lockup_0 in place of hold3817 hold3602 hold3818 (g_sub[5]...class_q[1] to g_sub[3]...class_q[3])
                       lockup_1 in place of hold3795 hold3485 hold3288 (u_retq.g_bank[0]...slot_entry[5] to u_retq.g_bank[1]...slot_credits[0])
                       shift paths between leaves by hold buffers in series: 234 with 0, 46 with 1, 3 with 2, 2 with 3
                       2 lockup latches in place of 6 hold buffers on 285 shift paths between leaves

The third path of r22 (to `l_word[61]`) was not changed, because one of its
buffers also drives three other scan inputs.

Top, from the placement of r22 at three threads, on r22's partition views:

.. code-block:: text

   clock-tree stage:   lockup_0 in place of hold12615 hold12132 hold12616 hold11717 hold12133 (u_ingress.buffer_data[127] to u_cplroute.skid_credits[6])
                       shift paths between leaves by hold buffers in series: 288 with 0, 15 with 1, 1 with 2, 1 with 5
   global-route stage: shift paths between leaves by hold buffers in series: 287 with 0, 17 with 1, 1 with 2

The partition went on to its final layout at four threads: detailed
routing ended with 0 violations, and the ECO stage's checks (failing only
on negative slack) found every corner clean:

.. code-block:: text

   eco: SS func before: setup 43.0 ps (0 endpoints), hold 22.1 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: FF func before: setup 161.0 ps (0 endpoints), hold 4.5 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: TT func before: setup 129.8 ps (0 endpoints), hold 16.4 ps (0 endpoints), 0 slew and 0 capacitance violations
   summary: esch_part: kinds: logic 22214, flops 3191, latches 2, clock buffers and gates 372, hold buffers 569, repair buffers 1357, port buffers 224, tie cells 192, taps 1578 (fill and decaps 37790)
   scan_shift: chain  2 clk_core   esch_part      length  798 pass
   scan_shift: chain  3 clk_core   esch_part      length  797 pass
   scan_shift: esch_part PASS

With this entry added to signoff/esch_part.toml (and the same one in
signoff/esch_top.toml):

.. code-block:: toml

   [[allow]]
   what   = "latch"
   names  = ["lockup_*"]
   reason = "lockup latches on scan shift paths between clock leaves, transparent while the launching leaf's clock is low"

the
sign-off command's checks that latches can touch were run on this layout
(`--only structure,crossings,equiv,gatesim,slack,clocks,electrical,sdc,constrained,exceptions`,
four jobs) and all passed:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 22 s
           note: latches that are listed: 2
   PASS  equiv        6 of 6 items passed, 75 s
   PASS  crossings    2 of 2 items passed, 86 s
   PASS  electrical   13 of 13 items passed, 131 s
   PASS  slack        36 of 36 items passed, 131 s
   PASS  exceptions   3 of 3 items passed, 279 s
   PASS  constrained  19 of 19 items passed, 279 s
   PASS  clocks       10 of 10 items passed, 279 s
   PASS  sdc          20 of 20 items passed, 279 s
   PASS  gatesim      24 of 24 items passed, 394 s
   figures: period_ns=1.25 setup_slack_ns=0.042975 hold_slack_ns=0.004504 ...

The other checks (DRC, LVS, drop, power and the rest) were not run on it.
The worst hold at FF is the same path from `scan_in[0]` as in r22, at
+4.5 ps: this build ran at four threads, not eight, and its placement
and repairs differ from r22's in detail. Two latches took the place of six
hold buffers (575 to 569), and the path to `l_word[61]` keeps its three.

The top went on at four threads: detailed routing ended with 0
violations, and the ECO stage's checks on sign-off's parasitics found hold
misses at FF, as the top's checks did in r22 before its repair:

.. code-block:: text

   eco: SS func before: setup 29.9 ps (0 endpoints), hold 23.8 ps (0 endpoints), 2 slew and 0 capacitance violations
   eco: FF func before: setup 259.2 ps (0 endpoints), hold -11.0 ps (5 endpoints), 0 slew and 0 capacitance violations
   eco: TT func before: setup 199.4 ps (0 endpoints), hold 1.4 ps (0 endpoints), 1 slew and 0 capacitance violations
   eco: SS+FF+TT flow: 175 cells added, 0 resized, 352 nets to route again
   [ERROR DRT-1231] Pin u_regs.resp_data\[8\]$_SDFF_PN0_/D does not have access point
   eco: SS+FF+TT flow: incremental route stopped on DRT-1231
   eco: SS+FF+TT flow: routing all 23092 signal nets again
   eco: SS+FF+TT flow: 225 routing violations

The markers of the whole route lie mostly on clock nets against the rails
(202 metal spacing, 20 shorts, 3 cut spacing; the nets named most are
`clknet_0_*` and `clktrunk_root_net` beside VDD and VSS), as on the top of
r21. The pin without an access point is not near a latch. A second try
also routed again every signal net of the cells within one row and 1 um
of a new or moved cell (2,029 more nets); its incremental route stopped on
the same pin, and the trial was stopped in its whole route. That change to
the ECO stage was not kept.

The failure is the ECO stage's, not the latch's: r22's top, at eight
threads and without a latch, added 313 cells and routed clean. Until the
ECO stage routes such a repair, the latch scripts stay out of the flow
(commit 006c713 holds them, not wired in), and the top's sign-off was not
run on this trial.

Packet bus inputs' hold need
----------------------------

`make measure-bus-hold` (commit de04300; its count of hold buffers on the
bus inputs was added in the commit after the trial) reads, for each `bus_in` bit and
edge, the delay that the fastest path from the port to a register must
have for hold to be met with no slack (the path's delay less its hold
slack), at FF in func mode on sign-off's extraction of the top with the
partition's fast view. It does not depend on the hold buffers on the path.

.. code-block:: text

   r23 layouts:  bus_hold: 576 bus_in bits, 1152 edges: hold need at FF min 10.5, median 32.6, mean 32.4, max 54.2 ps
                 bus_hold: 1819 of the 3258 hold buffers lie on the bus_in paths
   r22 layouts:  bus_hold: 576 bus_in bits, 1152 edges: hold need at FF min 10.5, median 32.6, mean 32.4, max 54.2 ps

On the rebuild of Release 1.0 (the layouts of r19's flow) the same
session, run as a scratch script with sign-off's own sequential Liberty on
the sign-off extraction that the ECO stage of that build took after its
repair, read a median of 35.2 ps (6.9 to 54.7 ps, mean 33.8 ps). On the
r22 layouts the scratch script and `make measure-bus-hold` read the same
figures. The bad-input case on the partition's database (no `bus_in`
port) fails as it must. The rework moved the bus inputs' need by about
3 ps at the median.

Cells by kind in Release 1.0
----------------------------

The cell summary of the current flow (`scripts/measure_summary.tcl`) was
run on the final databases of the rebuild of Release 1.0, for the kinds
table of the README and of the specification (section 7.7):

.. code-block:: text

   summary: esch_part: kinds: logic 22203, flops 3191, latches 0, clock buffers and gates 600, hold buffers 995, repair buffers 1297, port buffers 224, tie cells 192, taps 1578 (fill and decaps 37748)
   summary: esch_top: kinds: logic 9939, flops 3391, latches 0, clock buffers and gates 469, hold buffers 5092, repair buffers 3246, port buffers 1564, tie cells 192, taps 4518 (fill and decaps 76088)
   summary: esch_top: all_levels_cells: pass (138701 = 23893 + 4 x 28702, 1.21 of the planned 115000, allowed 0.75 to 1.25)

The top's clock and repair counts differ by two from the table that the
specification held before (467 and 3,248), which an earlier version of the
summary counted.

Mutants of the top
------------------

The mutant check was run again on its own with sign-off 1.6d
(`signoff run signoff/esch_top.toml --only mutants`): 25 of 30 caught
(83.3%, bar 85%), 20 of 20 in control logic, in 643 s. The survivors are
those of Release 1.0, and the tool row in signoff/pending stays.
