Build 23: the tracker and strip cuts, placed with four threads
==============================================================

Build 23 is a clean clone of 5073711: build 22's RTL with the boundary tracker and marker strip cuts of fb5d92c
(3a94739 to e30c802), on the same outline. It ran ``make NUM_CORES=4 place``, four threads against build 22's eight,
because the function work of the session shared the machine.

.. code-block:: text

   synth_stat.txt:      169918 4.22E+04 cells
                        Chip area for module '\taconite_ddp': 42152.188120
   2_1_floorplan.log:   [INFO FLW-0401] Cells 25079 um2 with scan flops, macros 18820 um2, 52.71% of the fixed
                        365.04 x 228.15 um core
   check_floorplan.py:  9 passed or open, 0 failed (utilization 52.74%)

The setup repair of ``3_5_place_dp`` started 396 ps worse than build 22's and did not catch up:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Build 22 (14a7a27, 8 threads)
     - Build 23 (5073711, 4 threads)
   * - 0
     - -845.9
     - -1,242.0
   * - 500
     - -191.9
     - -262.4
   * - 1000
     - -94.6
     - -150.9
   * - final
     - -69.3
     - -135.1 (2,127 resized, 116 buffers, 2,212 endpoints failing)

The placed figure is -135.4 ps for core_clk at SS, TNS -98.8 ns (build 22: -69.5 ps, -23.7 ns). The worst groups
from the probe on ``3_place.odb`` (worst slack in ps, endpoints within the 2,219 failing):

.. code-block:: text

   -135.4     9  u_boundary_tracker.fresh_load          -> u_boundary_tracker.pass_field_held_lane
   -134.1   394  u_reorder_manager.table_q              -> u_reorder_manager.table_q
   -126.8    45  u_boundary_tracker.fresh_remaining     -> u_boundary_tracker.g_boundary_lane.pass_lane_q
   -115.6     6  u_marker_strip.out_hunt                -> u_boundary_tracker.boundary
   -112.9   185  u_reorder_manager.read_seq_q           -> u_reorder_manager.table_q
   -112.6     9  u_reorder_manager.cut_end_q            -> u_reorder_manager.a5_held_blocks_q
   -107.6    24  u_boundary_tracker.pass_cur_feed       -> u_ddp_decoder.table_rank
   -106.4    31  u_reorder_manager.cut_end_q            -> u_reorder_manager.a5_first_seq_q

The same groups were 30 to 100 ps better in build 22 (``table_q`` into ``table_q`` -31.7 ps there), so the
difference is in the placement rather than in the cuts. The picture shows why: the boundary tracker is placed in
three parts, beside the marker strip, beside the connection CAM and under the reorder manager, and its loop runs
between them.

.. image:: place-b23-5073711.png

Diagnosis and next step: the tracker's placement decides the core_clk figure more than any cut since build 21, and
the global placement does not keep it together. The next layout runs at eight threads, as builds 21 and 22 did, and
the tracker's pull towards the connection CAM is to be read from its nets before the floorplan gets a placement
region for it. Not run: the clock tree and everything after.
