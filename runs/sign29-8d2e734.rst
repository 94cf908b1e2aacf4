Build 29: the head's RTL in the outline set again, to the global route
=====================================================================

Build 29 is a clean clone of 1b520ef: the RTL of 8d2e734 (the five-row replay FIFO and the strip, tracker and
decoder cuts of build 27's groups) with the outline set again for its netlist, a core of 369.360 x 230.850 um
(6,840 sites, 855 rows) and a die of 373.464 x 235.170 um (87,828 um2). It ran ``make NUM_CORES=8 global-route``.
The first run stopped after placement because the clone's ``signoff/pending`` still listed the utilization row,
which the floorplan check then reported as passing; with the row taken out (as on main, 991aa68) the same make went
on from the placed database.

.. code-block:: text

   synth_stat.txt:       178662 cells, Chip area for module '\taconite_ddp': 43296.791020
   2_1_floorplan.log:    [INFO IFP-0102] Core area: 85266.756 um^2
                         [INFO IFP-0103] Total instances area: 45072.853 um^2
                         [INFO IFP-0104] Effective utilization: 0.529
   check_floorplan.py:   utilization 52.89% of a 85267 um2 core at global placement and at 3_place.odb,
                         the other 8 checks pass
   3_5_place_dp.log:     final | 18 | 2115 | 212 | 26 | 78 | +0.1% | -105.525 | ... | 2809 | ...
                         tns max -104133.33
   3_6_clock_slack.rpt:  slow core_clk setup -105.5
   4_1_cts.log:          final | 4 | 1072 | 22 | 5 | 19 | +0.0% | -89.307 | -21552.0 | ...
                         [INFO RSZ-0032] Inserted 54 hold buffers.
   4_2_shift_hold.log:   worst slack min -68.4, Inserted 68 hold buffers, worst slack min 10.0
   5_1_grt.log:          Total 11308202 2734056 24.18% 0 / 0 / 0
                         worst slack max -119.4 (global-route parasitics, before the repair)

Stage times at 8 threads, from the stage logs: floorplan 6 min, global placement 13 min, detailed placement with
the scan order and the repair 54 min, clock tree with its repair 65 min, shift hold 11 min, and the global route
took 10 extra iterations (about 20 minutes) to remove a small overflow under the store pairs (the congestion
reports after 5 and 10 iterations list 9 and 6 cells of one track over, on store read data), ending with none.

The probe of ``3_place.odb`` (placement parasitics, slow corner) lists 2,823 failing endpoints, 2,227 in the reorder
manager and 405 in the boundary tracker. Its worst groups, worst slack in ps and endpoints:

.. code-block:: text

   -105.5     2  u_boundary_tracker.fresh_load        -> u_boundary_tracker.pass_field_row_lane
    -96.6     1  u_marker_strip.out_valid             -> u_boundary_tracker.flight_hit
    -95.8    11  u_marker_strip.s2_first              -> u_marker_strip.out_cbyte
    -95.1   197  u_marker_strip.s2_first              -> u_boundary_tracker.pass_cbyte
    -87.5   226  u_reorder_manager.a5_held_blocks_q   -> u_reorder_manager.queue_q
    -84.6     7  u_config_engine.age_limit            -> u_reorder_manager.a5_picks_q
    -82.4   299  u_reorder_manager.table_q            -> u_reorder_manager.table_q
    -81.1     9  u_boundary_tracker.busy_bytes        -> u_boundary_tracker.pass_lane_q
    -78.0   208  u_reorder_manager.block_valid        -> u_reorder_manager.lost_q
    -73.4   409  u_reorder_manager.read_seq_q         -> u_reorder_manager.table_q

.. image:: place-b29-8d2e734.png

Diagnosis: the cuts of 18f88f4 to 9bcdba4 took the worst slack from build 28's -125.9 ps to -105.5 ps and the TNS
from -95.8 to -104.1 ns at about 4,700 more cells. The worst groups are now the strip's next-row first byte (the
per-lane join of c2ad0db) into the tracker, the tracker's fresh load, and the reorder manager's stage A block test
into the row queue and the replay table update. Cuts for these groups were made after this build (rows of the RTL
freeze table from b19317c on) and are not laid out.

The global route stage's own repair (``global_route_repair.tcl``) ran on global-route parasitics:

.. code-block:: text

   5_1_grt.log:  worst slack max -119.4 (before the repair)
                 final | 1 | 1853 | 114 | 8 | 113 | +0.0% | -41.621 | -3061.8 | -11686.5 | 1852 | ...

Its setup pass ended at -41.6 ps (build 26: -48.9 ps at the end of its stage). The hold pass then inserted 580 hold
buffers, and the stage ended on global-route parasitics at:

.. code-block:: text

   5_1_grt.log:  [INFO RSZ-0032] Inserted 580 hold buffers.
                 worst slack max -40.5
                 worst slack min 9.8
                 tns max -12077.1
                 Elapsed time: 3:33:18

The stage took 3 h 33 min, 20 minutes of it in pin access and 20 in the route with its extra iterations. The
detailed route and every later stage were not run on this build.
