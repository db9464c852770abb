=================================
r23: Release 1.1
=================================

Release 1.1 is commit c652709. A clean clone of it, with a copy of the
locked files beside it and an empty build folder, was built by one
`make signoff NUM_CORES=8` (3 h 17 min, exit status 2, from `make flat-timing` alone). Its tree
equals that of ade152e, the commit after the rework's build r22: the two
commits between them (2b37e31, 3d25b34) were reverted by c652709 before
the release build started (run r24 says why).

The build reproduces r22. The partition's three timing views are
byte-identical to r22's, its ECO checks read the same slack at every
corner, and the sign-off figures of both levels equal r22's:

.. code-block:: text

   eco: SS func before: setup 37.8 ps (0 endpoints), hold 21.9 ps (0 endpoints), 0 slew and 0 capacitance violations   (partition)
   eco: FF func before: setup 154.8 ps (0 endpoints), hold 4.9 ps (0 endpoints), 0 slew and 0 capacitance violations   (partition)
   eco: FF func before: setup 264.8 ps (0 endpoints), hold 10.2 ps (0 endpoints), 0 slew and 0 capacitance violations  (top, after its repair)

Of the figures in both levels' report.json, only `rtl_simulation_s` (the
bench's run time) differs from r22's. The pins, the partitions' and
macros' places and the die of both levels equal those of the rebuild of
Release 1.0 (a dump of every port's box and every block's place from the
final databases, compared). The GDS and database files differ
in bytes from r22's, since they carry the build's paths and dates.

Sign-off
--------

The partition's whole run in `make signoff` (four jobs, beside the top's
build) and, after the build, its run with `--release` (three jobs) on the
same layout:

.. code-block:: text

   SIGNOFF PASS esch_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS esch_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (--release)

