=================================================================
r37: Release 1.5, Return Bound, Offer Order and Crossings Laid Out
=================================================================

Release 1.5 lays out the return queue with its bound restored (review fault
D7), the offer order by the rot with which stage 1 loaded its entries (D8)
and the register handshake with level acknowledges through resets of either
domain (D9, D10).

Return queue
------------

Release 1.4 blocked a bank only once the head of its queue had been refused
in 3 cycles in a row, so that seven candidates in one subtree kept the full
rate. Each later return then waited for three more refusals, a queue filled
and the in-order completion router held every completion. Release 1.3's rule
(block once a return has waited 4 cycles) gave every completion but cost
seven candidates in one subtree about 50 grants in 3,000, because a block
then removes the one candidate that is not masked. The natural waits of that
case reach 6 cycles (7 with six candidates in one subtree and one outside),
and a block acts on the offer only 4 cycles after it is raised, so no single
age threshold serves both cases.

The built rule blocks an aged bank (4 cycles) only where other banks can fill
the offers, keeps the refusal rule and the overload rule, and adds a last
resort with a short reaction: a return that has waited 7 cycles and cannot
issue in the next cycle makes the partition withhold its next offer, so that
no take puts a debit on its bank. The variants were judged on the partition
bench before the layout at 192 consumers, seed 1: the first four on a
scratch copy of the bench with 12 sets of 24 consumers (20,000 cycles each,
not committed), the last two on `return_wait` (8 sets at each of 192 and 320
consumers, seeds 1 to 3).

.. code-block:: text

   variant                                            one_subtree   six_and_one   sets of 24
   Release 1.4 (refusals only)                        3,000         3,000         ret_ready low up to 77 cycles in a set
   Release 1.3 rule (aged at 4)                       2,945-2,955   2,933-2,961   no take lost, longest wait 7
   aged at 4 where two winners sit on other banks     3,000         3,000         no take lost, longest wait 9
   aged at 3, latched, withhold at 7                  3,000         3,000         4 lost in one of 12 (two banks blocked)
   one cheap block at a time, withhold at 7 (built)   3,000         3,000         2 and 9 lost in two of 48
   the same, withhold at 6                            3,000         2,999         lost in 4 of 6 runs

The first withhold gated `offer_valid` after its register and read -190 ps
at the partition's global route (the port's budget leaves no room), so the
built withhold is worked out a cycle ahead and loaded into its own register.
A variant that let a late return go ahead of an aged configuration access
was dropped: a return in every cycle at one bank then starved such an access
indefinitely. With the priorities of Release 1.4, an aged access can add
up to two cycles to a return (Design Specification, section 3.3).

The always-on assertion of the bound fires on a bad input (the block reduced
to the refusal rule and the withhold removed): `return in bank 2 slot 5 not
picked within 8 cycles` in the partition bench's `return_wait` run.

Build
-----

