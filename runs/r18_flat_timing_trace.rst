=========================================================
r18: Partition Views with Derated Checks, Flat Reference
=========================================================

Flat timing of r15 failed setup from the top's open-flag registers into the
partitions' stage 1 (-27.5 ps at SS, 55 endpoints), although the top passed
on the partition's view, and failed hold at the event ports (-27.1 ps at SS)
where the top's own sign-off passed at SS. Both were traced on the r14
partition and the r15 top from the sign-off snapshot, in OpenSTA at one
corner a session.

Setup into stage 1
------------------

The worst flat path runs from `u_pools.half_open[9]` to
`u_part0/g_sub[11].u_subtree.winner_class[1]` through `grp_open[9]`. The
table below follows it term by term at SS. Times are in ps from the clock
edge at `clk_core`, and the view columns time the top on
esch_part_slow.lib.

.. list-table:: half_open[9] to winner_class[1], SS, func
   :header-rows: 1

   * - Term
     - r15 view
     - New view
     - Flat
   * - Launch clock at `half_open[9]/CLK` (late)
     - 492.1
     - 492.1
     - 492.1
   * - Clock to output and top path to `u_part0/grp_open[9]`
     - 294.3
     - 294.3
     - 294.4
   * - Capture clock at `u_part0/clk_core` (early)
     - 162.1
     - 162.1
     - 162.7
   * - Partition tree to `winner_class[1]/CLK` (early, 0.95)
     - in the arc
     - in the arc
     - 222.4
   * - Partition data path from the pin to D (late, 1.05)
     - in the arc
     - in the arc
     - 822.0
   * - Register setup time
     - in the arc
     - in the arc
     - 19.1
   * - Setup arc of the view (flat: data less tree plus setup)
     - 547.1
     - 596.6
     - 618.7
   * - Clock uncertainty
     - 35.0
     - 35.0
     - 35.0
   * - Clock reconvergence credit
     - 0.0
     - 0.0
     - 0.0
   * - Slack
     - +43.7
     - -5.8
     - -27.5

The launch and the capture part at the `clk_core` port (the launch through
`delaybuf_31_clk_core`, the capture through `clkbuf_0_clk_core`), so no
common path is credited in either analysis. The 71.2 ps between the view and
flat lie in the setup arc and the pin's clock arrival:

.. list-table:: Setup arc of grp_open[9], rising, SS
   :header-rows: 1

   * - Part
     - ps
   * - Arc as written (data 758.8, tree 230.8, setup 19.1; no derate, no input slew)
     - 547.1
   * - Late derate on the partition's data path (5% of 758.8)
     - +37.9
   * - Early derate on the partition's tree (5% of 230.8)
     - +11.5
   * - Input slew at the pin (163 ps at the top, 0 in the view)
     - +25.4
   * - Clock-pin slew of the top's BUFx24 (18.8 ps) on the partition's tree
     - -3.1
   * - Flat equivalent
     - 618.7

write_timing_model ignores set_timing_derate (two models written with and
without a 1.5 late derate were identical), and the top's
`set_timing_derate -cell_delay` reaches a view's delay arcs but not its check
arcs. With a late derate of 1.5 on the view's cell alone, the clock-to-output
arc of `offer_valid` rose from 426.4 to 609.1 ps and the setup arc of
`grp_open[9]` stayed at 547.1 ps; `-cell_check` scaled that arc to 820.6 ps.
The view's delay arcs thus get the block's derate from the top, and its check
arcs got none. The 51 ps named at r15 compared the top's worst path (+23.5 ps,
inside the top) with the flat worst; on this one path the gap is 71.2 ps.

The budget of `grp_open` was also overrun. In flat timing at SS the
partition's reference register (`u_part0/u_cfg.bank_wdata[48]`) is clocked
at 448.3 ps, and the flag reaches the pin at 786.5 ps, 338.2 ps later,
against the 300 ps of the partition's constraints. The top's path itself
takes 294.4 ps from its flop's clock. The overrun comes from that flop being
clocked 43.8 ps after the partition's reference. The partition's own slack on
this path at 300 ps is 50.7 ps (45.8 ps on its worst `grp_open` path).

Hold at the event ports
-----------------------

The top's SDC takes each port budget from the register nearest the mean
clock arrival. Flat, the registers of the four partitions were averaged in,
and the reference for `clk_core` became
`u_part2/g_sub[1].u_subtree.g_leaf[9].class_q[1]`, behind the partition's
tree and a clock gate, with an early arrival of 408.1 ps at SS. The top's own
sign-off takes `u_ingress.g_prefetch[1].slot_data[35]` at 436.9 ps.
`ev_data[64]` then reached `u_ingress.port_data[64]` 29 ps earlier than in
the top's sign-off, against the same late capture at 525.4 ps, and no common
path is credited between a reference pin and the capture clock.

Fix
---

