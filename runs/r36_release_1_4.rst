=================================================================
r36: Release 1.4, the Repaired Offer Loop Laid Out
=================================================================

Release 1.4 lays out the repaired offer loop (review faults D1 and D2), the
return queue's block on a refused head, the register crossings held through
either reset, and the top's views at 45 ps of input slew.

Offer loop against the outline
------------------------------

Run r34 had shown that the full repair of commit 116f691 fills 62.5% of the
partition's fixed core. Each variant below was taken through synthesis and
global placement in a scratch build folder at four or six threads, and read
with `check_floorplan.tcl` and with OpenSTA on the placement estimate at SS
(ideal clocks, before the place stage's repair).

.. code-block:: text

   variant                                              synth um2   utilization   worst setup
   release RTL of r35                                   4,324.3     51.3%         +45.7 ps
   winner registered, compare after the tree            4,929.1     60.6% FAIL    -201.9 ps  grp_open to winner_valid
   three registered entries, all-pairs stage 2          5,065.5     --            -19.8 ps   grp_open to rest_q
   the same with a stage-2 tree                         4,836.5     59.1%         --
   two entries, stage-2 tree, flat                      4,735.7     --            -64.5 ps   grp_open to rest_q
   two entries, the tree a module of its own            4,755.4     56.2%         -38.3 ps   rot to held_wins to extra_q
   the same, held compares beside the tree (built)      --          56.5%         -1.8 ps    grp_open to extra_q

The compare of a registered winner against the tree's result put about
200 ps on the path from `grp_open`, which arrives at 300 ps, so the built
loop registers two entries and compares them in the next cycle, where
stage 2 has room before `take_valid` arrives. Replacing the all-pairs stage
2 by a binary tree saved about 230 um2. Flattened, synthesis built the
subtree's tree for an early `grp_open` and a late target mask (ABC sees
every input at the clock edge); as a module of its own
(`esch_part_max_tree`, kept whole) it is balanced for all of its inputs,
which took that path from -64.5 to +21.5 ps. The serial
compare of the held offer after the stage-2 tree was too slow; the held
offer is weighed against every winner in parallel, as before.

Build
-----

One `make signoff NUM_CORES=8` of commit 5af2bfc into an empty build
folder (17:56 to 23:07, 311 min), beside the bench and mutant runs of the
same commits at low priority. Stage times (s):

.. code-block:: text

   esch_part  synth 158  floorplan 55  gpl 226  place 80  cts 208   grt 487  route 2593  final 74  eco 1961
   esch_top   synth 37   floorplan 61  gpl 137  place 80  cts 2553  grt 544  route 1845  final 97   eco 1927

The partition's global route converged with no overflow (setup +28.1 ps
after its repair, against the 40 ps margin). Its ECO stage ran two rounds;
the top's clock-tree stage spent 2,415 s in hold repair (3,209 cells
resized) against 1,083 s for the whole stage in r35.

