# Dickcissel-ESCH

Dickcissel-ESCH is the weighted-credit consumer selector of a DPU event
scheduler. In every core cycle it pairs the event at the head of its 512-entry
ingress FIFO with the consumer that has the most headroom, debits the event's
cost from the consumer and its tenant group's pool, and takes back credits from
completions. It also carries the DPU's 576-bit packet bus across its area on
the fabric clock. It is built in ASAP7 at 800 MHz as four hardened partitions
(`esch_part`, 192 consumers each) around a spine at the top (`esch_top`).

## Design

Each partition holds its consumers' balances in three 64x64 1R1W banks, each
with one read-modify-write pipeline that takes debits, returns, the sweep's
two passes and configuration accesses in a fixed order of priority. A
two-stage max tree offers the partition's best candidate from a register:
16 subtrees register their best entries by headroom class and a rotating tie
order, and stage 2 picks among them and the held offer. Returns wait in one
queue of 8 entries per bank. A waiting return can remove its bank from the
offers, and a return that has waited 7 cycles makes the partition withhold
its next offer, so every return's read is issued within 9 cycles of its
accepting edge (11 when an aged configuration access takes its bank).

The top holds the ingress FIFO, the pick across the four partitions' offers,
the tenant pools, the grant and completion ports, the completion router, the
APB register block and the packet bus. `clk_core` (800 MHz) clocks the
scheduler, `clk_fabric` (1 GHz) the packet bus and `clk_apb` (200 MHz) the
registers. Two `clk_apb` periods must be longer than three `clk_core`
periods.

The Interface Description (doc/interface.rst) gives the ports, registers and
timing that a user sees, the Design Specification (doc/plan.rst) the design
and its derivations, the Integration Notes (doc/integration.rst) what a chip
team needs to place the block, and the review table (doc/design_review.rst)
the faults found and the run or test that covers each.

## Status

Release 1.5 is commit 3c7d108, laid out by one
`make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` into a build folder that
held only the partition built from the same commit (run r37). Every figure
below comes from that run and names it. Neither level is signed off.

Commit 3f81b80 moves four declarations of `esch_part_retq.sv` ahead of the
loop that uses them, for the four-state check in Icarus, and changes no
logic. It came after the layout, which is therefore of the RTL before it.

- The partition fails the sign-off command's `clocks` check (port skew
  99.5 ps against 62.5 ps) and stands open on `electrical` (the clock root
  net's slew, 488 ps against 320 ps), `ir` (0.38% on VSS under the clock
  root buffer against its 0.3% share) and `mutants` (25 of 30 against 26).
  The first three have one cause: the root buffer beside the clock pin
  drives 20 large buffers spread over the core. Setup at SS +19.4 ps, hold
  at FF +14.2 ps.
- The top fails `levels` alone, on the partition's result, and stands open
  on `mutants` (22 of 30, its tool row), with 27 checks passed. Setup at SS
  +29.9 ps, hold at FF +5.7 ps, virus power 160.54 mW.
- Of the project's own checks, scan shift of all 24 chains, the clock
  measurement, the drop sum (2.756% at 1.25 times the virus power), the
  clock power and the bus hold pass. Flat timing meets every target (setup
  at SS +36.3 ps), but `make flat-timing` fails on view optimism at FF and
  TT on one partition output path (7.1 ps). The cell summary fails on the
  partition's final utilization (61.3% against 60%) and on the placed cells
  of both levels (1.51 times the figure), so `make measure` and with it
  `make signoff` end with an error.

![esch_top routed in run r37: four partitions around the 96 um spine, FIFO and pool macros at its centre](runs/img/esch_top_final_r37.png)

## Targets and results

The figures come from run r37 (commit 3c7d108): the sign-off command's runs
of each level, and the project's own checks on the same layouts (flat
timing, scan shift, the clock measurement, the cell summary and the drop
sum).

