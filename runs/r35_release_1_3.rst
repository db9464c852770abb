=================================================================
r35: Release 1.3, Both Levels Built with the Port Repairs
=================================================================

Release 1.3 repairs the pool halves (review fault D3), the return queue
(D4), the core-reset response (D5) and the top's view slew (D6) in the
built design. The offer-loop repairs of D1 and D2 stay at RTL (commit
116f691), since they do not fit the partition's outline (run r34).

Build
-----

One `make signoff NUM_CORES=8` of commit 6c8d7c9 into an empty build
folder (07:06 to 10:03), beside the trial builds of r34 and a run of
continuous integration on a clean clone of 5240f2c (at the lowest priority,
passed in 30 min). Stage times (s):

.. code-block:: text

   esch_part  synth 89   floorplan 42  gpl 161  place 51  cts 74    grt 207  route 1857  final 60  eco 114
   esch_top   synth 31   floorplan 41  gpl 128  place 62  cts 1083  grt 168  route 1433  final 88  eco 1017

Its top sign-off run failed `clocks`: the bus register
`u_bus.stage2_side[512]` drew 125.88 ps of clock slew at TT (limit 60 ps),
one pin of 3,409. The ECO stage had found it on a `clk_fabric` branch wire
and moved it to the tree's nearest leaf, 133.7 um away. Commit 76ce3af gives
such a register a leaf buffer of its own on its branch when no leaf lies
within 25 um, and the run was stopped during its own checks and started
again with `make signoff NUM_CORES=8` on that commit (10:03 on). Every stage
of both levels up to the top's ECO stage was up to date by content; the
partition's ECO stage ran its checks again (clean, nothing written) and the
top's ECO stage ran again (1,124 s):

.. code-block:: text

   eco: SS+FF+TT flow: u_bus.stage2_side\[512\]$_SDFF_PN0_/CLK on eco_clock_leaf_1 of its branch clknet_2_1__leaf_clk_fabric_regs, the nearest leaf clkbuf_leaf_28_clk_fabric_regs lying 133.7 um away
   eco: SS+FF+TT flow: 258 cells added, 1 resized, 518 nets to route again
   eco: SS+FF+TT flow: 0 routing violations
   eco: SS func before: setup 37.2 ps (0 endpoints), hold 22.7 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: FF func before: setup 203.7 ps (0 endpoints), hold 8.0 ps (0 endpoints), 0 slew and 0 capacitance violations

Partition
---------

The partition synthesized to 4,324 um2 of cells (4,066 before), with the
return queue's four added slots per bank, and placed at 51.3% (GPL). Global
routing converged in three extra iterations, and detailed routing ended
with 0 violations. Its ECO stage found every corner clean:

.. code-block:: text

   eco: SS func before: setup 11.4 ps (0 endpoints), hold 38.8 ps (0 endpoints), 0 slew and 0 capacitance violations
   eco: FF func before: setup 158.8 ps (0 endpoints), hold 12.7 ps (0 endpoints), 0 slew and 0 capacitance violations

Setup at SS fell from +27.6 ps (Release 1.2) to +11.4 ps. The partition's
sign-off run in the first `make signoff` ended SIGNOFF FAIL on `goals`
(virus power 25.041 mW against the rework's goal of 24.6 mW) and `record`
(figures moved: cell area 4,089.2 against 3,789.2 um2, power, setup slack,
synthesized cells, timed endpoints and wire length). With the goal listed
in signoff/pending, `signoff run signoff/esch_part.toml --record` on the same
layouts ended SIGNOFF OPEN on `goals` alone, with 27 checks passed, and
wrote the partition's rows of runs/signoff.csv (committed with b1e2eae).

.. code-block:: text

   OPEN  goals        1 of 2 items passed
           fail power_mw: 25.041 (at most 24.6) [open: ...]
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN esch_part (not signed off): 27 passed; open: goals

Figures of that run: setup +11.4 ps (SS), hold +12.7 ps (FF), 30,104 placed
cells, 4,089.2 um2 of cells, 53.5% of the core, clock arrival 264.4 ps and
skew 53.9 ps at SS, clock-pin slew 25.3 ps, drop 0.29% (limit 0.3%),
mutants 28 of 30 and 18 of 20, coverage 100% of lines and 98.9% of
branches, 0 router and 0 DRC violations.

Top
---

The top's run in the second `make signoff` ended SIGNOFF FAIL on `goals`
(157.35 mW against 156.7 mW; the row was added to signoff/pending during the
run), with `clocks` passing (the longest clock-pin slew at TT 24.1 ps),
`mutants` open on its tool row (25 of 30, 20 of 20), `levels` open on the
partition's OPEN, and 27 checks passed. A whole run on the same layouts
afterwards ended SIGNOFF OPEN on `goals`, `mutants` and `levels`, with 27
checks passed. Figures: setup +37.2 ps (SS), hold +8.0 ps (FF), 22,516
placed cells, `clk_core` arrival 460.0 ps and skew 57.1 ps at SS, drop
1.72%, virus power 157.35 mW, coverage 99.8% and 98.8%.

Own checks
----------

Scan shift of all 24 chains (partition chains of 878 flops), the cell summary
(SLVT 15.4% and 4.5%; partition hold buffers 702, top 3,612), the drop sum
(2.514% at 1.25 times the virus power), the floorplan and chain checks and
the hand-off manifest passed, each with its bad-input cases.
`make flat-timing` failed:

.. code-block:: text

   flat_timing: fast    func  setup out u_part2/offer_class[0]   view   760.1  flat   758.8  view-flat    1.3 ps: FAIL
   flat_timing: fast    shift setup out u_part2/offer_class[0]   view  9510.1  flat  9508.8  view-flat    1.3 ps: FAIL

`make signoff` therefore ended with an error. The cause was not traced.

Views' input slew
-----------------

The top's views carry `max_transition : 30` on their data inputs. On the
routed top of the first pass, OpenSTA with the flow's SDC, whose inputs are
driven by sign-off's BUFx4_ASAP7_75t_L, read the slew at each of the 816
inputs (`slew_max` at SS): the worst is 43.4 ps at `scan_in[10]`, and 16
inputs lie above 30 ps (eight `scan_in` bits, four `apb_pwdata` bits,
`apb_psel`, `gnt_ready`, `clk_apb` and `clk_fabric`). The item stands in
signoff/pending as a miss. The script of that session is not committed.

Not run
-------

- `--release` runs of either level: both have open rows.
- Detailed routing of the repaired offer loop (run r34).
