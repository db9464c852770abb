# Dickcissel-ESCH

Dickcissel-ESCH is the weighted-credit consumer selector of a DPU event
scheduler. In every core cycle it pairs the event at the head of its 512-entry
ingress FIFO with the consumer that has the most headroom, debits the event's
cost from the consumer and its tenant group's pool, and takes back credits from
completions. It also carries the DPU's 576-bit packet bus across its area on
the fabric clock. It is built in ASAP7 at 800 MHz as four hardened partitions
(`esch_part`, 192 consumers each) around a spine at the top (`esch_top`).

The design is not signed off. The table of targets below says what is met and
what is open.

![esch_top after placement: four partitions around the spine](runs/img/esch_top_place.png)

## Targets and results

The figures come from commit 7cb2e06 (layout) and commit c899fb7 (bench and
mutants), and from the runs named in each row, which are recorded in runs/.

| Target (specification) | Measured | Run | Status |
|---|---|---|---|
| Core clock 800 MHz at SS, 5% OCV, setup | partition +3.8 ps, top `clk_core` +22.8 ps, at placement with ideal clocks | r03, r04 | open: no clock tree or routing yet |
| Fabric 1.0 GHz, APB 200 MHz, setup | +338.0 ps, +2,194.8 ps at placement | r04 | open: no clock tree or routing yet |
| Hold at SS and FF | top +0.1 ps at FF; partition -15.0 ps at the bank data pins, ideal clocks | r03, r04 | open: hold repair follows the clock tree |
| One grant and one completion per core cycle, sustained | 100% and 100% (`+test=sustained`) | bench, both levels | met in RTL simulation |
| About 115,000 placed cells, 20 SRAM macros | 126,019 cells, 16 macros (192 consumers per partition, chosen by trial synthesis) | r01, r03, r04 | sized as the specification allows |
| Partition cells nearest 25,000 at first synthesis | 27,517 at 192 consumers (35,054 at 256) | r01 | met |
| SLVT at most 32% of cells | partition 14.0%, top 4.8% | r03, r04 | met at placement |
| Partition outline 1.5:1 at 48% | 79.434 x 119.070 um (1:1.499), 47.5% at global placement | r03 | met at placement |
| Top channels at most 12 um | 11.35 um; die 220.32 x 250.56 um | r04 | met |
| Pins by edge, east column mirrored | all partition pins east, top pins by interface edge | r03, r04 | met (own floorplan check) |
| Scan chains of one domain, at most 1,000 flops | partition 4 x 798, top 5 core, 2 fabric, 1 APB (244 to 577) | r03, r04 | stitched; shift simulation not run yet |
| Static IR at most 21 mV at 1.25 x virus power | top grid 9.32 mV (VDD) and 11.18 mV (VSS) at the estimated 90 mW, against its 14.7 mV share | r05 | open: estimate only; partition and simulated virus power not analysed |
| Routing layers: partition M6, top M7 | set in the flow and held by the floorplan check | r03, r04 | open: not routed |
| DRC and LVS | not run | -- | open |
| Mutants: 26 of 30, 14 of 20 | top 21 and 15, partition 21 and 17 | r06 | open, listed in signoff/pending |
| Coverage 90% of lines and branches | not run | -- | open (required from RTL freeze on) |

## What is closed and what is open

Closed:

- specification (doc/plan.rst), interface description (doc/interface.rst) and
  review table (doc/design_review.rst), with the second review's five cases;
- RTL of both levels at full size, with the partition's architectural timing
  assertions;
- self-checking bench with twelve runs, written from the specification, which
  passes `signoff run --only lock,design,bench` at both levels, and the
  four-state reset check in Icarus;
- constraints for `func` and `shift`, and the flow through detailed placement at
  both levels with the project's floorplan, pin, power-grid, scan swap and
  stitch scripts; the top grid's drop estimate before placement.

Open:

- mutants below the bar at both levels (signoff/pending);
- clock trees, routing, extraction, GDS, the hand-off views and every layout,
  timing and deck check of the sign-off command: not run;
- scan shift simulation, flat timing across the hierarchy, the power-virus
  power and IR maps, the partition's own IR analysis: not run;
- the timing exception on `test_mode` rests on the usage rule stated in the
  interface description; no simulation checks it (doc/plan.rst, section 6.5);

## Building and testing

The test command, which continuous integration runs on a clean checkout:

    make ci

It runs, in this order:

- the sign-off command's `lock`, `design` and `bench` checks on both levels,
- the four-state reset check in Icarus (`make xcheck`),
- the partition from synthesis through global placement, held to the flow
  checks (unconstrained endpoints, constraints that match nothing, illegal
  macros, unconnected supply pins) and to the floorplan and scan targets,
- `signoff run --early` on the placed partition and on the synthesized top.

On a clean checkout with eight threads it took 35 minutes (commit f668f2b), of
which the two mutant checks take about 13 and the partition's placement and
the top's synthesis, which the early check of the top needs, most of the rest.

Other targets: `make place` places both levels, `make part-abstract` writes the
partition's timing views, `make top-ir-estimate` checks the top grid's static
drop at the estimated virus power before placement, `make top-timing` reports
the placed top's slack per clock, `make check-floorplan` and
`make check-floorplan-cases` hold both placed levels to the floorplan and scan
targets and show the check rejecting bad inputs, `make part-size-check` builds
the partition's floorplan at 320 consumers, `make xcheck` runs the four-state
reset check and `make pictures` draws the layout pictures.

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