The top's whole run in `make signoff`, and its run with `--release` (four
jobs) after the build:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1384 s
   SIGNOFF OPEN esch_top (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults
   FAIL  mutants      1 of 2 items passed, 2305 s                                                      (--release)
   SIGNOFF FAIL esch_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The record check passed at both levels against runs/signoff.csv, which
holds r22's figures; r23 wrote no new record. The mutant check's row is
the tool row of Release 1.0 in signoff/pending (25 of 30 caught).

Own checks
----------

`make signoff` ran the project's checks on the final layouts. Scan shift
passed on all 24 chains of both levels, and the clock measurement, the cell
summary, the drop sum, the clock power, the floorplan checks on the placed
and tree databases, the chain checks after the tree and the hand-off
manifest passed, each case failing as it must. `make flat-timing` failed,
and with it `make signoff`: flat timing met every target, but path by path
the partition's views were optimistic on some interface paths, as in r22.

.. code-block:: text

   flat_timing: slow    func  clk_core   setup WNS     36.9 ps  TNS        0.0 ps      0 failing endpoints: PASS
   flat_timing: fast    func  clk_core   hold  WNS      6.7 ps  TNS        0.0 ps      0 failing endpoints: PASS
   flat_timing: fast    shift clk_core   hold  WNS      8.8 ps  TNS        0.0 ps      0 failing endpoints: PASS
   flat_timing: slow    func  hold  interface paths: 100 compared, 0 without a flat path, 13 optimistic, view-flat at most 28.4 ps (tolerance 0.5 ps), 31 s: FAIL
   flat_timing: fast    func  setup interface paths: 100 compared, 0 without a flat path, 5 optimistic, view-flat at most 5.4 ps (tolerance 0.5 ps), 62 s: FAIL
   flat_timing: typical shift hold  interface paths: 100 compared, 0 without a flat path, 7 optimistic, view-flat at most 18.0 ps (tolerance 0.5 ps), 31 s: FAIL
   summary: esch_top: all_levels_cells: pass (134543 = 22043 + 4 x 28125, 1.17 of the planned 115000, allowed 0.75 to 1.25)
   ir_levels: sum: pass (2.481% (17.37 mV) at 1.25 x virus power, at most 3.0% (21.0 mV))
   clock_power: esch_part: clock network 3.942 mW (internal 2.671, switching 1.269, leakage 0.0026), 10.3% of 38.352 mW at default activity
   clock_power: esch_top: clock network 5.482 mW (internal 3.892, switching 1.587, leakage 0.0034), 13.1% of 41.973 mW at default activity

Every path on which the views are optimistic at SS holds at least
146.7 ps of hold in flat timing.

Clock trees
-----------

The clock measurement on the final layouts with their parasitics (SS,
midway arrivals):

.. code-block:: text

   clock_tree: esch_part slow clk_core   registers   3191  arrival min  215.2  mean  238.0  max  265.2  skew  50.0 ps  (early min  198.2, late max  289.3)
   clock_tree: esch_part slow clk_core   macros         3  arrival min  163.8  mean  167.1  max  169.9  from the register mean  -74.2 to  -68.1 ps
   clock_tree: esch_top slow clk_core   registers   1993  arrival min  378.3  mean  397.0  max  418.2  skew  40.0 ps  (early min  353.4, late max  447.2)
   clock_tree: esch_top slow clk_core   u_part0  pin  186.1 (slew   13.3)  registers min  401.3  mean  424.1  max  451.3  from the top's mean  +27.1 ps
   clock_tree: esch_top slow clk_core   u_part1  pin  180.4 (slew   12.7)  registers min  395.7  mean  418.4  max  445.6  from the top's mean  +21.4 ps
   clock_tree: esch_top slow clk_core   u_part2  pin  188.5 (slew   13.5)  registers min  403.7  mean  426.4  max  453.7  from the top's mean  +29.4 ps
   clock_tree: esch_top slow clk_core   u_part3  pin  180.5 (slew   12.6)  registers min  395.7  mean  418.5  max  445.7  from the top's mean  +21.5 ps
   clock_tree: esch_top slow clk_fabric registers   1154  arrival min  244.1  mean  266.8  max  284.3  skew  40.2 ps  (early min  226.4, late max  305.1)
   clock_tree: esch_top slow clk_apb    registers    244  arrival min  106.3  mean  115.3  max  121.7  skew  15.4 ps  (early min   98.4, late max  131.1)

The worst setup path between the top and a partition at SS, from the top's
sign-off report, shares the trunk from the port to the root and takes its
common-path credit:

.. code-block:: text

   Startpoint: u_pools.half_open[4]$_SDFFE_PN0P_   Endpoint: u_part0 (grp_open[4])
        0.0048 ^ clk_core (in)
        0.0326 ^ clktrunk_0/Y (BUFx24_ASAP7_75t_L)
        0.1074 ^ clktrunk_root/Y (BUFx24_ASAP7_75t_L)
        ... (the top's register branch, with its delay buffers)
        0.4323 ^ u_pools.half_open[4]$_SDFFE_PN0P_/CLK
        0.7507   data arrival time
        1.2534 ^ clk_core (in)
        1.2781 ^ clktrunk_0/Y
        1.3438 ^ clktrunk_root/Y
        1.3786 ^ clkside_west/Y
        1.4235 ^ clkbuf_pin_u_part0/Y
        1.4238 ^ u_part0/clk_core (esch_part)
       -0.0350   clock uncertainty
        0.0136   clock reconvergence pessimism
       -0.6243   library setup time
        0.0274   slack (MET)

The credit is 13.6 ps; in Release 1.0 the launch and capture of such paths
parted at the port and had none.

Cells
-----

.. code-block:: text

   summary: esch_part: kinds: logic 22214, flops 3191, latches 0, clock buffers and gates 372, hold buffers 575, repair buffers 1357, port buffers 224, tie cells 192, taps 1578 (fill and decaps 37792)
   summary: esch_top: kinds: logic 9939, flops 3391, latches 0, clock buffers and gates 464, hold buffers 3258, repair buffers 3236, port buffers 1563, tie cells 192, taps 4518 (fill and decaps 75506)

Shift paths between leaves that keep more than two of the repair's hold
buffers in series (a trace of the final databases, counting `hold*`
buffers in front of each scan input back to the flop or port that drives
it): three in the partition with three buffers each (to `l_word[61]` of
bank 2, `g_sub[3]...class_q[3]` and `u_retq.g_bank[1]...slot_credits[0]`),
one at the top with five (to `u_cplroute.skid_credits[6]`). The chains'
first flops, fed from the `scan_in` ports, take up to five more.

Stage times
-----------

.. list-table:: Stages (eight threads; seconds)
   :header-rows: 1

   * - Level
     - synth
     - floorplan
     - gpl
     - place
     - cts
     - grt
     - route
     - final
     - eco
   * - esch_part
     - 90
     - 38
     - 150
     - 40
     - 66
     - 214
     - 1,956
     - 56
     - 127
   * - esch_top
     - 40
     - 56
     - 304
     - 91
     - 1,199
     - 152
     - 1,439
     - 77
     - 1,448

The top's stages ran beside the partition's sign-off run (four jobs), and
from its placement to its routing also beside two trial runs of r24 at
four threads each, on a machine of 15 cores; its clock-tree stage took
1,199 s against 1,059 s in r22, which ran beside the sign-off run alone.
The whole build took 197 minutes.

Hand-off views
--------------

`make handoff` wrote 34 files with their manifest. The netlists with and
without supply pins of both levels are byte-identical to those that the
sign-off command wrote from the same layouts. An OpenSTA session on the
partition's hand-off netlist, SS SPEF and resolved `func` SDC at SS, with
the kit's Liberty, gives setup +37.8 ps at
`u_offer.offer_sub_hot[2]$_DFF_P_/D` and hold +21.9 ps at
`g_sub[11].u_subtree.g_leaf[10].class_q[3]$_SDFFE_PN0P_/D`, the sign-off
figures and endpoints at SS. The resolved SDCs at SS take these reference
registers: `u_retq.g_bank[1].g_slot[3].slot_entry[0]$_DFF_P_/CLK` in the
partition; `u_ingress.buffer_data[112]$_SDFF_PN0_/CLK` (`clk_core`),
`u_bus.stage1[119]$_SDFF_PN0_/CLK` (`clk_fabric`) and
`u_regs.apb_state[0]$_DFF_P_/CLK` (`clk_apb`) at the top.

Not run or not met
------------------

- The insertion targets (partition 180 ps, the partitions' pins 170 ps,
  top 350 ps), the top's hold-buffer target (3,000), the top's clock-tree
  stage's 15 minutes and the partition's hold of +5 ps at FF are missed;
  the README lists the attempts behind each.
- No lockup latch is in the release (a trial is recorded in r24).
- `make flat-timing` fails on the path-by-path comparison of the views
  (signoff/pending).
