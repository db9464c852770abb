# Dickcissel-ESCH

Dickcissel-ESCH is the weighted-credit consumer selector of a DPU event
scheduler. In every core cycle it pairs the event at the head of its 512-entry
ingress FIFO with the consumer that has the most headroom, debits the event's
cost from the consumer and its tenant group's pool, and takes back credits from
completions. It also carries the DPU's 576-bit packet bus across its area on
the fabric clock. It is built in ASAP7 at 800 MHz as four hardened partitions
(`esch_part`, 192 consumers each) around a spine at the top (`esch_top`).

The design is not signed off. Both levels were rebuilt by make from
committed files in this pass (runs r16 and r17), each with a scripted ECO
stage on its routed database, and the sign-off command ran whole on each.
The partition's run ends SIGNOFF OPEN on one miss, its VSS drop of 0.302%
against its 0.3% share, in a row inside a bank's grid halo. The top's run
ends SIGNOFF OPEN too, on mutants (25 of 30 against 26) and on the
partition's open drop, which its levels check carries. Setup and hold are met at every corner in both modes at
both levels and in flat timing across them, the top's drop is 1.75% against
its 2.1% share at 155.9 mW of virus power, and its DRC run is clean. The
table of targets says what is met and what is open, and signoff/pending
lists each miss with its figure and cause.

The RTL was frozen at commit 9a4c967 and reopened once, at b40e847, for the
reasons in run r16 (assertions that judged state before their reset, and a
synthesis cone on `take_valid`).

![esch_top routed, run r17: four partitions around the 96 um spine, FIFO and pool macros at its centre](runs/img/esch_top_final_r17.png)

## Targets and results

The partition's figures come from its whole sign-off run on the layout
built from commit 6a05631 (run r16), the top's from the run on the layout
built from commit 5945c3a with the ECO stage of commit 2c74aea (run r17).
Flat timing, scan shift and the drop sum come from the project's own
targets on those two layouts. Each row names its run, recorded in runs/.

| Target (specification) | Measured | Run | Status |
|---|---|---|---|
| Core clock 800 MHz at SS, 5% OCV, setup | partition +24.5 ps, top +6.1 ps at sign-off; flat across both levels +15.1 ps | r16, r17 | met |
| Fabric 1.0 GHz, APB 200 MHz, setup | met at sign-off and flat | r17 | met |
| Hold at SS, TT and FF, both modes | partition +11.2 ps (FF); top +9.0 ps (FF); flat +9.0 ps (func), +8.2 ps (shift) (FF) | r16, r17 | met |
| One grant and one completion per core cycle, sustained | 100% and 100% (`+test=sustained`, and over the virus window) | bench, both levels | met in RTL and in the gate-level runs |
| About 115,000 placed cells, 20 SRAM macros | 4 x 28,508 (partition) + 23,489 (top) = 137,521, 1.20 times the figure; 16 macros at 192 consumers. The specification (section 7.7) counts them by kind | r16, r17 | open: within the quarter that the consumer range allows, hold, repair and port buffers add about a fifth |
| SLVT at most 32% of cells | partition 16.7%, top 3.9%, 14.5% over both levels | r16, r17 | met |
| Partition outline 1.5:1 at 48%, at most 9,460 um2 | 79.434 x 119.070 um, 9,458.2 um2 | r16 | met |
| Top die at most 64,190 um2, channels at most 12 um | 256.176 x 250.56 um, 64,187.5 um2 (96.23 um spine), channel 11.35 um | r17 | met |
| Pins by edge, east column mirrored | all partition pins east, top pins by interface edge | r16, r17 | met (own floorplan check) |
| Scan chains of one domain, at most 1,000 flops, shift simulation | partition 4 x 798, top 5 core, 2 fabric, 1 APB; every chain shifts in both levels' final netlists (`make scan-shift`) | r16, r17 | met |
| Clock skew and insertion | partition 267.7 ps mean, 57.6 ps skew at SS; top clk_core 478.9 ps mean, port registers within 36.7 ps of their clock's mean; the sign-off clocks check passes at both levels (worst clock-pin slew 37.3 ps at the top) | r16, r17 | met |
| Static IR at most 3% at 1.25 x virus power, shared 0.3% partition and 2.1% top | partition 0.274% (VDD) and 0.302% (VSS) at 24.49 mW; top 1.497% (VDD) and 1.753% (VSS) at 155.97 mW; both levels at 1.25 x: 2.569% (`make measure-ir`) | r16, r17 | top and sum met; partition 0.002 points over its share |
| Routing layers: partition M6, top M7 | both routed with 0 router violations, nothing above M6 in the partition or M7 at the top | r16, r17 | met |
| DRC and LVS | both pass at both levels; the top's windows now draw over the banks' vias without a marker | r16, r17 | met |
| Mutants: 26 of 30, 14 of 20 | partition 28 and 18; top 25 and 20 | r16, r17 | partition met; top open |
| Coverage 90% of lines and branches | top 99.8% and 98.9%, partition 100% and 98.9% | r16, r17 | met, in continuous integration |

