# Dickcissel-ESCH

Dickcissel-ESCH is the weighted-credit consumer selector of a DPU event
scheduler. In every core cycle it pairs the event at the head of its 512-entry
ingress FIFO with the consumer that has the most headroom, debits the event's
cost from the consumer and its tenant group's pool, and takes back credits from
completions. It also carries the DPU's 576-bit packet bus across its area on
the fabric clock. It is built in ASAP7 at 800 MHz as four hardened partitions
(`esch_part`, 192 consumers each) around a spine at the top (`esch_top`).

The design is not signed off. The partition is routed and has passed every
check of the sign-off command but its VSS drop (0.303% against 0.3%) and the
mutant score. The top routes globally without overflow since its spine was
widened to 96 um (run r13); it has no detailed routing, GDS or sign-off run
yet. The table of targets below says what is met and what is open.

The RTL is frozen at commit 9a4c967. Later RTL changes need a reason from a
report, a review or a failing test.

![esch_top after placement, run r13: four partitions around the 96 um spine, FIFO macros back to back at its centre](runs/img/esch_top_place.png)

## Targets and results

The layout figures of the partition come from commit 923c2e1 with the ECO of
commit 0678369 (run r11), those of the top from commit 923c2e1 (runs r10 and
r12) and commit 18fae2b (run r13). Bench, coverage and mutant figures come from commit c53f980. Each row
names its run, recorded in runs/.

| Target (specification) | Measured | Run | Status |
|---|---|---|---|
| Core clock 800 MHz at SS, 5% OCV, setup | partition +0.1 ps at sign-off; top +3.3 ps after repair at global route (flow view) | r11, r13 | partition met; top open (not routed in detail) |
| Fabric 1.0 GHz, APB 200 MHz, setup | met after the top's clock tree (flow view) | r12 | open: top not routed |
| Hold at SS and FF | partition +11.9 ps at FF at sign-off; top +15.0 ps after the tree (flow view) | r11, r12 | partition met; top open |
| One grant and one completion per core cycle, sustained | 100% and 100% (`+test=sustained`) | bench, both levels | met in RTL and gate-level simulation of the partition |
| About 115,000 placed cells, 20 SRAM macros | 4 x 28,409 (partition, routed) + 24,782 (top, after the tree) = 138,418, 1.20 times the figure; 16 macros at 192 consumers | r11, r12 | open: hold buffers (top 6,349 in r12, 6,287 in r13) and scan add about 20% |
| Partition cells nearest 25,000 at first synthesis | 27,603 at 192 consumers (35,054 at 256) | r01, r11 | met |
| SLVT at most 32% of cells | partition 14.9% (`make measure-summary-part`), top 3.8% | r11, r12 | met |
| Partition outline 1.5:1 at 48% | 79.434 x 119.070 um (1:1.499, die area 9,458.2 um2), 47.5% at global placement, 50.7% routed | r03, r11 | met at placement |
| Top die and channels at most 12 um | 256.176 x 250.56 um (die area 64,187.5 um2; 96.23 um spine), channel 11.35 um | r13 | met |
| Pins by edge, east column mirrored | all partition pins east, top pins by interface edge | r11, r04 | met (own floorplan check) |
| Scan chains of one domain, at most 1,000 flops, shift simulation | partition 4 x 798 (797 in one), top 5 core, 2 fabric, 1 APB; every chain shifts (`make scan-shift`) on the routed partition and on the top after its tree with the routed partition inside | r11, r12 | met; the top's final netlist does not exist yet |
| Clock skew and insertion | partition 269 ps mean, 50.6 ps skew at SS, port registers within 30 ps; top after the tree (placement wires): `clk_core` mean 465.6 ps, the partitions' registers -12.1 to +6.6 ps from it, 75.7 ps skew over both levels; 36 `bus_out` registers up to 58.9 ps from the fabric mean (`make measure-clock`) | r11, r12 | partition met; top open: bus port registers beyond 30 ps, partition clock pins' slew 87 to 120 ps at SS |
| Static IR at most 3% at 1.25 x virus power, 0.3% partition and 2.1% top | partition 0.274% (VDD) and 0.303% (VSS) at 23.05 mW; top grid estimate 10.29/10.70 mV against 14.7 mV at the first 90 mW figure | r11, r13 | open: partition VSS over its share; top not analysed on a layout |
| Routing layers: partition M6, top M7 | partition routed to M6, 0 violations | r11 | partition met; top not routed |
| DRC and LVS | partition: both pass (LVS traces metal to cell pins; the kit has no LVS deck) | r11 | partition met; top open |
| Mutants: 26 of 30, 14 of 20 | top 23 and 19, partition 25 and 18 | bench, c53f980 | open, listed in signoff/pending |
| Coverage 90% of lines and branches | top 99.8% and 98.2%, partition 100% and 97.3% | bench, c53f980 | met, in continuous integration |

