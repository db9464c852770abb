# Dickcissel-ESCH

Dickcissel-ESCH is the weighted-credit consumer selector of a DPU event
scheduler. In every core cycle it pairs the event at the head of its 512-entry
ingress FIFO with the consumer that has the most headroom, debits the event's
cost from the consumer and its tenant group's pool, and takes back credits from
completions. It also carries the DPU's 576-bit packet bus across its area on
the fabric clock. It is built in ASAP7 at 800 MHz as four hardened partitions
(`esch_part`, 192 consumers each) around a spine at the top (`esch_top`).

The design is not signed off. Both levels are routed to GDS by make, and the
sign-off command has run whole on each. The partition passes every check but
mutants, though the top's DRC run found markers at the bank grid's vias
inside it that the partition's own run, which samples windows, did not
draw. The top fails on those markers, on its VSS drop, on hold at the event ports at TT and FF, on two
slew pins, on gate-level runs from an all-ones start, and on mutants. The
table of targets below says what is met and what is open, and
signoff/pending lists each miss with its figure.

The RTL is frozen at commit 9a4c967. Later RTL changes need a reason from a
report, a review or a failing test.

![esch_top routed, run r15: four partitions around the 96 um spine, FIFO and pool macros at its centre](runs/img/esch_top_final.png)

## Targets and results

The partition's layout figures come from commit 58e8fc0 (run r14), the top's
from commits f47d021 and 646e434 (run r15; the build of 646e434 renamed one
port net and left every other figure unchanged).
Bench and coverage figures come from commit 646e434, mutant figures from the
runs of r14 and r15. Each row names its run, recorded in runs/.

