# Dickcissel-ESCH

Dickcissel-ESCH is the weighted-credit consumer selector of a DPU event
scheduler. In every core cycle it pairs the event at the head of its 512-entry
ingress FIFO with the consumer that has the most headroom, debits the event's
cost from the consumer and its tenant group's pool, and takes back credits from
completions. It also carries the DPU's 576-bit packet bus across its area on
the fabric clock. It is built in ASAP7 at 800 MHz as four hardened partitions
(`esch_part`, 192 consumers each) around a spine at the top (`esch_top`).

## Release 1.0

Release 1.0 is commit 80a781e, built from a clean checkout by one
`make signoff NUM_CORES=10` into an empty build folder (run r19, 3 h 23 min).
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

## Release 1.1, in progress

Release 1.1 rebuilds the clock trees of both levels (specification,
section 6.6). It is not made yet: no clean-checkout `make signoff` of one
commit has been run, and Release 1.0 above stays the release. The rework's
second build (run r22) was made with make at eight threads in a clone that
followed commits e2631ee to 6a8782d, each stage rebuilt when the content
of its inputs changed; its figures below are from that build.

- The partition is signed off on the build: its whole run with `--record`
  ends SIGNOFF PASS (28 checks) and its run with `--release` SIGNOFF PASS
  (29 checks).
- The top's whole run in `make signoff` passed 28 checks and failed one,
  record, since runs/signoff.csv then held Release 1.0's figures (cell area
  3,053.3 um2 against 3,189.9 um2). Its whole run with `--record` then
  ended SIGNOFF OPEN on mutants alone (28 checks passed), and
  runs/signoff.csv now holds this build's figures of both levels. At the
  release bars the open row fails, so its `--release` run ends SIGNOFF
  FAIL on mutants alone, with its other 29 checks passing, as in
  Release 1.0.
- Of the project's own checks on the final layouts, scan shift of every
  chain, the clock measurement, the cell summary, the drop sum, the clock
  power, the floorplan and chain checks each passed with their bad-input
  cases. `make flat-timing` failed: flat timing met every target, but the
  partition's views are optimistic against it on some interface paths
  (signoff/pending).

What changed:

- Partition: gates split by location and placed at their sinks' centre,
  fed from a root beside the pin by buffers beside them and sized to drive
  their leaves; each copy of a split gate has its own enable driver; banks
  clocked early from the root; the free registers without the builder's
  delay chain; delay buffers only on branches that arrive early.
- Top: one buffered trunk from the `clk_core` port to a root at the spine's
  centre, below which the partitions' pins and the top's branches split;
  the top's branches balanced to the partitions' registers; setup repaired
  to a 25 ps margin.
- Scan chains re-ordered along the tree in the clock-tree stage, before hold
  repair, behind the port buffers.
- The ECO stage, the views and the cell summary find the trees by tracing
  from the clock ports (`make measure-cases` holds them to a removed and a
  renamed tree); the ECO stage routes again after threshold swaps alone and
  routes the whole design again when its incremental route does not end
  clean; `make measure-clock-power` gives the clock network's power.

The build's figures against Release 1.0 at SS unless stated, from
`make signoff`'s sign-off runs and own checks on the final layouts (run
r22; Release 1.0's clock figures from a rebuild of it that reproduced
r19's).

