# Dickcissel-ESCH

Dickcissel-ESCH is the weighted-credit consumer selector of a DPU event
scheduler. In every core cycle it pairs the event at the head of its 512-entry
ingress FIFO with the consumer that has the most headroom, debits the event's
cost from the consumer and its tenant group's pool, and takes back credits from
completions. It also carries the DPU's 576-bit packet bus across its area on
the fabric clock. It is built in ASAP7 at 800 MHz as four hardened partitions
(`esch_part`, 192 consumers each) around a spine at the top (`esch_top`).

## Release 1.1

Release 1.1 is commit c652709, built from a clean checkout by one
`make signoff NUM_CORES=8` into an empty build folder (run r23, 3 h 17 min).
It rebuilds the clock trees of both levels (specification, section 6.6)
with the RTL and the bench of Release 1.0. Every figure in this section
comes from that run, except where a row names run r24 (measurements made
on its layouts afterwards, and the mutant check run on its own) or run
r25 (both levels rebuilt from 2c1337c on a replaced machine) or run r26
(both levels built with the ECO stage of 6bea4ce, after the release). The
commits after c652709 add the measurement `make measure-bus-hold` (part of
`make measure`), lockup-latch scripts that the flow does not yet use, an ECO
check loop that names each log once (the same commands), and documents.
Three change a stage of the build, after the release (the third,
1e02cb7, below). Commit 6bea4ce made the ECO stage's check fail below
+5 ps of hold and its repair session
take the tree builder's non-default rules off the clock nets before it
routes; the layouts of run r26 were built with it. Commit d686150 took
the +5 ps check back out, because the top built in r26 then missed hold
(below), and kept the rules taken off. A build of d686150 was not run:
its partition's ECO stage then repairs nothing, as in the release, and
its top's repair is routed with the rules off, which r26 routed clean on
another layout of the top.