Three partition builds were stopped before this one, each on an RTL change
found at global route or by the bench (the withheld offer's port path, the
assertion's bound, a `ifndef SYNTHESIS` block that the design check rejects,
the bank's priority). The recorded build is one `make part-abstract NUM_CORES=8`
(03:57 to 05:27) and one `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` of
commit 3c7d108 into the same folder (05:45 to 07:17). The disk filled at
07:10, during the top's sign-off run, which stopped in its DRC check, and
the project's own checks at the end of `make signoff` failed for the same
reason. After space was freed, the top's sign-off run (`signoff run
signoff/esch_top.toml -j 8 --record`, 1,267 s) and the own checks (the same
make targets as in `make signoff`) were run again on the same layouts.
Stage times (s):

.. code-block:: text

   esch_part  synth 137  floorplan 40  gpl 205  place 72  cts 123  grt 500  route 2164  final 64  eco 2034
   esch_top   synth 37   floorplan 57  gpl 191  place 85  cts 1088  grt 193  route 1390  final 76  eco 894

The partition fills 58.1% of its core at global placement (56.5% in r36).
Its ECO stage found no timing to repair and ran both rounds on the
clock root's slew alone, which its `repair_design` does not touch.

Partition sign-off
------------------

.. code-block:: text

   SIGNOFF FAIL esch_part (not signed off): 24 passed; failed: clocks; open: mutants, ir, electrical
   FAIL  clocks       port_skew/func/SS/clk_core: 0.09947 ns (at most 0.0625), 384 of 3474 port registers over
   OPEN  electrical   slew/func/FF: 16 pins over; worst clkfeed_5/A 0.4881 ns (at most 0.32)
   OPEN  ir           drop/VSS: 0.38 % (at most 0.3), 2.66 mV at clkroot (77.436, 59.4)
   OPEN  mutants      all: 83.333 % (at least 85), 25 of 30 caught

Setup at SS +19.4 ps, hold at FF +14.2 ps, virus power 25.79 mW, 36,313
synthesized cells. The partition's clock root buffer sits beside the
`clk_core` pin at the east edge and drives 16 feed buffers, a delay buffer
and three bank buffers, each at the centre of its sinks. With this release's
logic the feeds lie up to about 75 um west of the root (clkfeed_0 at 18.5,
3.2 um against 19.6, 14.3 um in r36), and the root net's slew at the feeds'
inputs rose from 320.9 to 488.1 ps at FF. The slow edge also moves the
arrival of the leaf class registers, which fails the port skew, and the
drop under the root buffer rose from 0.305% to 0.38%. All three stand in
signoff/pending; the root needs splitting into a few buffers nearer the
feeds, which means the partition's clock tree built again and the top after
it.

Top
---

The top's clock-tree stage took 1,088 s (2,553 s in r36). Its ECO stage
repaired hold at FF in one round:

.. code-block:: text

   before: FF func setup 257.4 ps, hold -11.8 ps (6 endpoints); SS setup 9.1 ps; TT hold 0.7 ps
   after:  FF func setup 241.7 ps, hold 5.7 ps;  SS setup 29.9 ps, hold 12.8 ps;  TT hold 13.7 ps

The picture is img/esch_top_final_r37.png.

Top sign-off and own checks
---------------------------

.. code-block:: text

   SIGNOFF FAIL esch_top (not signed off): 27 passed; failed: levels; open: mutants
   OPEN  mutants     fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

Setup at SS +29.9 ps, hold at FF +5.7 ps, virus power 160.54 mW, 14,652
synthesized cells. `levels` fails on the partition's FAIL. Of the eight
mutant survivors, four are of the kinds seen since r24 (clock-gate and RAM
enables, RAM read data held), one is the held compare's mask of an invalid
winner, one a tie rule at one node of a subtree, and two are new: a bank
bit of the spare count (which only changes when a cheap block is allowed)
and the reset value of a subtree's registered rot (loaded in the first
cycle after reset, while the entries are empty). The tool row in
signoff/pending lists them.

The project's own checks on the final layouts:

.. code-block:: text

   scan_shift: esch_part PASS / esch_top PASS   (24 chains)
   flat_timing: slow func clk_core setup WNS 36.3 ps, fast func hold WNS 5.7 ps; fast and typical sessions FAIL on view optimism (u_part2/offer_class[1], 7.1 ps at FF)
   summary: esch_part: placed_cells: pass (37803 placed, 0 unplaced)
   check_floorplan: utilization: FAIL (61.3% of the core, allowed 46 to 60%)
   summary: esch_top: all_levels_cells: FAIL (173617 = 22405 + 4 x 37803, 1.51 of the planned 115000, allowed 0.75 to 1.25)
   ir_levels: sum: pass (2.756% (19.29 mV) at 1.25 x virus power, at most 3.0% (21.0 mV))
   clock_power: esch_part PASS (clock network 4.803 mW) / esch_top PASS (5.452 mW)
   bus_hold: 1598 of the 3520 hold buffers lie on the bus_in paths

The floorplan check of the cell summary stopped `make measure` at the
partition; the top's summary, the drop sum, the clock power and the bus
hold were run on their own on the same databases (`make -o
measure-summary-part measure-summary-top`, `make -k measure-ir
measure-clock-power measure-bus-hold`). The floorplan check passes both
levels at their placed stage (the partition at 58.1%); on the clock-tree
database it fails the partition's utilization (60.5%), so `make
check-chains-cts` fails, with its chain items passing. The bad-input cases
of scan shift, the measurements, flat timing, the chain checks and the
hand-off manifest ran and failed as they must.


Not run
-------

- `--release` runs of either level: both have open or failing checks.
- A layout with the partition's clock root split.
- The withhold's look-ahead at aged configuration accesses (Design
  Specification, section 3.3) is derived from the RTL and not shown in a
  run.