| Target (specification) | Measured | Run | Status |
|---|---|---|---|
| Core clock 800 MHz at SS, 5% OCV, setup | partition +1.1 ps, top +23.5 ps at sign-off; flat across both levels -27.5 ps (55 endpoints, open-flag registers into the partitions' stage 1) | r14, r15 | levels met; flat open |
| Fabric 1.0 GHz, APB 200 MHz, setup | met at sign-off and flat | r15 | met |
| Hold at SS and FF | partition +12.2 ps at FF; top +1.8 ps at SS, -6.9 ps at TT and -14.1 ps at FF (27 event-port registers); flat -27.1 ps at SS | r14, r15 | partition met; top open |
| One grant and one completion per core cycle, sustained | 100% and 100% (`+test=sustained`) | bench, both levels | met in RTL and in the partition's gate-level runs |
| About 115,000 placed cells, 20 SRAM macros | 4 x 28,757 (partition) + 23,748 (top) = 138,776, 1.21 times the figure; 16 macros at 192 consumers | r14, r15 | open: hold buffers and scan add about 20% |
| Partition cells nearest 25,000 at first synthesis | 27,603 at 192 consumers (35,054 at 256) | r01, r14 | met |
| SLVT at most 32% of cells | partition 14.9%, top 4.0%, 13.0% over both levels (`make measure-summary`) | r14, r15 | met |
| Partition outline 1.5:1 at 48% | 79.434 x 119.070 um (1:1.499, die area 9,458.2 um2), 47.5% at global placement | r03, r14 | met at placement |
| Top die and channels at most 12 um | 256.176 x 250.56 um (die area 64,187.5 um2; 96.23 um spine), channel 11.35 um | r13, r15 | met |
| Pins by edge, east column mirrored | all partition pins east, top pins by interface edge | r14, r15 | met (own floorplan check) |
| Scan chains of one domain, at most 1,000 flops, shift simulation | partition 4 x 798 (797 in one), top 5 core, 2 fabric, 1 APB; every chain shifts in the final netlists of both levels (`make scan-shift`) | r14, r15 | met |
| Clock skew and insertion | partition 269.2 ps mean, 67.1 ps skew at SS; top clk_core 469.6 ps mean, 74.5 ps skew, the partitions' registers -26.6 to +4.7 ps from it, port registers within 36.6 ps of their clock's mean, partition clock pins 17.8 to 19.4 ps of slew (`make measure-clock`, final parasitics); sign-off clocks check passes at both levels | r14, r15 | met |
| Static IR at most 3% at 1.25 x virus power, 0.3% partition and 2.1% top | partition 0.210% (VDD) and 0.214% (VSS) at 23.04 mW; top 1.97% (VDD) and 2.32% (VSS) at 134.5 mW | r14, r15 | partition met; top open |
| Routing layers: partition M6, top M7 | both routed with 0 router violations, nothing above M6 in the partition or M7 at the top | r14, r15 | met |
| DRC and LVS | partition passes both; top passes LVS, DRC finds 598 M4.W.3 markers at the bank grid's M4-M5 vias inside the partitions, which the partition's own run did not sample | r14, r15 | open |
| Mutants: 26 of 30, 14 of 20 | top 23 and 20, partition 25 and 18 | r14, r15 | open, listed in signoff/pending |
| Coverage 90% of lines and branches | top 99.8% and 98.2%, partition 100% and 97.3% | r14, r15 | met, in continuous integration |

## What is closed and what is open

Closed:

- specification (doc/plan.rst), interface description (doc/interface.rst) and
  review table (doc/design_review.rst);
- RTL of both levels at full size, frozen at commit 9a4c967;
- self-checking bench with twelve runs, written from the specification, which
  passes `signoff run --only lock,design,bench,coverage` at both levels, and
  the four-state reset check in Icarus;
- scan chains stitched by the project's scripts and grouped by clock branch,
  with a shift simulation of every chain of both levels' final netlists
  (`make scan-shift`, seen to fail on a chain one flop short);
- clock trees with the memories' clock pins on the register tree, the port
  budgets read again after the tree and again on a global route, a buffer
  beside each partition clock pin, and the top's tree balanced to the
  partition's insertion delay from its timing view;
- both levels routed to GDS by make (`make top-final`), the partition with
  a threshold-swap ECO on the routed database (`make part-eco`), and a whole
  sign-off run of each level (runs r14 and r15, figures in runs/signoff.csv);
- timing views of both levels for each corner, each in a session of its own
  and without a driving cell, and the hand-off views (`make handoff`);
- flat timing across both levels from the sign-off command's netlists and
  parasitics (`make flat-timing`), drop maps of both levels before any
  hot-spot fix at the top (runs/img);
- the project's own measurements of clock trees, SLVT share, cell counts and
  the sum of both levels' drops (`make measure`), each seen to fail on a bad
  input (`make measure-cases`).

Open:

- the top's VSS drop, 2.32% against its 2.1% share (VDD 1.97%), at 134.5 mW,
  of which 122.6 mW is in the partitions and macros; the grid was sized for
  90 mW (doc/plan.rst, section 7.4). The sum of both levels' drops at 1.25
  times the virus power is over 3% (`make measure-ir`);
- 598 DRC markers (M4.W.3) at the VIA45 arrays over each bank's M4 supply
  pins, whose M4 enclosure is 0.096 um tall. The partition's own DRC run
  drew windows that missed the banks. The fix is in the partition's grid and
  needs both levels rebuilt;
- hold at the top's event ports: -6.9 ps at TT and -14.1 ps at FF on 27
  registers; an input's budget counts from a reference register's early
  arrival, and the reference that sign-off picks on the extracted layout
  lies earlier than the flow's on the global route;
- two slew pins on long spine wires (0.39 ns against 0.32 ns at SS);
- flat timing: setup -27.5 ps on 55 paths from the top's open-flag registers
  into the partitions' stage 1, and hold -27.1 ps at the event ports;
- the top's gate-level runs from an all-ones start: the partition's RTL
  assertions are guarded by `rst_n` alone, and at the top the synchronized
  core reset stays high for two cycles before it asserts, so they judge
  state before the reset has acted;
- mutants below the bar at both levels (signoff/pending). A check of one
  leaf's credit update per leaf passes on the RTL but adds about 14 s to the
  bench, near its 40 s budget, and is not in the bench;
- the interface description's reset table (section 1.1) does not name the
  leaves' credits-positive flag, which the RTL clears on a core reset, and
  section 3 defines the flag from the credits, which the reset keeps; the
  partition's surviving mutant that keeps the flag falls between the two;
- placed cells 21% above the figure of about 115,000, mostly hold buffers
  after the clock trees;
- the bank clock pins hang on leaves of the clock-gate tree and are clocked
  41 to 69 ps ahead of the registers' mean (hold repair covers it);
- the offer registers' `take_valid` paths stay about nine gates deep after
  synthesis; the partition meets setup by 1.1 ps after its ECO;
- a probe of the bench found that with all traffic on one bank, one indirect
  word read costs four grants, where the interface description (section 6.2)
  says an access costs at most one; whether that statement covers this load
  is not settled, and no bench check holds it;
- a buffering ECO on the routed database (new cells and rerouted nets) was
  tried once in a scratch copy and stopped; only threshold swaps are in the
  flow, so the top's hold and slew misses wait for the next build;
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

On a clean checkout with eight threads it took 24 minutes (commit 90c8a0b),
with other runs on the machine.

The implementation targets, each of which reruns a stage only when the
content of its inputs changed:

| Target | Result |
|---|---|
| `make part-final` | partition to GDS (synthesis, floorplan, placement, clock tree, global and detailed routing) |
| `make part-eco` | threshold swaps on the routed partition, judged on the sign-off command's parasitics, and the final views again |
| `make part-abstract` | partition LEF and Liberty for each corner |
| `make top-final` | top to GDS on the partition's views, with the partition's GDS merged in |
| `make top-abstract` | top LEF and Liberty for each corner |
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
