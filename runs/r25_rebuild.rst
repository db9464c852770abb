==================================================
r25: Both Levels Rebuilt on a New Machine
==================================================

Commit 2c1337c (tree of Release 1.1, c652709, plus the measurement and
lockup-latch scripts and documents of r24), built into an empty build
folder on a replaced machine by one ``make top-eco NUM_CORES=8``, with a
sign-off mutant run at four threads beside the first ten minutes. No
sign-off run other than the mutant check was made on this build, and the
views, hand-off, flat timing and measurements were not run.

Stage times (seconds, eight threads)
------------------------------------

.. code-block:: text

   esch_part: synth 79, floorplan 42, gpl 151, place 51, cts 67, grt 212, route 1673, final 57, eco 120
   esch_top:  synth 28, floorplan 42, gpl 135, place 61, cts 826, grt 131, route 1420, final 81, eco 1424

The top's clock-tree stage took 826 s with no other run beside it, under
the rework's 900 s. Release 1.1 gave 1,199 s with two trials beside it and
r22 gave 1,059 s beside the partition's sign-off run. This one run met the
target with the machine given to the build alone; the release's figure
stands.

ECO-stage checks
----------------

The checks' setup at SS and hold at FF equal the figures that the README
quotes for r23 (partition +37.8 and +4.9 ps, top +27.4 and +10.2 ps), and
the partition's FF setup equals r24's quoted 154.8 ps; the other figures
below were not compared with r23's. Global routing ended with no overflow
and detailed routing with 0 violations at both levels (the flow's logs). The check lines (``build/esch_part/eco``,
``build/esch_top/eco``):

.. code-block:: text

   esch_part  FF func before: setup 154.8 ps, hold 4.9 ps, 0 slew and 0 capacitance violations: clean
   esch_part  SS func before: setup 37.8 ps, hold 21.9 ps: clean
   esch_part  TT func before: setup 121.2 ps, hold 16.2 ps: clean
   esch_top   FF func before: setup 264.8 ps, hold 10.2 ps: clean   (after the repair session)
   esch_top   SS func before: setup 27.4 ps, hold 30.4 ps: clean   (after the repair session)
   esch_top   TT func before: setup 204.4 ps, hold 17.6 ps: clean   (after the repair session)

The top's repair session again moved the stray register
``u_bus.stage2_side[512]`` to a fabric leaf, added 313 cells, and routed
them with 0 violations. Whether the databases are byte-identical to r23's
was not checked: r23's build folder was lost with the old machine.

The ECO check loop of commit f3e40ed (each check's log named once) was run
on this partition by removing its ECO stamp and running ``make part-eco``
again: the same three lines, in 151 s.

Partition hold at FF (+4.9 ps against +5 ps)
--------------------------------------------

A trace script, not committed (one FF session in func mode, the SDC read
after the parasitics, as the ECO check does; its reference and worst-hold
lines are those of flow/scripts/eco.tcl), read the partition's global-route
database with parasitics estimated from the global route, and its final
database with sign-off's FF extraction:

.. code-block:: text

   5_1_grt.odb,  estimated:  reference u_offer.take_cost_q[5]/CLK,    worst hold +3.9 ps
   6_final.odb,  extracted:  reference u_retq.g_bank[0].age[5]/CLK,   worst hold +4.9 ps

So the miss is already there at global route: the flow's repair works to
15 ps with all three corners loaded, while this check, one corner alone,
reads +3.9 ps there. The FF check picks a different reference register for
the port budgets on the two databases; the one the three-corner session
picks was not read, so that the references differ between the sessions is
a guess, not a finding. The path listing of the trace stopped on a script
error (a method name), so the worst path at global route was not named. A
repair that reads each corner alone was not tried in this session.

Mutants again
-------------

``signoff run signoff/esch_top.toml --only mutants`` with sign-off 1.6d:
25 of 30 caught (bar 26), 465 s, the same five survivors as in r24. The
tool row stays open.
