==================================================================
r31: Commit 5c88b38 Built from a Clean Checkout
==================================================================

Commit 5c88b38 changes no file that a stage of the build reads against
2212ca1 (run r30). It was cloned into an empty folder and built by one
``make signoff NUM_CORES=8`` from 12:50, to show that the build
reproduces r30 and to stand as a release if nothing else could. Beside it
ran, for parts of the time, the three trials of r32 at eight threads,
`make flat-timing` on trial 3, the build of run r33 from 14:58, and
continuous integration on a clean clone of cdded1f at the lowest
priority. Stage times (s):

.. code-block:: text

   esch_part  synth 95   floorplan 44  gpl 150  place 40  cts 62   grt 233  route 1910  final 49  eco 737
   esch_top   synth 33   floorplan 48  gpl 134  place 70  cts 706  grt 229  route 1505  final 85  eco 1222

The layouts are r30's. Against r30's build folder:

.. code-block:: text

   esch_top   6_final.odb, 5_2_route.odb, 6_final.v      byte-identical
   esch_part  6_final.v, 6_final.def                     byte-identical
   esch_part  5_1_grt.odb onwards                        differ in bytes (60 bytes shorter)

The partition's global-route log reports the same repairs and the same
two lockup latches as r30's, and its final netlist and DEF are
identical, so the difference lies in what the database stores besides
the design; what it is was not read. The ECO stages printed r30's
figures (partition +27.6 ps setup at SS and +9.3 ps hold at FF, top
+23.3 ps and +8.2 ps, 118 cells added at the top).

Sign-off in `make signoff`:

.. code-block:: text

   SIGNOFF PASS esch_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN esch_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults

The top's mutant check caught 25 of 30 again (its tool row). The
project's own checks at the end of `make signoff` passed, each with its
bad-input cases, and gave r30's figures: all twelve sessions of
`make flat-timing` (flat setup at SS +24.8 ps, hold at FF +8.8 ps in
func mode), scan shift of all 24 chains, the cell summary (134,950
placed cells), the drop sum (2.482%), the clock power (3.943 and
5.346 mW) and the bus inputs' hold need (median 29.9 ps). `make signoff`
ended without an error at 16:17, 3 h 27 min after it started, beside the
other runs.