| Target (specification) | Measured | Run | Status |
|---|---|---|---|
| Core clock 800 MHz at SS, 5% OCV, setup | partition +19.4 ps, top +29.9 ps at sign-off; flat across both levels +36.3 ps (`make flat-timing`) | r37 | met |
| Hold at SS, TT and FF, both modes | partition +14.2 ps (FF), top +5.7 ps (FF); flat +5.7 ps (func) and +8.2 ps (shift) for `clk_core`, +9.7 and +8.8 ps for `clk_fabric` (FF) | r37 | met |
| One grant and one completion per core cycle, sustained | 100% and 100% (`+test=sustained`, over the virus window); seven candidates in one subtree, and six with one outside, 3,000 grants in 3,000 cycles (`one_subtree`, `six_and_one`); sets of 24 consumers in one partition (`return_wait`, `full_rate_sets`): 20,000 grants and completions in every set but one at 192 and one at 320 consumers in each run, which lose 1 to 2 grants of 20,000 | r37, `make bench-sizes` | met in the sign-off runs; three bench runs listed in signoff/pending |
| The partition's best candidate offered every cycle, in the order of the Interface Description, section 8.2 | `held_class`, `held_displaced`, `offer_random`, `tie_order` of the partition bench and `tie_rotation` of the top bench pass at 192 and 320 consumers; the offer is withheld in a cycle in which a late return needs its bank (Interface Description, section 8.1) | `make bench-sizes` | met |
| A return's read issued within 9 cycles of its accepting edge | longest 8 cycles at 192 and 7 at 320 consumers over the sets of `return_wait`, none held at the port; the assertion in `esch_part_retq` in every run; derived bound 11 cycles when an aged configuration access takes the bank (Design Specification, section 3.3) | `make bench-sizes` | met in the runs; the derived corner open |
| Register accesses across resets of either domain | `reset_apb_first` (a one-cycle APB reset at 260 offsets, at two clock pairs), `reset_apb_twice`, `reset_core_resp`, `reset_core_short`, and the five crossing assertions in `esch_regs` | `make bench-sizes` | met |
| A pool half never below -12,284 | `pool_halves` with closed halves on both sides, and the pools' bound assertion | `make bench-sizes` | met |
| Top views at the input slew of sign-off, `max_transition` on every data input | written at 45 ps; on r36's top sign-off's driving cell gave 73.7 ps at `scan_in[8]`; not measured on r37 | r36 | open (signoff/pending) |
| About 115,000 placed cells, 20 SRAM macros | 4 x 37,803 (partition) + 22,405 (top) = 173,617; 16 macros at 192 consumers | r37 | open: 1.51 times the figure (signoff/pending) |
| SLVT at most 32% of cells | partition 17.6%, top 4.7%, both levels 15.9% | r37 | met |
| Partition outline 1.5:1 at 48%, at most 9,460 um2 | 79.434 x 119.070 um, 9,458.2 um2; 58.1% of the core at global placement, 61.3% on the final layout | r37 | outline met; the final utilization above the floorplan check's 60% (signoff/pending) |
| Top die at most 64,190 um2 | 64,187.5 um2 | r37 | met |
| Scan chains of one domain, at most 1,000 flops, shift simulation | partition 4 chains of up to 917, top 5 core, 2 fabric and 1 APB chain; every chain shifts in both final netlists (`make scan-shift`) | r37 | met |
| Clock skew and insertion | partition 294.5 ps mean, 137.1 ps skew at SS, port skew 99.5 ps against 62.5 ps (sign-off `clocks`); top `clk_core` 478.6 ps mean, 57.3 ps skew at SS | r37 | top met; the partition's port skew missed (signoff/pending) |
| Static IR at most 3% at 1.25 x virus power, shared 0.3% partition and 2.1% top | partition 0.38% on VSS at 25.79 mW (sign-off); top 1.825% at 160.54 mW; both levels at 1.25 x: 2.756% (`make measure-ir`) | r37 | the partition's share missed (signoff/pending) |
| Clock-net slew within the Liberty limit | top passes; the partition's clock root net 488.1 ps at FF against 320 ps | r37 | open (signoff/pending) |
| Partition views against flat timing, path by path | slow sessions pass; at FF and TT the view reads `u_part2/offer_class[1]` to the grant logic up to 7.1 ps optimistic (tolerance 0.5 ps) | r37 | open (signoff/pending) |
| Routing layers: partition M6, top M7 | both pass the sign-off command's routing check | r37 | met |
| DRC and LVS | both pass at both levels | r37 | met |
| Mutants: 26 of 30 and 14 of 20 | partition 25 and the control draw met; top 22 and the control draw met | r37 | open at both levels (signoff/pending) |
| Coverage 90% of lines and branches | both levels pass the coverage check | r37 | met, in continuous integration |

## Not signed off

Each item stands in signoff/pending with its figure and cause.

- The partition's clock root: the root buffer beside the `clk_core` pin
  drives 16 feed buffers, a delay buffer and three bank buffers, each at the
  centre of its sinks up to about 75 um away. The net's slew (488 ps at FF
  against 320 ps), the port skew that it causes (99.5 ps against 62.5 ps)
  and the drop under the root buffer (0.38% against the 0.3% share) all
  come from it. A root split into a few buffers nearer the feeds needs the
  partition's clock tree built again and the top after it.