## What is closed and what is open

Closed:

- specification (doc/plan.rst), interface description (doc/interface.rst) and
  review table (doc/design_review.rst);
- RTL of both levels at full size, frozen at commit 9a4c967;
- self-checking bench with twelve runs, written from the specification, which
  passes `signoff run --only lock,design,bench,coverage` at both levels, and
  the four-state reset check in Icarus;
- scan chains stitched by the project's scripts and grouped by clock branch,
  with a shift simulation of every chain of both levels (`make scan-shift`,
  seen to fail on a chain one flop short);
- clock trees with the memories' clock pins on the register tree, the port
  budgets read again after the tree, and the top's tree balanced to the
  partition's insertion delay from its timing view;
- the partition routed to GDS with a threshold-swap ECO on the routed
  database (`make part-eco`), and its whole sign-off run (r11);
- partition timing views for each corner, each in a session of its own and
  without a driving cell (`make part-abstract`);
- the project's own measurements of clock trees, SLVT share, cell counts and
  the sum of both levels' drops (`make measure`), each seen to fail on a bad
  input (`make measure-cases`).

Open:

- the top: global routing overflowed in the spine's macro zone (runs/r12)
  until the spine was widened to 96 um (runs/r13). Hold repair at global
  route then ran for over 40 minutes of incremental routes. The top has no
  detailed routing, GDS, hand-off views or sign-off run yet, and neither flat timing
  (`make flat-timing`), the top's drop map nor the sum of the levels' drops
  has run on a routed top;
- the partition's VSS drop, 0.303% against its 0.3% share, at clock leaf
  buffers beside the bank pins (signoff/pending, runs/r11);
- the partition draws 23.05 mW at the virus window, about 50% above the
  estimate that sized the top grid (doc/plan.rst, section 7.4), so the top's
  drop estimate of 9.32/11.18 mV is low;
- mutants below the bar at both levels (signoff/pending);
- placed cells 20% above the figure of about 115,000, mostly hold buffers
  after the clock trees;
- the bank clock pins hang on leaves of the clock-gate tree and are clocked
  65 to 74 ps ahead of the registers' mean (hold repair covers it);
- the offer registers' `take_valid` paths stay about nine gates deep after
  synthesis, which merges the final select of the restructured offer stage
  into the offer logic; the partition meets setup by 0.1 ps after its ECO;
- a probe of the bench found that with all traffic on one bank, one indirect
  word read costs four grants, where the interface description (section 6.2)
  says an access costs at most one; whether that statement covers this load
  is not settled, and no bench check holds it;
- a buffering ECO on the routed database (new cells and rerouted nets) was
  tried once in a scratch copy and stopped; only threshold swaps are in the
  flow;
- the timing exception on `test_mode` rests on the usage rule stated in the
  interface description; no simulation checks it (doc/plan.rst, section 6.5).

## Building and testing

The test command, which continuous integration runs on a clean checkout:

    make ci

It runs, in this order:

- the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants`
  checks on both levels,
- the four-state reset check in Icarus (`make xcheck`),
- the partition from synthesis through global placement, held to the flow
  checks (unconstrained endpoints, constraints that match nothing, illegal
  macros, unconnected supply pins) and to the floorplan and scan targets,
- `signoff run --early` on the placed partition and on the top synthesized on
  the placed partition's views.

On a clean checkout with eight threads it took 23 minutes (commit 0678369),
with other runs on the machine.

The implementation targets, each of which reruns a stage only when the
content of its inputs changed:

| Target | Result |
|---|---|
| `make part-final` | partition to GDS (synthesis, floorplan, placement, clock tree, global and detailed routing) |
| `make part-eco` | threshold swaps on the routed partition, judged on the sign-off command's parasitics, and the final views again |
| `make part-abstract` | partition LEF and Liberty for each corner |
| `make top-final` | top to GDS on the partition's views |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of both levels in build/handoff |
| `make signoff` | both levels to GDS and hand-off, the sign-off command on each level, then the scan shift simulation, measurements, flat timing and floorplan checks, with their bad-input cases |
| `make scan-shift`, `make measure`, `make flat-timing` | the project's own checks, each also with its `-case` or `-cases` target |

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
| doc/ | specification, interface description, review table |
| runs/ | run table and run records |
| tests/cases/ | inputs that the project's own checks must reject |