| Figure | Release 1.0 (r19) | Rework build (r22) | Target |
|---|---|---|---|
| partition insertion (mean), skew | 268.4 ps, 43.6 ps | 238.0 ps, 50.0 ps | 180 ps, 50 ps |
| partitions' clock pins after the `clk_core` port, their slew | 191 to 201 ps, 18 to 20 ps | 180.4 to 188.5 ps, 12.6 to 13.5 ps | 170 ps |
| top `clk_core` insertion (mean), skew | 461.5 ps, 83.1 ps | 397.0 ps, 40.0 ps | 350 ps |
| top `clk_fabric`, `clk_apb` insertion, skew | 254.9 ps, 37.9 ps; 113.7 ps, 15.2 ps | 266.8 ps, 40.2 ps; 115.3 ps, 15.4 ps | |
| common-path credit on the worst interface path | none | 13.6 ps (the trunk) | |
| hold buffers, partition and top | 995 and 5,092 | 575 and 3,258 | 600 and 3,000 |
| clock buffers and gates, partition and top | 600 and 467 | 372 and 464 | |
| placed cells over both levels | 138,701 | 134,543 | 135,500 |
| setup: partition, top (sign-off) | +24.5 ps, +3.5 ps | +37.8 ps, +27.4 ps | +24.5 ps, +15 ps |
| hold: partition, top (sign-off, FF) | +11.1 ps, +5.0 ps | +4.9 ps, +10.2 ps | +5 ps |
| flat timing: setup at SS, hold at FF (func, shift) | +14.8 ps; +5.0 ps, +9.4 ps | +36.9 ps; +6.7 ps, +8.8 ps | +25 ps; +5 ps |
| views against flat timing, 100 worst interface paths | -- | up to 28.4 ps optimistic for hold (outputs, SS), 5.4 ps for setup (FF) | none optimistic |
| virus power, partition and top (goals 24.6 and 156.7 mW) | 24.51 mW, 156.63 mW | 24.54 mW, 155.62 mW | |
| clock network power at TT (`make measure-clock-power`), partition and top | 4.20 mW and 5.50 mW | 3.94 mW and 5.48 mW | |
| drop sum at 1.25 times the virus power | 2.488% | 2.481% | 3% |
| top clock-tree stage | 1,700 s | 1,059 s (beside the partition's sign-off run) | 900 s |

What is open in the rework:

- a clean-checkout `make signoff` of one commit, the README's release
  section with that commit, and the integration notes, which still describe
  Release 1.0;
- the insertion targets (partition 180 ps, pins 170 ps, top 350 ps): the
  partition's latest branch is fed through 49.5 ps of the root's 144 um
  net, and 28 delay buffers bring the other branches up to it; a level of
  buffers under the root saved 4 ps at best (run r22);
  the top's registers are balanced to the partitions' registers, so its
  insertion follows the partition's;
- the hold targets: 3,258 hold buffers at the top against 3,000, and hold
  at FF of +4.9 ps in the partition against +5 ps; no lockup latch was
  inserted, and three shift paths still take three or four hold buffers;
- the top's clock-tree stage took 1,059 s against 15 minutes, beside the
  partition's sign-off run;
- the partition's views against flat timing, path by path (below, and
  signoff/pending).

## Targets and results

The partition's figures come from its whole sign-off run on the release
layout, the top's from the release run's own sign-off of the top, and flat
timing, scan shift, the clock measurement and the drop sum from the
project's own targets at the end of the release run (run r19, layouts built
from commit 80a781e).

| Target (specification) | Measured | Run | Status |
|---|---|---|---|
| Core clock 800 MHz at SS, 5% OCV, setup | partition +24.5 ps, top +3.5 ps at sign-off; flat across both levels +14.8 ps | r19 | met |
| Fabric 1.0 GHz, APB 200 MHz, setup | top +213.3 ps (fabric) and +761.1 ps (APB) at SS in flat timing; met at sign-off | r19 | met |
| Hold at SS, TT and FF, both modes | partition +11.1 ps (FF); top +5.0 ps (FF); flat +5.0 ps (func), +9.4 ps (shift) (FF) | r19 | met |
| One grant and one completion per core cycle, sustained | 100% and 100% (`+test=sustained`, and over the virus window) | r19, bench of both levels | met in RTL and in the gate-level runs |
| About 115,000 placed cells, 20 SRAM macros | 4 x 28,702 (partition) + 23,893 (top) = 138,701, 1.21 times the figure; 16 macros at 192 consumers. The specification (section 7.7) counts them by kind | r19 | open: within the quarter that the consumer range allows, hold, repair and port buffers add about a fifth |
| SLVT at most 32% of cells | partition 16.7%, top 3.7%, 14.5% over both levels | r19 | met |
| Partition outline 1.5:1 at 48%, at most 9,460 um2 | 79.434 x 119.070 um, 9,458.2 um2 | r19 | met |
| Top die at most 64,190 um2, channels at most 12 um | 256.176 x 250.56 um, 64,187.5 um2 (96.23 um spine), channel 11.35 um | r19 | met |
| Pins by edge, east column mirrored | all partition pins east, top pins by interface edge | r19 | met (own floorplan check) |
| Scan chains of one domain, at most 1,000 flops, shift simulation | partition 4 chains of up to 798, top 5 core, 2 fabric, 1 APB; every chain shifts in both levels' final netlists (`make scan-shift`) | r19 | met |
| Clock skew and insertion | partition 268.4 ps mean, 43.6 ps skew at SS; top clk_core 461.5 ps mean, 83.1 ps skew, port registers within 46.7 ps of their clock's mean (limit 62.5 ps); clock-pin slew 25.8 ps (partition) and 23.3 ps (top) at TT | r19 | met |
| Static IR at most 3% at 1.25 x virus power, shared 0.3% partition and 2.1% top | partition 0.123% (VDD) and 0.175% (VSS) at 24.51 mW; top 1.499% (VDD) and 1.815% (VSS) at 156.63 mW; both levels at 1.25 x: 2.488% (`make measure-ir`) | r19 | met |
| Routing layers: partition M6, top M7 | both routed with 0 router violations, nothing above M6 in the partition or M7 at the top | r19 | met |
| DRC and LVS | both pass at both levels | r19 | met |
| Mutants: 26 of 30, 14 of 20 | partition 28 and 18; top 25 and 20 | r19 | partition met; top open (tool row) |
| Coverage 90% of lines and branches | partition 100% and 98.9%, top 99.8% and 99.0% | r19 | met, in continuous integration |

