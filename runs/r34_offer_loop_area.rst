=====================================================================
r34: The Repaired Offer Loop Against the Partition's Fixed Outline
=====================================================================

The partition's offer loop was repaired at RTL for three defects seen at its
ports: a held offer kept the class that it was offered with, an offer
displaced without a take was missing from the next offer, and seven
candidates in one subtree were offered in every other cycle, because stage 1
registered one winner per subtree. Each repair was checked by the partition
bench (`tb/esch_part_tb.sv`, runs held_class, held_displaced, one_subtree and
offer_random at 192 and 320 consumers) and the top bench's held_class and
one_subtree runs before it was synthesized. Four variants were then taken
through the partition's flow, each in a scratch copy of the repository with
its own build folder, at six or eight threads beside other runs. None of the
two full repairs routes in the partition's outline, which the die-area goal
fixes at 9,458 um2. The release build (run r35) keeps the previous offer loop
and the return queue of 8 slots. The full repair is commit 116f691.

Cell area after synthesis
-------------------------

The flow's synthesis report (`synth_stat.txt`, chip area of `esch_part`) of
each variant, against the previous RTL built in the same way:

.. code-block:: text

   previous RTL (commit 03d6044)                          4,065.7 um2
   release RTL: previous offer loop, 8 return slots       4,324.3 um2   (r35)
   held class and displaced offer only (no item-2 fix)    4,439.8 um2   (V7)
   full repair, two trees per subtree, present classes    5,374.5 um2   (second build)
   full repair, two trees, no present classes             5,169.6 um2
   the same without the second tree                       4,406.7 um2
   the same with 4 return slots                           5,108.0 um2
   full repair, target leaf beside one tree (116f691)     5,087.6 um2   (V6)

The second tree of every subtree costs about 760 um2, a quarter of the
previous partition. Keeping only the leaf that stage 2 can pick beside the
one tree, with its present class and candidacy, and merging the two at stage
2, costs about 680 um2. The return queue's four extra slots per bank cost
about 60 um2 in the same comparison.

Placement and global routing
----------------------------

.. code-block:: text

   variant      GPL utilization   check_floorplan   global route
   second build 64.7%             --                overflow 3,361 to 4,134 spots over 25 iterations, stopped
   V6           61.3%             62.5% (FAIL)      overflow 1,302, then 715 to 841 spots, stopped at iteration 24
   V7           --                --                converged; setup -35.7 ps after repair (u_leaf_gate enables), hold -5.9 ps
   r35          51.3%             --                converged in 3 extra iterations; setup +40.1 ps, hold +15.0 ps

The first build of the full repair, a tree that keeps the best and the
second candidate with the pick's select behind it, missed setup at the
clock-tree stage by 121 ps from `grp_open` to the subtree winners (OpenSTA
on its placement estimate), and was stopped before its area was read. The
later variants register both candidates and select at stage 2. V6 met setup at the clock tree (+17 ps with the 40 ps
margin). Its congestion lies in a band 40 to 80 um up the core, beside the
three banks, almost all vertical:

.. code-block:: text

   V6 congestion-20.rpt, spots per 10 x 10 um tile (x to the right, y up)
   y 70-80   14  28  55  30   5   1   2   3
   y 60-70   26  35  28  85  67  62  69  76
   y 50-60    0   0   1  41  34  41  39  45
   y 40-50    0  14  38   1   0   0   0   0

The floorplan check allows 46 to 60% of the core at global placement; V6
measures 62.5%. CI runs that check, so the full repair cannot land with the
outline as it is.

V7, which repairs the held offer's class and the displaced offer but not the
one-subtree rate, routed globally but missed setup at global route on the
leaf clock gates' enables; it was stopped there and is not committed.

What is open
------------

- The held offer's class, the displaced offer and the one-subtree rate are
  repaired at RTL (116f691) but not in the built design. The bench runs that
  show them stand in signoff/pending as listed misses.
- A repair that fits needs either less logic per subtree or a larger outline,
  which the die-area goal does not allow.
- With the full repair, seven candidates in one subtree at the partition's
  ports, with each take's cost returned 2 to 12 cycles later, are offered in
  2,945 to 2,955 of 3,000 cycles at 192 consumers: when two of the three on
  one bank are taken back to back, a return to that bank waits 4 cycles and
  its block takes the bank out of the offers.

Not run: detailed routing of any variant, and sign-off of the repaired
partition.