Commit 1e02cb7 changes the views, the top's constraints and the ECO stage
again, and was built from a clean checkout by one `make signoff` (run r27,
3 h 23 min); it is not a release. The partition's views take the 13 ps
clock slew that the top's pin buffers deliver, the top's SDC derates the
view's cell delays to 0.86 early and 1.06 late (each output has one
clock-to-output arc, taken from the late path), the ECO check fails below
+5 ps of hold again, and the ECO stage repairs in up to two rounds with
only the failing corners loaded. In r27 `make flat-timing` passed in every
session, so the views read no interface path optimistic, and the partition
signed off (SIGNOFF PASS, 29 checks) with +10.3 ps of hold at FF. But the
top's sign-off run ended SIGNOFF FAIL: 11 register clock pins behind
`u_ingress.buffer_clk` had up to 69.3 ps of clock slew at TT against the
limit of 60 ps (the tree came out so before the ECO stage), and the
mutant tool row stays open. Against this release the top also read
+3.6 ps of hold at FF, +19.8 ps of setup, 3,893 hold buffers and a
`clk_core` insertion of 448.0 ps (its partitions' pins 215.2 to 228.6 ps),
and the partition +26.8 ps of setup (runs/r27_views_and_eco.rst). The
commits after 1e02cb7 change documents and one comment in the top's SDC.

- The partition `esch_part` is signed off: its whole run in `make signoff`
  ended SIGNOFF PASS with 29 checks passed (its figures within 2% of those
  recorded from r22), and its run with `--release` on the same layout
  ended SIGNOFF PASS with 29.
- The top `esch_top` is not signed off. Its whole run in `make signoff`
  ended SIGNOFF OPEN on mutants alone, with 29 checks passed, the record
  among them. The open item is the mutant check's tool row of Release 1.0
  (signoff/pending); run again on its own with sign-off 1.6d (r24, 643 s),
  it caught 25 of 30 as before. At the release bars the open row fails, so
  the top's `--release` run ended SIGNOFF FAIL on mutants alone, with its
  other 29 checks passing, as in Release 1.0.
- Of the project's own checks on the final layouts, scan shift of all 24
  chains, the clock measurement, the cell summary, the drop sum, the clock
  power, the floorplan and chain checks and the hand-off manifest passed,
  each with its bad-input cases. `make flat-timing` failed: flat timing met
  every target, but path by path the partition's views are optimistic
  against it on some interface paths (listed below; its row in
  signoff/pending was taken out once run r27 passed the check).
  `make signoff` therefore ended with an error, on `make flat-timing` alone.

![esch_top routed: four partitions around the 96 um spine, FIFO and pool macros at its centre (run r22; the picture drawn from r23's database is byte-identical)](runs/img/esch_top_final_r22.png)

What changed against Release 1.0:

- Partition: gates split by location and placed at their sinks' centre,
  fed from a root beside the pin by buffers beside them and sized to drive
  their leaves; each copy of a split gate has its own enable driver; banks
  clocked early from the root; the free registers without the builder's
  delay chain; delay buffers only on branches that arrive early.
- Top: one buffered trunk from the `clk_core` port to a root at the spine's
  centre, below which the partitions' pins and the top's branches split, so
  every path between the top and a partition shares the trunk; the top's
  branches balanced to the partitions' registers; setup repaired to a
  25 ps margin.
- Scan chains re-ordered along the tree in the clock-tree stage, before hold
  repair, behind the port buffers, and the chain checks run on the database
  after the tree.
- The ECO stage, the views and the cell summary find the trees by tracing
  from the clock ports; the ECO stage routes again after threshold swaps
  alone and routes the whole design again when its incremental route does
  not end clean; `make measure-clock-power` gives the clock network's power.

The release's figures against Release 1.0, at SS unless stated:

| Figure | Release 1.0 (r19) | Release 1.1 (r23) | Target |
|---|---|---|---|
| partition `clk_core` insertion (mean), skew | 268.4 ps, 43.6 ps | 238.0 ps, 50.0 ps | 180 ps, 50 ps |
| partitions' clock pins after the `clk_core` port, their slew | 191 to 201 ps, 18 to 20 ps | 180.4 to 188.5 ps, 12.6 to 13.5 ps | 170 ps |
| top `clk_core` insertion (mean), skew | 461.5 ps, 83.1 ps | 397.0 ps, 40.0 ps | 350 ps |
| top `clk_fabric` insertion (mean), skew | 254.9 ps, 37.9 ps | 266.8 ps, 40.2 ps | |
| top `clk_apb` insertion (mean), skew | 113.7 ps, 15.2 ps | 115.3 ps, 15.4 ps | |
| common-path credit on the worst interface path | none (paths part at the port) | 13.6 ps (the trunk) | |
| hold buffers, partition and top | 995 and 5,092 | 575 and 3,258 | 600 and 3,000 |
| placed cells, partition and top | 28,702 and 23,893 | 28,125 and 22,043 | |
| placed cells over both levels | 138,701 | 134,543 | 135,500 |
| setup: partition, top (sign-off) | +24.5 ps, +3.5 ps | +37.8 ps, +27.4 ps | +24.5 ps, +15 ps |
| hold at FF: partition, top (sign-off, both modes) | +11.1 ps, +5.0 ps | +4.9 ps, +10.2 ps | +5 ps |
| flat timing: setup at SS; hold at FF, func and shift | +14.8 ps; +5.0 ps, +9.4 ps | +36.9 ps; +6.7 ps, +8.8 ps | +25 ps; +5 ps |
| views against flat timing, 100 worst interface paths | not compared | up to 28.4 ps optimistic for hold (outputs, SS), 5.4 ps for setup (FF) | none optimistic |
| virus power, partition and top | 24.51 mW, 156.63 mW | 24.54 mW, 155.62 mW | 24.6 mW, 156.7 mW (locked goals) |
| clock network power at TT (`make measure-clock-power`), partition and top | 4.20 mW, 5.50 mW | 3.94 mW, 5.48 mW | |
| drop sum at 1.25 times the virus power | 2.488% | 2.481% | 3% |
| top clock-tree stage | 1,700 s | 1,199 s (1,059 s in r22) | 900 s |
| packet bus inputs' hold need at FF (`make measure-bus-hold`), median and range | 35.2 ps, 6.9 to 54.7 ps | 32.6 ps, 10.5 to 54.2 ps (r24, on r23's layouts) | |

Placed cells by kind, from the cell summary (`make measure-summary`) of each
level's final layout. Release 1.0's were counted by the same script on a
rebuild of it whose clock figures reproduced r19's.

| Kind | Partition, 1.0 | Partition, 1.1 | Top, 1.0 | Top, 1.1 |
|---|---|---|---|---|
| logic | 22,203 | 22,214 | 9,939 | 9,939 |
| flops | 3,191 | 3,191 | 3,391 | 3,391 |
| latches | 0 | 0 | 0 | 0 |
| clock buffers and gates | 600 | 372 | 469 | 464 |
| hold buffers | 995 | 575 | 5,092 | 3,258 |
| repair buffers | 1,297 | 1,357 | 3,246 | 3,236 |
| port buffers | 224 | 224 | 1,564 | 1,563 |
| tie cells | 192 | 192 | 192 | 192 |
| placed cells | 28,702 | 28,125 | 23,893 | 22,043 |

Targets of the rework that the release misses, each after the attempts
listed, with its best figure and what limits it:

- Partition insertion 180 ps (238.0 ps): gates split and placed at their
  sinks' centre (r20), each copy of a split gate given its own enable
  driver (r22), and the root's net split under two or four buffers by
  location (trials in r22, 249.6 and 276.4 ps against 253.5 ps on the
  latest branch). The latest branch is bank 2's leaf gate, fed through
  49.5 ps of the root's 144 um net; 28 delay buffers bring the other
  branches up to it.
- Partitions' clock pins 170 ps after the port (180.4 to 188.5 ps): the
  pins fed from the trunk's root through one buffer a side and one beside
  each pin (r21, t5: 189 to 193 ps), from the root directly (t6: 182 to
  200 ps), and the trunk of r22. About 62 ps is the unbuffered wire from
  the port to the root.
- Top `clk_core` insertion 350 ps (397.0 ps): the top's registers are
  balanced to the partitions' registers, so the figure is the pins' arrival
  plus the partition's insertion, less the balance's share; it follows the
  two misses above.
- Top hold buffers 3,000 (3,258): chains re-ordered along the tree (r20,
  r21), the trunk shared by every path between the levels (r21, r22), and
  lockup latches on shift paths with more than two hold buffers (r24, one
  latch in place of five buffers at the top; not in this release). 1,819
  of the 3,258 lie on the packet bus inputs (`make measure-bus-hold`, r24),
  whose hold need the rework hardly changed (35.2 to 32.6 ps median).
- Partition hold at FF +5 ps (+4.9 ps in this release, on the path from
  `scan_in[0]` to the first flop of chain 0). After the release, run r26
  traced it: every path loses about 8 ps between the flow's repair on the
  global route and the extracted layout, and the inputs lose 1.94 ps more
  because the flow, with several corners loaded, counts their budgets
  from another reference register than sign-off does at FF alone. Of the
  attempts, the ECO stage held to +5 ps could not route its 8 hold buffers
  (r24: 210 markers; r26: the markers lie between the tree's clock nets,
  which carry the tree builder's double-spacing rule, and the rails, and
  routing those nets again made 639); hold budgets counted as sign-off
  counts them gave +2.5 ps and 703 hold buffers (r26, not kept); and the
  ECO stage with the rules taken off the clock nets before its route
  routed the 8 buffers with 0 violations and read +8.7 ps at FF, with
  setup at SS unchanged at +37.8 ps; the partition's whole sign-off run
  on that layout ended SIGNOFF PASS with 29 checks (r26, commit 6bea4ce,
  after the release). But the top built on that partition in the same
  run read +0.8 ps at FF after its ECO stage, and flat timing -8.6 ps of
  hold in shift at FF, both on the event input `ev_data[27]`, so the +5 ps
  check was taken back out (d686150; listed under Open below). In run
  r27 (commit 1e02cb7, not a release) the check is back and the repair
  reads FF alone: the partition read +10.3 ps at FF and signed off, at
  +26.8 ps of setup (a hold buffer now sits on its worst input at SS), but
  its top read +3.6 ps at FF after two rounds.
- Top clock-tree stage 900 s (1,199 s beside the partition's sign-off run
  and two trial runs; 1,059 s in r22 beside the sign-off run alone): most
  of it is the hold repair on the global route (946 s in r22). Release 1.0
  took 1,700 s. Built again at eight threads with no other run beside it
  (run r25, commit 2c1337c, same flow as the release), the stage took
  826 s: this one run met the target with the machine given to the build
  alone, and the release's figure stands. In run r27 (not a release) it
  took 578 s beside the partition's sign-off run.
- Views against flat timing: each partition output has one clock-to-output
  arc, written from the block's late path, which the top also reads for
  hold, and the views were written with no slew on the clock pin
  (run r23). The constraints of commit 1e02cb7 cover both, and
  `make flat-timing` passed on the layouts of run r27, which are not
  released.
- No lockup latch in this release: three shift paths between leaves in the
  partition keep three hold buffers in series, and one at the top five
  (run r23). A trial that puts latches in their place is recorded in
  run r24. On the layouts of run r27 the top has no shift path with more
  than two hold buffers in series, and the partition the same three.

## Release 1.0

Release 1.0 is commit 80a781e, built from a clean checkout by one
`make signoff NUM_CORES=10` into an empty build folder (run r19, 3 h 23 min).
It stays buildable: a clean checkout of that commit and the same command
into an empty build folder rebuild it.
Every figure below comes from that run, or from the whole sign-off runs that
followed it on the same layouts, and each row names its run.

- The partition `esch_part` is signed off: its whole run with `--record`
  and its run with `--release` both end SIGNOFF PASS. The release run's own
  sign-off of the partition ended FAIL only because signoff/pending still
  listed the drop that the new layout clears; the row was then removed.
- The top `esch_top` is not signed off. Its whole run ends SIGNOFF OPEN on
  one check, mutants (25 of 30 caught against a bar of 26). The five
  survivors change no output in normal use, and the sign-off command tries
  no equivalence proof at this size, so the item stands in signoff/pending
  as a tool row; `make mutant-survivors` stands in for the proof with
  side-by-side simulation. At the release bars an open item fails, so the
  top's `--release` run ends SIGNOFF FAIL on that one check, with its other
  29 checks passing.
- Setup and hold are met in both modes at every corner, at both levels and
  in flat timing across them. Both levels pass DRC, LVS, gate-level runs,
  equivalence and their drop shares, and the sum of both levels' drops is
  2.488% at 1.25 times the virus power against 3%.

The RTL was frozen at commit 9a4c967 and reopened once, at b40e847, for the
reasons in run r16 (assertions that judged state before their reset, and a
synthesis cone on `take_valid`). It has not changed since.

![esch_top routed in the release run r19: four partitions around the 96 um spine, FIFO and pool macros at its centre](runs/img/esch_top_final_r19.png)

## Targets and results

The figures are those of Release 1.1 (run r23, layouts built from commit
c652709): the partition's from its whole sign-off run in `make signoff`,
the top's from the release run's own sign-off of the top, and flat timing,
scan shift, the clock measurement and the drop sum from the project's own
checks at the end of that run.

| Target (specification) | Measured | Run | Status |
|---|---|---|---|
| Core clock 800 MHz at SS, 5% OCV, setup | partition +37.8 ps, top +27.4 ps at sign-off; flat across both levels +36.9 ps | r23 | met |
| Fabric 1.0 GHz, APB 200 MHz, setup | top +225.4 ps (fabric) and +715.7 ps (APB) at SS in flat timing; met at sign-off | r23 | met |
| Hold at SS, TT and FF, both modes | partition +4.9 ps (FF); top +10.2 ps (FF); flat +6.7 ps (func), +8.8 ps (shift) (FF) | r23 | met |
| One grant and one completion per core cycle, sustained | 100% and 100% (`+test=sustained`, and over the virus window) | r23, bench of both levels | met in RTL and in the gate-level runs |
| About 115,000 placed cells, 20 SRAM macros | 4 x 28,125 (partition) + 22,043 (top) = 134,543, 1.17 times the figure; 16 macros at 192 consumers. The specification (section 7.7) counts them by kind | r23 | open: within the quarter that the consumer range allows, hold, repair and port buffers add about an eighth |
| SLVT at most 32% of cells | partition 16.8%, top 4.1%, 14.7% over both levels | r23 | met |
| Partition outline 1.5:1 at 48%, at most 9,460 um2 | 79.434 x 119.070 um, 9,458.2 um2 | r23 | met |
| Top die at most 64,190 um2, channels at most 12 um | 256.176 x 250.56 um, 64,187.5 um2 (96.23 um spine), channel 11.35 um | r23 | met |
| Pins by edge, east column mirrored | all partition pins east, top pins by interface edge | r23 | met (own floorplan check) |
| Scan chains of one domain, at most 1,000 flops, shift simulation | partition 4 chains of up to 798, top 5 core, 2 fabric, 1 APB; every chain shifts in both levels' final netlists (`make scan-shift`) | r23 | met |
| Clock skew and insertion | partition 238.0 ps mean, 50.0 ps skew at SS; top clk_core 397.0 ps mean, 40.0 ps skew, port registers within 27.2 ps of their clock's mean in the partition (limit 62.5 ps) and at the top within 18.8 ps (clk_core, limit 62.5 ps), 22.7 ps (clk_fabric, limit 50 ps) and 9.0 ps (clk_apb, limit 250 ps); clock-pin slew 25.1 ps (partition) and 26.6 ps (top) at TT | r23 | met |
| Static IR at most 3% at 1.25 x virus power, shared 0.3% partition and 2.1% top | partition 0.186% (VDD) and 0.223% (VSS) at 24.54 mW; top 1.491% (VDD) and 1.762% (VSS) at 155.62 mW; both levels at 1.25 x: 2.481% (`make measure-ir`) | r23 | met |
| Routing layers: partition M6, top M7 | both routed with 0 router violations, nothing above M6 in the partition or M7 at the top | r23 | met |
| DRC and LVS | both pass at both levels | r23 | met |
| Mutants: 26 of 30, 14 of 20 | partition 28 and 18; top 25 and 20 | r23 | partition met; top open (tool row) |
| Coverage 90% of lines and branches | partition 100% and 98.9%, top 99.8% and 99.0% | r23 | met, in continuous integration |

## What is closed and what is open

Closed in Release 1.1 (runs r20 to r23):

- the clock trees of both levels rebuilt: the partition's gates placed at
  their sinks and fed early, the top's paths to and from the partitions on
  one shared trunk with its common-path credit, and the cost of Release
  1.0's trees taken back as the table above shows (hold buffers, placed
  cells, setup margin at the top, clock power);
- the scan chains re-ordered along the tree before hold repair, behind the
  port buffers, with the chain checks on the database after the tree
  (review fault C3);
- the ECO stage's stray-register search, the views' tree test and the cell
  summary find the trees by tracing from the clock ports, and each fails
  when a needed tree is missing (review fault C4);
- the ECO stage routes again after a repair of threshold swaps alone, which
  had left nets without wires, and routes the whole design again when its
  incremental route does not end clean;
- the partition's views are compared with flat timing path by path, the
  clock network's power is measured (`make measure-clock-power`), and the
  packet bus inputs' hold need (`make measure-bus-hold`, after the release
  commit);
