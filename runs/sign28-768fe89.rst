Build 28: the reorder manager cuts with their copies kept, placed
=================================================================

Build 28 is a clean clone of 768fe89: build 27's RTL with 8167f2f, which keeps both registers of each copy pair so
that synthesis no longer merges the copies of ``s4_end_q`` and of the forwarded ``rcv_nxt`` with their originals.
It ran ``make NUM_CORES=6 place`` beside builds 26 and 27.

.. code-block:: text

   synth_stat.txt:      173922 cells
                        Chip area for module '\taconite_ddp': 42703.589140
   2_1_floorplan.log:   [INFO FLW-0401] Cells 25629 um2 with scan flops, macros 18820 um2, 53.37% of the fixed
                        365.04 x 228.15 um core
   check_floorplan.py:  9 passed or open, 0 failed
   3_5_place_dp.log:    final | 20 | 1999 | 104 | 28 | 75 | +0.0% | -125.716 | ... | 2211 | ...
                        tns max -95808.88
   3_6_clock_slack.rpt: slow core_clk setup -125.9

.. list-table:: Setup repair of ``3_5_place_dp`` (worst slack in ps)
   :header-rows: 1

   * - Iteration
     - Build 26 (c2ad0db)
     - Build 27 (a3d2dfc)
     - Build 28 (768fe89)
   * - 0
     - -1,041.7
     - -1,405.8
     - -958.4
   * - 500
     - -289.8
     - -285.0
     - -246.1
   * - 1000
     - -163.0
     - -188.1
     - -138.5
   * - placed (``3_6_clock_slack.rpt``)
     - -150.7 (TNS -168.0 ns)
     - -175.7 (TNS -168.2 ns)
     - -125.9 (TNS -95.8 ns)

The worst groups (probe of ``3_place.odb`` with placement parasitics, worst slack in ps, endpoints within the 2,234
failing, of which 1,789 are in the reorder manager, 209 in the boundary tracker and 154 in the DDP decoder):

.. code-block:: text

   -125.9     8  u_reorder_manager.s3_conn_q          -> u_reorder_manager.pickable_q
   -122.9     6  u_boundary_tracker.busy_count        -> u_boundary_tracker.feedback
   -122.1   381  u_reorder_manager.served             -> u_reorder_manager.table_q
   -119.2   235  u_reorder_manager.table_q            -> u_reorder_manager.queue_q
   -114.8    45  u_boundary_tracker.fresh_remaining   -> u_boundary_tracker.g_boundary_lane.pass_lane_q
   -111.1    18  u_reorder_manager.table_q            -> u_reorder_manager.ctx_write_data
   -104.9   136  u_reorder_manager.read_seq_q         -> u_reorder_manager.table_q
    -94.4   128  u_reorder_manager.table_q            -> u_reorder_manager.table_q

.. image:: place-b28-768fe89.png

Diagnosis: with the copies kept, the stage A groups of builds 24 and 27 (``s4_end_copy_q``, the forwarded context)
are gone, and the worst slack and TNS are back near build 25's (-110.0 ps, -92.0 ns) with 2,234 failing endpoints
against 2,917 and 3,131. What is left is the pick hold from the stage 3 connection into ``pickable_q``, the replay
table's own update (``served``, ``read_seq_q`` and the table into itself), the table into the row queue and the
context write-back, and the tracker's fresh count. The cuts of the marker strip, tracker and decoder groups of build
27 (18f88f4 to 9bcdba4) and the replay FIFO of five rows (ba83cf2) came after this build and have not been laid
out. Not run: the clock tree and everything after.
