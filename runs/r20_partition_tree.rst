==========================================
r20: Partition Clock Tree Rebuilt
==========================================

The partition's clock tree was rebuilt so that the clock reaches its gates
early. Every trial below ran the clock-tree stage alone on the placement of a
rebuild of release 1.0 (commit a10f1d3, ten threads, which reproduced r19's
ECO figures exactly), and was judged on placement wires. Insertion is the
registers' mean clock arrival at SS, midway between early and late, as
`make measure-clock` gives it; hold buffers are those of the stage's own
repair. The winning trial was then built through routing and views with
make at eight threads.

Trace of release 1.0
--------------------

`scripts/clock_trace.tcl` walks each clock from its port and lists the
tree's levels, the path to the latest sink, every delay buffer and the
latest sinks. On the rebuilt release layout after the tree (late arrivals
at SS):

.. code-block:: text

  clk_core   378 tree cells, 3194 sinks, sink arrival 205.3 to 305.0 ps
  level  1:    2 cells (BUFx24 2), out   56.5 to   64.1 ps, wire in up to  26.1 ps
  level  4:    7 cells (BUFx24 4 ICGx2 3), out  135.9 to  161.9 ps
  level  6:   29 cells (BUFx24 12 ICGx2 17), out  191.7 to  233.1 ps
  level  7:  115 cells (BUFx24 99 ICGx2 16), out  233.8 to  288.4 ps
  delay buffer delaybuf_9_clk_core  level 1 at (73.0, 59.1), 35.8 ps, 738 sinks below
  ... four more in series, then clkbuf_0_clk_core_regs (the free registers)

The tree builder put the 36 clock gates on a macro tree rooted at their
centroid, 45 um from the pin, with two more levels before the gates
(about 133 ps to a gate's clock pin). Each bank's leaf gate drives 384
registers spread over the whole east half (y = 4 to 117 um), through three
more levels (about 120 ps below the gate). The 738 free registers carry
five delay buffers in series at the pin (about 138 ps) to meet them. The
gates themselves stood up to 64 um from the centre of their sinks.

Trials
------

.. list-table:: Trials on the release placement (placement wires, SS)
   :header-rows: 1

   * - Trial
     - Change
     - Insertion
     - Skew
     - Hold buffers
   * - release
     - stock tree, BUFx4 at the clock pin (the SDC's input driver)
     - 265.4 ps
     - 29.3 ps
     - 436
   * - release
     - the same, BUFx24 at the clock pin
     - 243.5 ps
     - 29.1 ps
     - --
   * - E1
     - leaf gates split in four by location, every gate at its sinks' centre
     - 222.7 ps (BUFx4)
     - 31.3 ps
     - 695
   * - E4
     - gates taken off the macro tree and fed from the pin's net by eight
       buffers beside them; gates sized to ICGx5 and driving their leaves;
       free registers without the delay chain; delay buffers where a branch
       is early (BUFx24 at the pin)
     - 198.8 ps
     - 36.3 ps
     - 641
   * - E5
     - E4 with gates split to 48 sinks and sixteen smaller feed buffers
     - 197.9 ps
     - 30.2 ps
     - 850
   * - D1
     - E4 with the chains re-ordered along the tree
     - 198.8 ps
     - 36.3 ps
     - 382
   * - D2
     - D1 with the delay step taken as 30 ps and no second-pass overshoot
     - 184.6 ps
     - 28.1 ps
     - 218
   * - D3
     - D2 with each bank clocked by a buffer from the pin's net
     - 192.8 ps
     - 26.4 ps
     - 158

D3 was built. Its banks arrive 84 to 88 ps ahead of the registers' mean
(r16: 73 to 76 ps); in D2 one bank hung on a branch of the free registers
came 20 ps after the mean.

What limits the insertion
-------------------------

The pin's net now feeds the eight gate feeds, the free registers' root and
the three bank buffers, about 300 um of wire from one pin. In D3 the feed
buffers' outputs arrive 86 to 136 ps after the pin (up to 54 ps of it
wire), then the gate (about 30 ps) and the leaf (about 35 ps). E5 shows
the trade: more, closer feeds put more load on the pin's net (up to 90 ps of
wire) and gain nothing. A further level in front of the feeds costs as much
as it saves. The target of 180 ps would need about 70 ps from pin to gate,
and no arrangement tried gets below about 100 ps.

From E3 on, the trials and the build drove `clk_core` in the SDC by a
BUFx24, the cell that drives the pin at the top since r15, where the other
inputs keep a BUFx4. The sign-off command rejects that: it drives every
port, clocks too, by a cell of drive 8 at most, and its sdc check failed on
the build (`clk_core: driven by BUFx24_ASAP7_75t_L, and the specification
has BUFx4_ASAP7_75t_L`). With the BUFx4 the built tree reads 249.5 ps on its
routed layout (release 1.0: 268.4 ps), because the weak driver now meets the
whole pin net. The driver is back to BUFx4, and a root buffer beside the pin
takes the net's load (trial D4, commit 7c80835):

.. list-table:: With the specification's BUFx4 at the pin (SS)
   :header-rows: 1

   * - Layout
     - Insertion
     - Skew
     - Hold buffers of the stage
   * - release 1.0, routed
     - 268.4 ps
     - 43.6 ps
     - 436
   * - D3 as built, routed
     - 249.5 ps
     - 43.7 ps
     - 158
   * - D4, root beside the pin, placement wires
     - 222.7 ps
     - 26.4 ps
     - 160

D4 is not yet routed.

Gates split and resized
-----------------------

Splitting a gate copies the ICG cell with the same enable and test inputs,
and resizing swaps ICGx2 for ICGx5, both with the same function. The
sign-off command's equivalence and structure checks were run on a database
with split gates (E3) and passed (6 of 6 items each).

Routed result
-------------

D3 was built through routing, the ECO stage and views with make at eight
threads (commits dc50883 to fea0bad, with the chain re-order of dc50883).
The router finished with 0 violations in 2,705 s. The ECO stage found SS
setup at -0.7 ps on one leaf gate's enable and repaired it with three
threshold swaps, but those left seven nets without wires (the incremental
global route takes the wires off a swapped cell's nets, and the stage routed
only when pins had moved); the stage now routes after swaps as well
(7c80835). Routed again, setup at SS fell to -9.1 ps on five enables of the
split leaf gates:

.. code-block:: text

  eco: SS func before: setup -9.1 ps (5 endpoints), hold 25.4 ps (0 endpoints)
  eco: SS func before setup -9.1 ps g_bank[2].u_leaf_gate.u_icg_split1/ENA
  eco: FF func before: setup 149.6 ps (0 endpoints), hold 13.7 ps (0 endpoints)
  eco: TT func before: setup 102.4 ps (0 endpoints), hold 22.6 ps (0 endpoints)

A gate clocked early leaves its enable that much less time, and the split
leaf gates share one enable net across the partition. The leaf gates'
enables are now the partition's worst setup paths; release 1.0 kept
+24.5 ps.

.. list-table:: Partition, release 1.0 against the build (final databases)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Build
   * - placed cells
     - 28,702
     - 28,154
   * - clock buffers and gates
     - 600
     - 371
   * - hold buffers (on scan inputs, at the banks)
     - 995 (321, 111)
     - 688 (81, 0)
   * - clock network power at TT (`make measure-clock-power`)
     - 4.198 mW
     - 3.900 mW
   * - setup at SS (ECO stage)
     - +24.5 ps
     - -9.1 ps

The sign-off run of the build is in runs/r21_top_trunk.rst.