- the views written from a placed partition give a clock insertion of 0,
  where they had read data arrivals through the clock gates (872.7 ps).

Closed in Release 1.0 and the passes before it (runs r16 to r19): the
partition's drop, DRC at the banks' supply pins, the top grid derived from
the measured virus power, hold at the event ports and the slew of long
spine wires by the ECO stage on sign-off's parasitics, flat timing across
the levels, the gate-level runs from all ones and random starts, the
hand-off views and the project's own checks on the final layouts, and the
top's mutant survivors simulated beside their original units
(`make mutant-survivors`).

Open:

- top mutants 25 of 30 against 26 (signoff/pending, a tool row): the five
  survivors change no output in normal use, and the command tries no proof
  at this size; run again with sign-off 1.6d (runs r24, r25, r26 and in
  r27's whole top run, 25 of 30 each time), the row stays open;
- compared path by path with flat timing (`make flat-timing`), Release
  1.1's partition views are up to 28.4 ps optimistic for hold on the
  partition's outputs at SS and up to 5.4 ps for setup at FF, because each
  output has one clock-to-output arc, taken from the late path, and the
  views had no clock slew; no miss is hidden, since flat timing holds
  +6.7 ps of hold at FF, but `make flat-timing` fails (run r23). The
  constraints of commit 1e02cb7 end it (`make flat-timing` passed in run
  r27), so signoff/pending no longer lists it;
- the top built by commit 1e02cb7 (run r27) fails sign-off's clock-pin
  slew limit at TT (69.3 ps against 60 ps on 11 pins behind
  `u_ingress.buffer_clk`; r27 ended SIGNOFF FAIL on it, and it is now a
  row of signoff/pending, so the same run would end OPEN, which is not a
  sign-off), reads +3.6 ps of hold at FF after two ECO
  rounds (the second, with FF alone, put its one buffer on another path),
  and its trunk reaches the partitions' pins about 35 ps later than
  Release 1.1's; the trunk's first net and the worst leaf net detour about
  40 um around the spine's centre. Routing the top's clock nets from M5 up
  instead of M4 (trial r28, not committed) brought the pins 25 to 31 ps
  earlier on the routed layout before any ECO and left 5 clock pins over
  60 ps at TT there besides the one the ECO stage moves (r27: 11), but
  tripled the clock-tree stage's repair (stage 1,982 s); it went no
  further than detailed routing;
- the rework's targets that Release 1.1 misses (listed in its section
  above): insertion of both levels, the top's hold buffers, the
  partition's hold at FF, the top's clock-tree stage time, and lockup
  latches; of these, the partition's hold at FF read +8.7 ps in run r26
  with the ECO stage of commit 6bea4ce (its whole sign-off run: SIGNOFF
  PASS), but the top built on that partition read +0.8 ps at FF after its
  one ECO repair round (Release 1.1: +10.2 ps) and flat timing -8.6 ps of
  hold in shift at FF, on the event input `ev_data[27]`, whose budget the
  repair session counts from another reference register than sign-off
  does at FF alone (the top's whole sign-off run there ended SIGNOFF OPEN
  on its mutant tool row alone); the +5 ps check was taken back out
  (d686150); commit 1e02cb7 brought it back with repair rounds that load
  only the failing corners, and in run r27 the partition met it (+10.3 ps)
  and the top did not (+3.6 ps);
