================================================
r07: Partition Floorplan at 320 Consumers (R9)
================================================

Design review fault R9 asks whether the banks still fit the partition at the
largest accepted size. `make part-size-check` synthesizes the partition with
`CONSUMERS` = 320 (five banks), sizes the core from that synthesis at 48% and
1:1.5, places the banks with the partition's own floorplan script and checks
the outline and the bank columns. Commit 205d0d9, four threads.

.. code-block:: text

   check_floorplan: utilization: pass (48.9% of the core, allowed 46 to 58%)
   check_floorplan: outline: pass (98.4 x 146.6 um, height 1.489 of width, portrait 1.5:1)
   check_floorplan: bank_columns: pass (5 banks in 2 columns)
   part-size-check: 320 consumers fit the outline with the banks in two facing columns

The five banks stand three and two in facing columns, inside the core, with
pins inward. The run stops at macro placement, so rows, pins and routing
layers are judged only on the build size (192); the check's lines for them at
this stage are not read. The top is not built at 320, since its pools hold 64
groups and 320 consumers per partition make 80.