The bench and the sign-off bench changed during the build (commits
9f7138d, 085a7b0 and dd27dfc: the shared reset task, the cross rounds and
the tie rounds of the virus run). The partition's sign-off in `make
signoff` read the top bench while a draft of the tie rounds stood in the
tree and failed `gatesim` and the checks that use its virus run; it was run
again whole, on the same layout, with the bench of dd27dfc, and that run
was recorded (`--record`).

Partition sign-off
------------------

.. code-block:: text

   SIGNOFF FAIL esch_part (not signed off): 26 passed; failed: ir, electrical
   FAIL  electrical   slew/func/FF: 1 pins over; worst clkfeed_10/A 0.3209 ns (at most 0.32)
   FAIL  ir           drop/VSS: 0.305 % (at most 0.3), 2.14 mV at clkroot (77.436, 59.4)
   PASS  mutants      2 of 2 items passed

Setup at SS +11.8 ps, hold at FF +10.2 ps, virus power 25.877 mW (25.041 in
r35), utilization 59.96% at sign-off, clock skew 94.8 ps, port skew 53.9 ps,
clock-pin slew 23.1 ps. Both misses lie at the partition's clock root: the
root buffer `clkroot` drives the 16 feed buffers, the delay buffer and the
three bank buffers, and the ECO stage's `repair_design` leaves clock nets
alone. They stand in signoff/pending. The mutant survivors that remain are
a tie rule forced at one node of a subtree's tree (the kept target leaves
that node without a tie in the tie rounds' sequence), the new offer's
class fallback, a clock gate's clock, and three in control logic.

Top
---

The top's ECO stage ran two rounds; before the first, hold at FF read
-12.7 ps on 7 endpoints. After the second:

.. code-block:: text

   eco: FF func before: setup 200.7 ps (0 endpoints), hold 7.2 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: SS func before: setup 30.1 ps (0 endpoints), hold 28.7 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: TT func before: setup 144.6 ps (0 endpoints), hold 17.7 ps (0 endpoints), 0 slew and 0 capacitance violations

On the final database, OpenSTA with the flow's SDC in func mode, whose
inputs are driven by sign-off's BUFx4_ASAP7_75t_L, reads the slew at each
of the 816 inputs (the port's `slew_max` at SS, with the extraction): 815
lie at or below the views' 45 ps, and `scan_in[8]` reads 73.7 ps. The
script of that session is not committed. The item stays in signoff/pending.

The picture is img/esch_top_final_r36.png.

Top sign-off and own checks
---------------------------

.. code-block:: text

   make signoff:     SIGNOFF FAIL esch_top (not signed off): 27 passed; failed: levels, record; open: mutants
   second, --record: SIGNOFF FAIL esch_top (not signed off): 27 passed; failed: levels; open: mutants
   OPEN  mutants     fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

Setup at SS +30.1 ps, hold at FF +7.2 ps, virus power 161.47 mW, drop
1.81%, clock-pin slew 26.3 ps. `levels` fails on the partition's FAIL. The
record failed in the first run because runs/signoff.csv held Release 1.3's
figures (power 157.33 mW, bench cycles); the second run wrote them. Of the
seven mutant survivors, five are those of every run since r24; the held
compare's mask of an invalid winner changes nothing (an invalid winner has
class 0, a held offer at least 1), and the subtree's tie rule at one node is
not reached by the sign-off bench.

The project's own checks at the end of `make signoff`:

.. code-block:: text

   scan_shift: esch_top PASS   (24 chains; partition chains 907 and 908)
   flat_timing: all twelve sessions PASS
   flat_timing: slow    func  clk_core   setup WNS     30.1 ps
   flat_timing: fast    func  clk_core   hold  WNS      9.2 ps
   flat_timing: fast    func  clk_fabric hold  WNS      7.2 ps
   summary: esch_top: all_levels_cells: FAIL (166038 = 22974 + 4 x 35766, 1.44 of the planned 115000, allowed 0.75 to 1.25)
   ir_levels: sum: pass (2.647% (18.53 mV) at 1.25 x virus power, at most 3.0% (21.0 mV))
   clock_power: esch_top PASS  (clock network 5.456 mW at TT, 13.0% of 41.910 mW at default activity)
   bus_hold: 2015 of the 4173 hold buffers lie on the bus_in paths

The cell summary's failure stopped `make measure` before the drop sum, the
clock power and the bus hold; those three were run on their own on the same
databases (`make measure-ir`, `measure-clock-power measure-bus-hold`), and
the bad-input cases of all of them ran in `make signoff` and failed as they
must. The flat sessions compare the views with flat timing path by path
and found no view optimistic: view minus flat slack is at most -2.1 ps over
the listed paths of all sessions. `make signoff` ended with an error.

Not run
-------

- `--release` runs of either level: both have open rows.
- A layout with the partition's clock root split.
