========================================
r01: Trial Synthesis and the Build Size
========================================

The first synthesis of `esch_part` at the planned 256 consumers (OpenROAD-flow-
scripts, Yosys, SS libraries, LVT and SLVT, DFFHQx4 excluded) gave the figures
below. The specification asks for the consumer count, 192 to 320, that comes
nearest 25,000 cells per partition.

.. code-block:: text

   35054 5.26E+03 cells
   Chip area for module '\esch_part': 5257.412080

The netlist also held 4,053 flip-flops, more than four scan chains of at most
1,000 can take. A flat Yosys count of the same RTL at 192 consumers gave 22,546
cells against 29,079 at 256, a ratio of 0.775, which puts 192 near 27,000 cells.
`CONSUMERS` was set to 192.

.. list-table:: Partition synthesis by size
   :header-rows: 1

   * - Consumers
     - Cells
     - Flip-flops
     - Cell area (um2)
     - Source
   * - 256
     - 35,054
     - 4,053
     - 5,257
     - first flow synthesis
   * - 256
     - 32,201
     - 4,049
     - 4,922
     - flow synthesis with the final settings (`REMOVE_ABC_BUFFERS`)
   * - 192
     - 27,517
     - 3,191
     - 4,066
     - flow synthesis, RTL of commit ce7d420

At 192 the chip has 768 consumers in 48 tenant groups and 16 SRAM macros
(three banks per partition). The top's first synthesis gave 14,499 cells.
