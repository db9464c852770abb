=============================================
r28: The Top's Clock Nets on M5 to M7 (Trial)
=============================================

Run r27's top reached its partitions' clock pins about 35 ps later than
Release 1.1's, and 11 of its register clock pins had more than sign-off's
60 ps of clock slew at TT. Its trunk's first net and its worst leaf net
detoured about 40 um around the spine's centre on M3 and M4 (r27). The
platform lets clock nets route from M4 up (MIN_CLK_ROUTING_LAYER = M4 in
the kit's configuration), where the top's signal wires crowd. This trial
routes them from M5 up.

Set-up: a clone of e7ce602 (the flow of 1e02cb7, whose r27 build this is
compared with) with one line added to flow/esch_top/config.mk, not
committed:

.. code-block:: make

   export MIN_CLK_ROUTING_LAYER = M5

The partition is r27's (its build folder copied; every partition stage
up to date), so the top starts from the same views. The top was built at
eight threads from synthesis to global route, with nothing else running
beside it but the measurements below. The clock-tree stage printed the
same tree and the same repair on placement wires as r27's; its repair on
its own global route differs (197 hold endpoints found against 228), as
that route follows the setting.

Judged at global route
----------------------

Both databases after the global-route stage were read in one scratch
session each (the flow's read_liberty.tcl, setRC.tcl and fastroute.tcl,
`global_route -congestion_iterations 30`, `estimate_parasitics
-global_routing`, the top's SDC in func mode with propagated clocks;
late arrivals with the 5% derates, so higher than the routed
measurement's):

.. code-block:: text

                                 r27 (M4 to M7)          r28 (M5 to M7)
   SS  partitions' clock pins    254.4 to 263.9 ps        216.9 to 219.3 ps
   SS  clk_core registers' mean  513.8 ps                 467.8 ps
   TT  clock pins over 60 ps     19 (worst 161.0 ps)      17 (worst 162.0 ps)

The worst is in both the register on a branch wire that the ECO stage
moves (u_bus.stage2_side[512]). Stage times: the clock-tree stage took
1,982 s against r27's 578 s, nearly all in the hook's repair on the
global route (1,809 s against 447 s, for 350 hold buffers against 346),
and the global-route stage 213 s against 630 s. The flow's own figures
after its global-route stage (three corners, its margins): worst setup
+24.8 ps against +31.2 ps, worst hold -0.4 ps against -10.8 ps, no
overflow in either, 26,558 cells against 26,908.

So routing the clock nets above M4 takes back the trunk's delay that r27
lost (its pins 37 to 45 ps earlier on this estimate), but leaves the
clock-pin slews at TT nearly as they were, and triples the clock-tree
stage's repair time. Why the repair took so much longer was not traced.

Routed
------

Since nothing overflowed and the flow's timing at global route was no
worse, the top went on through detailed routing (1,687 s, 0 violations)
and the final stage. Its layout before any ECO was extracted by
`signoff run --only parasitics` and read in one scratch session a corner
(the flow's Liberty, that extraction, the top's SDC in func mode, late
arrivals with derates), as r27's routed layout was before its ECO stage:

.. code-block:: text

                                 r27 (M4 to M7)          r28 (M5 to M7)
   SS  partitions' clock pins    228.9 to 243.3 ps        203.2 to 212.2 ps
   SS  clk_core registers' mean  477.8 ps                 449.2 ps
   TT  clock pins over 60 ps     12 (worst 147.5 ps)      6 (worst 140.8 ps)

In both the worst is the register on a branch wire that the ECO stage
moves, so 11 pins (r27) and 5 (r28) are left for sign-off's clock check.
The trial stopped here: no ECO stage, sign-off run, clock measurement or
flat timing was run on it, and the pins left over 60 ps were not listed.
Routing the clock nets from M5 up takes back 25 to 31 ps of the trunk's
delay on the routed layout and halves the slow clock pins, at the cost
of the clock-tree stage's time; it does not by itself bring the top back
to Release 1.1's tree (partitions' pins 180.4 to 188.5 ps by the clock
measurement, which reads without derates).
