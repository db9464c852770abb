===================================================================
r32: The Top's Setup Margin, Three Trials on r30's Layouts
===================================================================

Run r30 (commit 2212ca1) missed flat setup at SS by 0.2 ps (+24.8 ps
against the specification's +25 ps), where the top's own setup at SS
fell from +25.6 ps before its ECO stage to +23.3 ps after it. Two trials
looked for the loss and for a margin that keeps it, and a third kept it.
All three ran in a scratch copy of r30's build folder, beside the build
of run r31, at eight threads; the third is committed.

Where the 2.3 ps went
---------------------

The worst path at SS before and after the ECO stage, read by OpenSTA on
the top's database with sign-off's parasitics of each (5_3_fillcell.odb
with the ECO stage's first extraction, and 6_final.odb with its second),
is the same path, `u_pools.half_open[90]` to `u_part1/grp_open[10]`:

.. code-block:: text

                        before ECO             after ECO
   place8489/Y  BUFx2   25.28 fF, 80.17 ps     25.93 fF, 81.69 ps
   place8488/Y  BUFx2    7.63 fF, 93.23 ps      7.63 fF, 94.02 ps
   data arrival         760.81 ps              763.38 ps
   slack                 25.61 ps               23.31 ps

The net of `place8489` has the same three pins on both databases; its
capacitance grew by 0.65 fF, and the path by 2.6 ps, less 0.3 ps of
later capture. The ECO stage adds no cell on this path: it moved or
re-routed wire near it (233 nets routed again for its 118 new cells).
The resizer's own estimate in the repair session did not see the loss.

Trial 1: the ECO stage's setup margin at the top 25 ps
--------------------------------------------------------

The repair session's `-setup_margin` (10 ps at both levels) bounds what
the resizer's hold repair may take from setup, so the top's was set to
its flow's margin, 25 ps, and `make top-eco` run again on r30's routed
top. The repair added the same 118 cells (36 for slew, 82 for hold), and
the final database is byte-identical to r30's (`cmp` of 6_final.odb;
the GDS differs only in its time stamp). The checks read setup +23.3 ps
and hold +8.2 ps at FF again. The margin did not bind: no hold buffer of
the repair judged a path under 25 ps. Rejected; the loss is in the
route, not in the resizer's choice. The ECO stage took 1,011 s (r30
876 s), beside the partition's route of r31.

Trial 2: the top's flow setup margin 30 ps
------------------------------------------

`SETUP_SLACK_MARGIN` of the top from 25 to 30 ps (flow/esch_top/config.mk),
so that the ECO stage's loss and the difference between the views and
flat timing stay above 25 ps. The floorplan and placement databases came
out byte-identical to r30's; the margin acts from the clock-tree stage
on. Judged at global route against r30:

.. code-block:: text

                                     r30 (margin 25)   trial (margin 30)
   clock-tree stage                  592 s             576 s
   setup endpoints repaired (grt)    4                 9
   setup at global route (flow)      +27.2 ps          +31.3 ps
   hold buffers at global route      411               350
   hold at global route (flow)       +7.2 ps           -12.1 ps
   repair_timing at global route     52 s              431 s
   global-route stage                195 s             584 s

The repair at global route ended with hold at its 8 ps margin on its own
estimate (`u_cplroute.port_credits[11]`), and the stage's final report
read -12.1 ps: the hold repair, held to 30 ps of setup, placed 61 fewer
buffers and took eight times as long. Hold endpoints that need buffers
therefore lie on paths with less than 30 ps of setup; which endpoint
reads -12.1 ps in the final report was not read. Not routed, since
detailed routing starts only with timing nearly met, and the trial
missed hold at global route by 19.3 ps more than r30. Rejected.

Trial 3: the ECO stage's setup margin at the top 30 ps
--------------------------------------------------------

With the repair session's margin at 30 ps, r30's top (+25.6 ps at SS
before the stage) counts as short of setup, so the session runs its
setup repair before the hold repair. `make top-eco` again on r30's
routed top:

.. code-block:: text

   [INFO RSZ-0094] Found 1 endpoints with setup violations.
          0* | ... |   25.612 | ... | u_part1/grp_open[10]
          2* | ... |   31.939 | ... | u_pools.half_open\[68\]$_SDFFE_PN0P_/D
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 82 hold buffers.
   eco: SS+FF+TT flow: 118 cells added, 1 resized, 233 nets to route again
   eco: SS+FF+TT flow: 0 routing violations
   eco: SS func before: setup 31.5 ps (0 endpoints), hold 19.1 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: FF func before: setup 250.2 ps (0 endpoints), hold 7.7 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: TT func before: setup 187.2 ps (0 endpoints), hold 15.5 ps (0 endpoints), 0 slew and 0 capacitance violations

One threshold swap on the worst path, the same 82 hold buffers, and the
checks after the round: setup at SS +31.5 ps (r30 +23.3), hold at FF
+7.7 ps (r30 +8.2). The stage took 1,100 s. `make flat-timing` on the
result (sign-off's layout netlist and parasitics of the ECO stage's
last extraction for the top, r30's partition): flat setup at SS
+31.5 ps (top to partition +43.4 ps on the path that r30 held at
+24.8 ps), hold at FF +8.8 ps (func) and +10.3 ps (shift), as in r30.

Kept: the top's ECO setup margin is 30 ps from the commit that follows
this trial; the partition's stays 10 ps. A clean-checkout build gives
the released figures (run r33).

What stays open
---------------

Flat setup at SS +25 ps is missed by 0.2 ps in the layouts of r30 (and
of run r31, which builds the same inputs); trial 3 meets it on r30's
top. Trial 2 shows that the top's flow margin did not buy it without
losing hold; trial 1 that the ECO stage's loss comes from wire changes
near the path, not from the resizer's hold repair.
