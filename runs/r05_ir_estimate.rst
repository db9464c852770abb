============================================
r05: Top Grid Static Drop before Placement
============================================

The top grid (M1 and M2 rails, M5 to M7 straps, M8 and M9 straps at the 50 um
bump pitch with one under every bump) was analysed on the floorplanned top with
the virus power estimated at 90 mW: 47 mW in the 16 SRAMs by their stated
figures and the rest spread over the logic area. Each bump is modelled as feed
points over its pad footprint on M9. The partitions' share reaches the grid at
their M6 pins. Commit 7cb2e06.

.. code-block:: text

   top_ir_estimate: 90.0 mW assigned (47.0 mW in SRAMs with 3 banks a partition,
                    0.828 mW per 1000 um2 of logic, 3140 tap cells)
   top_ir_estimate: VDD worst static drop 9.32 mV, limit 14.70 mV: pass
   top_ir_estimate: VSS worst static drop 11.18 mV, limit 14.70 mV: pass

The first version of the grid had no pair of M8 and M9 straps midway between
the bumps, and VSS over the centre SRAMs read 14.4 to 17.8 mV. A midway pair
was added. The same check, run on a copy of this floorplan with the outer and
midway straps removed (`make check-floorplan-cases`), reads 49.03 mV on VDD and
32.15 mV on VSS and fails.

OpenROAD's grid analysis ignored per-instance power for any instance whose
Liberty was loaded and used the SRAM views' own power instead (about 0.39 A per
pool macro), so the script loads only the standard-cell views.

These figures are estimates at the estimated power, not at 1.25 times the
simulated virus power. The partition's own drop against its 0.3% share has not
been analysed.