## What is closed and what is open

Closed in this pass:

- DRC at the banks: each bank's M4 supply pins are drawn as wiring, so the
  bank grid's via pads merge into them (M4.W.3, 598 markers at the top in
  r15, none now);
- the top's drop: the grid derived again from the measured virus power
  (specification, section 7.4), with straps added where the map showed the
  drop, and the clock buffers at the hot spots spread (no dummy loads, a
  branch buffer moved to its sinks); the drop maps before and after are in
  run r17;
- hold at the event ports and the slew pins on long spine wires, by the
  ECO stage on sign-off's parasitics (`make part-eco`, `make top-eco`),
  which also moves a register left on a clock branch to a leaf;
- flat timing: the partition's views carry its own OCV in their check arcs
  and are taken at an 80 ps input slew that the top is held to, and flat
  timing takes the top's port references from the top's own registers
  (run r18);
- gate-level runs from all ones and random starts at both levels: the
  partition's assertions judge nothing before their reset has been seen;
- `take_valid` reaches the offer registers through 2 to 3 gates after
  synthesis (9 to 10 before); the partition meets setup by 24.5 ps;
- the bench: a memory-bypass phase, the bank-free figure, the
  credits-positive flag on a core reset, a sweep from every leaf, and the
  `test_mode` usage rule as an assertion in every run, each settled in the
  interface description; clock-gate runs with bad-input cases
  (`make bench-own`);
- partition mutants 28 of 30 and 18 of 20;
- flow hygiene: stages hash only the files that they read, the top's port
  buffers keep the port's own net, and the partition grid's stripe values
  are variables;
- the hand-off target (`make handoff`: netlists with and without supply
  pins, LEF with supply pins, SPEF per corner, the resolved SDC per mode
  and corner, a manifest), run on the r14 and r15 layouts and not yet on
  these, and the integration notes (doc/integration.rst), whose figures
  are still those of r14 and r15.

Open:

- the partition's VSS drop, 0.302% against its 0.3% share, at a delay buffer
  in the first row above bank 2, inside the bank grid's halo, where the core
  M5 straps are cut (run r16). The fix rebuilds both levels;
- top mutants 25 of 30 against 26: the five survivors change nothing that a
  port shows, and the command tries no proof at this size (run r17);
- placed cells 1.20 times the figure of about 115,000, mostly hold buffers
  on the packet bus inputs and shift paths (specification, section 7.7);
- the clock trees are long (269 ps in the partition, about 480 ps at the
  top), and shortening them means restructuring the partition's gated
  branches (specification, section 6.6);
- the top's clock-tree stage took 36 minutes, nearly all in one hold repair
  on a scan input that it could not mend (run r17);
- the release run from a clean checkout (`make signoff` in one invocation)
  has not been made.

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

On a clean checkout with eight threads it took 30 minutes (commit fd806a9),
with the top's flow running on the same machine.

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
| `make signoff` | both levels to GDS and hand-off, the sign-off command on each level, then the scan shift simulation, measurements, flat timing and floorplan checks, with their bad-input cases |
| `make scan-shift`, `make measure`, `make flat-timing`, `make bench-own` | the project's own checks, each also with its `-case` or `-cases` target or bad inputs |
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