## What is closed and what is open

Closed in the release run:

- the partition's drop: above and below each bank the core M5 straps now
  stop one row from the bank, so that the first rails there have their via
  stacks (0.302% on VSS in r16, 0.175% now), and the partition is signed
  off;
- both levels built by make from a clean checkout in one invocation, with
  the hand-off views (`make handoff`: GDS, LEF with supply pins, Liberty at
  SS, TT and FF, netlists with and without supply pins, SPEF per corner, the
  resolved SDC per mode and corner, a manifest) and the project's own
  checks on the final layouts: flat timing, scan shift of every chain,
  clock measurement, cell counts, the drop sum and the floorplan check, each
  with its bad-input cases;
- the integration notes (doc/integration.rst) and the specification's drop
  budget (section 7.4) carry the release run's figures;
- the top's mutant survivors: each is simulated beside its original unit
  under random legal traffic and resets with no output difference
  (`make mutant-survivors`, in continuous integration), and four
  non-equivalent mutations are caught.

Closed in the passes before (runs r16 to r18): DRC at the banks' supply
pins, the top grid derived from the measured virus power with the hot spots
cleared, hold at the event ports and the slew of long spine wires by the
ECO stage on sign-off's parasitics, flat timing across the levels, the
gate-level runs from all ones and random starts, the bench's memory-bypass,
bank-free and credits-positive checks and the `test_mode` usage assertion,
and the flow's stage hashes.

Closed since the release run, in the flow (runs r20 to r22):

- the ECO stage's stray-register search, the views' tree test and the cell
  summary find the trees by tracing from the clock ports, and each fails
  when a needed tree is missing (review fault C4);
- the ECO stage routes again after a repair of threshold swaps alone, which
  had left nets without wires, and routes the whole design again when its
  incremental route does not end clean;
- the partition's views are compared with flat timing path by path, and the
  clock network's power is measured (`make measure-clock-power`);
- the views written from a placed partition give a clock insertion of 0,
  where they had read data arrivals through the clock gates (872.7 ps);
- the rework's build (r22) signs off the partition, leaves the top open on
  its mutant tool row alone, and meets setup at both levels and flat with
  the margins of the rework.

Open:

- top mutants 25 of 30 against 26 (signoff/pending, a tool row): the five
  survivors change no output in normal use, and the command tries no proof
  at this size; run again with sign-off 1.6d (run r22), the row stays open;
- placed cells 1.21 times the figure of about 115,000 in Release 1.0,
  mostly hold buffers on the packet bus inputs and shift paths
  (specification, section 7.7); 1.17 times in the rework's build;
- Release 1.1 itself (above), with the rework's open targets;
- compared path by path with flat timing (`make flat-timing`), the
  partition's views are up to 28.4 ps optimistic for hold on the
  partition's outputs and up to 5.4 ps for setup at FF, because each output
  has one clock-to-output arc, taken from the late path; no miss is hidden,
  since flat timing holds +6.7 ps of hold at FF, but `make flat-timing`
  fails (signoff/pending, run r22);
- in the ECO stage's make recipe the check loop repeats its log path, and
  the reset guard of the partition's assertions is written in two RTL
  files.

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

On a clean checkout with eight threads it took 26 minutes (commit da23b16),
with a sign-off run beside it on the same machine.

The implementation targets, each of which reruns a stage only when the
content of its inputs changed:

| Target | Result |
|---|---|
| `make part-final` | partition to GDS (synthesis, floorplan, placement, clock tree, global and detailed routing) |
| `make part-eco` | the ECO stage on the routed partition: func mode timed at each corner on the sign-off command's parasitics; where one fails, sizing, buffering and registers moved off clock branches, routed once, and the final stage again |
| `make part-abstract` | partition LEF and Liberty for each corner |
| `make top-final` | top to GDS on the partition's views, with the partition's GDS merged in |
| `make top-eco` | the same ECO stage on the routed top |
| `make top-abstract` | top LEF and Liberty for each corner |
| `make handoff` | GDS, LEF with supply pins, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF at each corner and the resolved SDC of each mode and corner of both levels in build/handoff, with a manifest |
| `make signoff` | both levels to GDS and hand-off, the sign-off command on each level (the partition's beside the top's build, on `PART_SIGNOFF_JOBS` cores), then the scan shift simulation, measurements, flat timing and floorplan checks, with their bad-input cases; the release run took 3 h 23 min at `NUM_CORES=10` |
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