- placed cells 1.17 times the figure of about 115,000, mostly hold buffers
  on the packet bus inputs and repair and port buffers (specification,
  section 7.7);
- the reset guard of the partition's assertions is written in two RTL
  files (the rework changes no RTL). The ECO check loop's repeated log
  path is mended (commit f3e40ed), and so is the parasitics step's
  (commit 6bea4ce).

## Building and testing

The test command, which continuous integration runs on a clean checkout:

    make ci

It runs, in this order:

- the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants`
  checks on both levels,
- the clock-gate runs and the bench's bad inputs (`make bench-own`),
- the four-state reset check in Icarus (`make xcheck`),
- the top's mutant survivors beside their original units (`make mutant-survivors`),
- the partition from synthesis through global placement, held to the flow
  checks (unconstrained endpoints, constraints that match nothing, illegal
  macros, unconnected supply pins) and to the floorplan and scan targets,
- `signoff run --early` on the placed partition and on the top synthesized on
  the placed partition's views.

On a clean checkout with eight threads, an empty HOME and no other run beside
it, `bash .ci/run` took 23 minutes (commit d9b64a6); on commit 1f1c74b,
beside a build of the top at eight threads, it passed in 24 minutes, on
commit d7572cb, beside the last of the project's own checks, in 22
minutes, and on commit 1e02cb7, beside the partition's build of run r27,
in 26 minutes.

The implementation targets, each of which reruns a stage only when the
content of its inputs changed:

| Target | Result |
|---|---|
| `make part-final` | partition to GDS (synthesis, floorplan, placement, clock tree, global and detailed routing) |
| `make part-eco` | the ECO stage on the routed partition: func mode timed at each corner on the sign-off command's parasitics, failing below +5 ps of hold; where one fails, sizing, buffering and registers moved off clock branches with the failing corners loaded, routed once with the clock tree's non-default rules taken off, and the final stage again, in up to two rounds |
| `make part-abstract` | partition LEF and Liberty for each corner |
| `make top-final` | top to GDS on the partition's views, with the partition's GDS merged in |
| `make top-eco` | the same ECO stage on the routed top |
| `make top-abstract` | top LEF and Liberty for each corner |
| `make handoff` | GDS, LEF with supply pins, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF at each corner and the resolved SDC of each mode and corner of both levels in build/handoff, with a manifest |
| `make signoff` | both levels to GDS and hand-off, the sign-off command on each level (the partition's beside the top's build, on `PART_SIGNOFF_JOBS` cores), then the scan shift simulation, measurements, flat timing and floorplan checks, with their bad-input cases; Release 1.1's run took 3 h 17 min at `NUM_CORES=8`, Release 1.0's 3 h 23 min at `NUM_CORES=10` |
| `make scan-shift`, `make measure`, `make flat-timing`, `make bench-own` | the project's own checks, each also with its `-case` or `-cases` target or bad inputs; `make measure` includes the clock network's power, and `make flat-timing` compares the partition's views with flat timing path by path over the 100 worst interface paths |
| `make check-chains-cts` | the chain checks on both levels' databases after the clock tree, where the chains are re-ordered |
| `make mutant-survivors` | the top's mutant survivors, each simulated beside its original unit under random legal traffic and resets with no output difference allowed, and bad-input mutations that must differ |

Other targets: `make top-ir-estimate` checks the top grid's static drop at
the estimated virus power before placement and that the feed points in
signoff/esch_top.sources.toml are current, `make check-floorplan` and
`make check-floorplan-cases` hold both placed levels to the floorplan and
scan targets, `make part-size-check` builds the partition's floorplan at 320
consumers, `make xcheck` runs the four-state reset check and `make pictures`
draws the layout pictures.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and
OpenROAD-flow-scripts with the asap7 platform (`FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog and Python 3. `scripts/install_deps.sh`
installs the Debian packages that the scripts use and fails when a tool is
missing. Only SIGNOFF PASS from `signoff` counts as signed off.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL: `esch_pkg`, wrappers in lib/, partition in part/, top in top/, SRAM models in macros/ |
| tb/ | self-checking testbench `esch_tb`, reference model, four-state reset check |
| constraints/ | SDC of each level, modes `func` and `shift` |
| flow/ | OpenROAD-flow-scripts settings and Tcl hooks by level and stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configurations, locked limits, pending items |
| doc/ | specification, interface description, integration notes, review table |
| runs/ | run table and run records |
| tests/cases/ | inputs that the project's own checks must reject |