- The partition fills 61.3% of its core on the final layout, above the
  60% that the floorplan check allows (60.5% after the clock tree), so
  `make measure` and `make check-chains-cts` end with an error. The repaired offer loop, the return queue's block and withhold
  logic and the repair and hold buffers fill the fixed outline.
- `make flat-timing`: at FF and TT the partition's view reads one output
  path (`u_part2/offer_class[1]` to the grant logic) up to 7.1 ps
  optimistic against flat timing, above the 0.5 ps tolerance; flat timing
  itself meets setup and hold.
- Placed cells: 173,617 over both levels, 1.51 times the figure of about
  115,000 (the cell summary allows 1.25).
- Mutants: the partition catches 25 of 30 against 26 (four test gaps and a
  clock gate's inverted clock), the top 22 of 30, a tool row with the
  survivors listed.
- The top's views at 45 ps of input slew, exceeded at `scan_in[8]` on r36
  and not measured on r37.
- Three bench runs short of the full rate by one or two grants in 20,000:
  `return_wait` at 192 and `full_rate_sets` at 192 and 320 consumers.
- `esch_top` built at 320 consumers keeps 64 pool groups of 128 (the top
  bench's `held_class` fails there on the pools alone).

Also open, and listed in the Design Specification, section 3.3: the
withheld offer does not look ahead at aged configuration accesses (a
return's read can then be issued at 11 cycles), the wait of the first
register access after a reset is not bounded, and the completion-to-leaf
latency is not bounded as a whole.

## Releases

Each release is one commit, built into an empty build folder by
`make signoff`, with a run record in runs/.

| Release | Commit | Run |
|---|---|---|
| 1.0 | 80a781e | runs/r19 |
| 1.1 | c652709 | runs/r23 |
| 1.2 | cdded1f | runs/r33 |
| 1.3 | 6c8d7c9 | runs/r35 |
| 1.4 | 5af2bfc | runs/r36 |
| 1.5 | 3c7d108 | runs/r37 |

No script or patch of an ECO or metal change stands outside the build: the
ECO stage is part of `make signoff` at both levels.

## Building and testing

The test command, which continuous integration runs on a clean checkout:

    make ci

It runs, in this order:

- the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants`
  checks on both levels,
- the clock-gate runs and the bench's bad inputs (`make bench-own`),
- the partition bench and the listed runs of the top bench at 192 and 320
  consumers (`make bench-sizes`), where a run that fails must stand in
  signoff/pending,
- the four-state reset check in Icarus (`make xcheck`),
- the top's mutant survivors beside their original units (`make mutant-survivors`),
- the partition from synthesis through global placement, held to the flow
  checks (unconstrained endpoints, constraints that match nothing, illegal
  macros, unconnected supply pins) and to the floorplan and scan targets,
- `signoff run --early` on the placed partition and on the top synthesized on
  the placed partition's views.

On a clean checkout with an empty HOME, at the lowest priority beside the
build of run r37, `bash .ci/run` passed in 35 minutes on a clone whose code
is that of commit 3f81b80; it differs from HEAD only in runs/, signoff/pending
and the README.

The implementation targets, each of which reruns a stage only when the
content of its inputs changed:

| Target | Result |
|---|---|
| `make part-final` | partition to GDS (synthesis, floorplan, placement, clock tree, global and detailed routing) |
| `make part-eco` | the ECO stage on the routed partition: func mode timed at each corner on the sign-off command's parasitics, failing below +5 ps of hold; where one fails, sizing, buffering and registers moved off clock branches with the failing corners and the slow corner loaded, then the extraction read again and a buffer or two in front of each endpoint still under the margin, routed once with the clock tree's non-default rules taken off, and the final stage again, in up to two rounds |
| `make part-abstract` | partition LEF and Liberty for each corner |
| `make top-final` | top to GDS on the partition's views, with the partition's GDS merged in |
| `make top-eco` | the same ECO stage on the routed top |
| `make top-abstract` | top LEF and Liberty for each corner |
| `make handoff` | GDS, LEF with supply pins, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF at each corner and the resolved SDC of each mode and corner of both levels in build/handoff, with a manifest |
| `make signoff` | both levels to GDS and hand-off, the sign-off command on each level (the partition's beside the top's build, on `PART_SIGNOFF_JOBS` cores; `SIGNOFF_ARGS=--record` renews runs/signoff.csv), then the scan shift simulation, measurements, flat timing and floorplan checks, with their bad-input cases; in run r37 it ran 92 min at `NUM_CORES=8` on a partition already built, until the disk filled during the top's sign-off (runs/r37) |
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