flow/scripts/write_abstract.tcl keeps the block's derates in the session.
For every data input and edge it takes the worst setup and hold path, with
and without the derates, and raises the model's check arc by the difference
(late data and early clock for setup, the reverse for hold). Delay arcs stay
underated, since the top's derate already covers them. The formula was
checked against the model: without derates it gives 547.1 ps for
`grp_open[9]`, the value that write_timing_model wrote. Each corner now takes
about two minutes longer.

scripts/flat_timing.tcl disables the inputs of the cells on each partition's
`clk_core` net while the top's SDC is read, so that the reference is taken
among the top's registers as in the top's sign-off, and enables them again.
The partitions' own port budgets do not apply flat, because their paths are
timed through. A new item names each clock's reference and fails if it lies
inside a partition. The run now takes the same references as the top's
sign-off (`u_ingress.g_prefetch[1].slot_data[35]` at SS,
`u_pools.cpl_op_group[3]` at FF).

Results
-------

The views were written from the r14 partition of the snapshot
(6_final.odb, 6_final.spef) by the new script, and the r15 top was timed on
them with the sign-off netlist and parasitics, in a session of OpenSTA that
reads the kit's Liberty (within 0.5 ps of the sign-off reports on the r15
view).

.. code-block:: text

   write_abstract: esch_part slow, 548 check tables raised by the derates, at most 66.8 ps
   write_abstract: esch_part fast, 548 check tables raised by the derates, at most 40.8 ps
   write_abstract: esch_part typical, 548 check tables raised by the derates, at most 50.0 ps
   flat_timing: constraints: clk_core budgets count from u_ingress.g_prefetch[1].slot_data[35]$_DFF_P_/CLK: PASS
   flat_timing: slow    func  clk_core   hold  WNS      1.8 ps  TNS        0.0 ps      0 failing endpoints: PASS
   flat_timing: fast    func  clk_core   hold  WNS    -14.1 ps  TNS     -153.2 ps     27 failing endpoints: FAIL
   flat_timing: typical func  clk_core   hold  WNS     -6.9 ps  TNS      -19.3 ps      5 failing endpoints: FAIL

The table below compares the top on each view with flat timing (func mode).

.. list-table:: Before and after
   :header-rows: 1

   * - Check
     - Top, r15 view
     - Top, new view
     - Flat, before
     - Flat, after
   * - Setup from half_open, SS
     - +43.7 (0)
     - -5.8 (1)
     - -27.5 (55)
     - -27.5 (55)
   * - Setup from half_open, TT
     - +372.9
     - +336.2
     - not run
     - +325.4
   * - Setup from half_open, FF
     - +543.5
     - +513.6
     - +506.1
     - not run
   * - Hold at the event ports, SS
     - +1.9
     - +1.9
     - -27.1 (29)
     - +1.8
   * - Hold at the event ports, TT
     - -7.4 (6)
     - -7.4 (6)
     - not run
     - -6.9 (5)
   * - Hold at the event ports, FF
     - -14.3 (28)
     - -14.3 (28)
     - -24.1 (63)
     - -14.1 (27)

Failing endpoints are in parentheses. Flat setup does not change, because
the flat path was right. The view now reads 21.7 ps better than flat on the
worst path, which is the input slew term. A view of scalar check arcs
cannot follow the slew at the pin, and the view is written without a driver.
The hold misses at the event ports are those of the top's own sign-off
(-14.1 ps at FF, -6.9 ps at TT) and need hold repair at the top.

Input slew at the partition's pins
----------------------------------

The slew term cannot be carried by a scalar check arc, so the partition's
constraints now name the slew that the top must keep at every data input
(`view_input_slew`, 80 ps). The views are written with that transition on
the inputs, so the setup arcs are taken at it; the hold arcs take the
block's derated paths at a slew of 0, since a faster edge shortens hold
paths. Each data input of the view carries the 80 ps as its
`max_transition`, which the top's repair and the sign-off command's
electrical check hold the top to. On the r14 partition the setup arc of
`grp_open[9]` at SS rose from 547.1 ps (r15 view) to 613.5 ps, within
5.2 ps of the flat equivalent at the 163 ps slew that the r15 top delivered,
and its hold arc from 123.7 to 142.9 ps. The budget of `grp_open` is not
changed: the top must now meet the view, which holds the partition's real
paths with their derates at the stated slew.

The rebuilt levels on these views are in r16 (partition) and r17 (top),
with flat timing on them.

Open
----

- The top overran the 300 ps budget of `grp_open` by 38.2 ps at SS in r15.
  The budget was not changed; the views now carry the partition's own paths
  at the stated input slew, and r17 gives the top's arrival on the rebuilt
  levels.
- The new flat item is seen to fail on a bad input
  (`make check-flat-timing-cases`, case flat_timing_part_references). The
  errors of write_abstract.tcl (a falling-edge check, a check arc lowered by
  the derates, a view with no check arc) have not been seen to fail on a bad
  input.
