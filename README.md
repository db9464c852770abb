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
section 6.6). It is not made yet: no clean-checkout `make signoff` run has
been done, and Release 1.0 above stays the release. The flow of the rework
is committed, and one build of each level was made and read at eight
threads (runs r20 and r21, partition at commit dc50883 with its chain
re-order, top at fea0bad on that partition's views).

What changed:

- Partition: gates split by location and placed at their sinks' centre, fed
  from a root beside the pin by buffers beside them, sized to drive their
  leaves; banks clocked early from the root; the free registers without the
  builder's delay chain; delay buffers only on branches that arrive early.
- Top: one buffered trunk from the `clk_core` port to a root at the spine's
  centre, below which the partitions' pins and the top's branches split, and
  the top's branches balanced to the partitions' registers.
- Scan chains re-ordered along the tree in the clock-tree stage, before hold
  repair, behind the port buffers.
- The ECO stage, the views and the cell summary find the trees by tracing
  from the clock ports (`make measure-cases` holds them to a removed and a
  renamed tree); the ECO stage routes again after threshold swaps alone;
  `make measure-clock-power` gives the clock network's power.

The build's figures against Release 1.0, at SS unless stated. Clock
figures are `make measure-clock`'s on the flow's parasitics, the release's
from a rebuild of it that reproduced r19's figures; the top's are before
its ECO stage, and the partition's timing, power and drop come from its
whole sign-off run (runs r20 and r21).

| Figure | Release 1.0 (r19) | Rework build (r20, r21) |
|---|---|---|
| partition insertion (mean), skew, BUFx4 at its pin | 268.4 ps, 43.6 ps | 249.5 ps, 43.7 ps (222.7 ps, 26.4 ps with the root beside the pin, placement wires) |
| partitions' clock pins after the `clk_core` port, their slew | 191 to 201 ps, 18 to 20 ps | 190 to 202 ps, 55 to 62 ps (the partition's pin net, since moved behind a root) |
| top `clk_core` insertion (mean), skew | 461.5 ps, 83.1 ps | 368.6 ps, 43.4 ps |
| top `clk_fabric`, `clk_apb` insertion, skew | 254.9 ps, 37.9 ps; 113.7 ps, 15.2 ps | 261.7 ps, 47.5 ps; 112.1 ps, 11.5 ps |
| hold buffers, partition and top | 995 and 5,092 | 688 and 3,079 (targets 600 and 3,000) |
| clock buffers and gates, partition and top | 600 and 467 | 371 and 443 |
| placed cells over both levels | 138,701 | 134,383 (target 135,500) |
| setup: partition, top | +24.5 ps, +3.5 ps | -9.1 ps (leaf gates' enables), +2.3 ps |
| hold at FF: partition, top | +11.1 ps, +5.0 ps | +13.7 ps, -8.5 ps (three event-port registers, before the ECO stage) |
| flat timing: setup at SS, hold at FF (func, shift) | +14.8 ps; +5.0 ps, +9.4 ps | +3.5 ps; -7.9 ps, -11.3 ps (top before its ECO stage) |
| common-path credit on the worst interface path (SS) | none | 12.2 ps (the trunk) |
| top virus power (goal 156.7 mW), its own clock power | 156.63 mW, 4.69 mW | 155.11 mW, 4.44 mW |
| top drop | 1.815% (VSS) | 1.711% |
| partition virus power (goal 24.6 mW), clock power at its activity | 24.51 mW, 1.82 mW | 24.49 mW, 1.79 mW |
| clock network power at TT (`make measure-clock-power`), partition and top | 4.20 mW and 5.50 mW | 3.90 mW and 5.31 mW |
| partition drop VSS | 0.175% | 0.175% |
| top clock-tree stage (target under 15 minutes) | 1,700 s | 875 s (306 s on the release views with an idle machine) |

What is open in the rework:

- the partition's build misses setup at SS by 9.1 ps on the enables of its
  split leaf gates, which the early gates leave less time, and the sign-off
  command's sdc check fails its BUFx24 clock driver; the driver is back to
  the BUFx4 of every port and a root beside the pin takes the load (commit
  7c80835), which is not yet routed;
- the insertion targets (partition 180 ps, partitions' pins 170 ps, top
  350 ps) are not met in three attempts each (runs r20 and r21);
- the setup targets (top +15 ps on the views and +25 ps flat, partition
  +24.5 ps) are missed: +2.3 ps, +3.5 ps and -9.1 ps, and the top needs its
  ECO stage for hold at FF;
- the hold-buffer targets (600 per partition, 3,000 at the top) are missed
  (688 and 3,079 before the top's ECO stage): at the top 1,087 of the hold
  chains start at `bus_in` ports, whose capture registers have 420 ps of
  setup to spare but whose own fanout has only +22 ps of hold at the median
  (run r21); the cell target of 135,500 is met (134,383);
- the top's ECO stage stopped in its detailed route on a pin without
  access point (DRT-1231), because the stage's retry took the pins from the
  error's text, which names none, so the build's top figures are from
  before that stage; the retry now reads them from the router's log line,
  and a rerun of the stage's repair found the net and routed again, but
  that route ended with 245 violations after 64 passes, so the stage still
  fails there (run r21);
- three shift paths still take three or four hold buffers; no lockup latch
  was inserted;
- a clean-checkout `make signoff` of the release commit, and the integration
  notes, which still describe Release 1.0.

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

Closed since the release run, in the flow (runs r20 and r21):

- the ECO stage's stray-register search, the views' tree test and the cell
  summary find the trees by tracing from the clock ports, and each fails
  when a needed tree is missing (review fault C4);
- the ECO stage routes again after a repair of threshold swaps alone, which
  had left nets without wires;
- the partition's views are compared with flat timing path by path, and the
  clock network's power is measured (`make measure-clock-power`).

Open:

- top mutants 25 of 30 against 26 (signoff/pending, a tool row): the five
  survivors change no output in normal use, and the command tries no proof
  at this size; run again by sign-off 1.6d in continuous integration on
  commit 7c80835, the row stays open;
- placed cells 1.21 times the figure of about 115,000, mostly hold buffers
  on the packet bus inputs and shift paths (specification, section 7.7);
  the top's hold buffers rose from 4,757 (r17) to 5,092;
- the clock trees are long (268 ps in the partition, about 460 ps at the
  top); the rework toward Release 1.1 (above) rebuilds them;
- the top's clock-tree stage of Release 1.0 takes about 28 minutes, nearly
  all in one hold repair on the global route (875 s in the rework's build);
- compared path by path with flat timing (`make flat-timing`), the
  partition's views of Release 1.0 are up to 31.5 ps optimistic for hold on
  the partition's outputs and up to 4.9 ps for setup at FF, because a
  view's clock-to-output comes from the late path alone; no hold miss is
  hidden (lowest flat slack on those paths 59.5 ps), but `make flat-timing`
  fails until the view writer gives the outputs their early path (run r21);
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

On a clean checkout with eight threads it took 31 minutes (commit 7c80835),
with two builds and a sign-off run on the same machine.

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
