Build 24: the third pass of function mends, placed with eight threads
=====================================================================

Build 24 is a clean clone of e7ac887: build 23's RTL with the split length join of the framer, the replay close at a
decision, the hunt entry timestamps and the configuration frames at the usual spacing, on the same outline. It ran
``make NUM_CORES=8 place``, as build 22 did, in 1 h 36 min for the placement stages.

.. code-block:: text

   synth_stat.txt:      171703 4.24E+04 cells
                        Chip area for module '\taconite_ddp': 42407.338120
   2_1_floorplan.log:   [INFO FLW-0401] Cells 25338 um2 with scan flops, macros 18820 um2, 53.02% of the fixed
                        365.04 x 228.15 um core
   check_floorplan.py:  9 passed or open, 0 failed

The setup repair of ``3_5_place_dp`` (worst slack in ps):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Build 22 (14a7a27, 8 threads)
     - Build 23 (5073711, 4 threads)
     - Build 24 (e7ac887, 8 threads)
   * - 0
     - -845.9
     - -1,242.0
     - -942.0
   * - 500
     - -191.9
     - -262.4
     - -239.6
   * - 1000
     - -94.6
     - -150.9
     - -141.3
   * - final
     - -69.3
     - -135.1
     - -129.6 (2,051 resized, 122 buffers, 1,973 endpoints failing)

The placed figure is -130.4 ps for core_clk at SS (``3_6_clock_slack.rpt``), TNS -90.6 ns, with rx_clk at +349.5 ps and rec_clk at
+261.8 ps. The worst groups from the probe on ``3_place.odb`` (worst slack in ps, endpoints within the 1,984 failing):

.. code-block:: text

   -130.4     8  u_core_rst_sync.stage3_q          -> u_reorder_manager.pickable_q
   -128.1     6  u_reorder_manager.s4_end_q        -> u_reorder_manager.queue_q
   -127.0     3  u_reorder_manager.forward_ctx     -> u_reorder_manager.a5_held_q
   -121.1     8  u_reorder_manager.fb              -> u_reorder_manager.block_valid
   -120.8    23  u_reorder_manager.forward_ctx     -> u_reorder_manager.a5_first_seq_q
   -106.9   388  u_reorder_manager.block_valid     -> u_reorder_manager.table_q
   -106.6    66  u_reorder_manager.round_robin_q   -> u_reorder_manager.served
   -102.6   164  u_reorder_manager.table_q         -> u_reorder_manager.table_q

Of the failing endpoints 1,503 are in the reorder manager, 237 in the boundary tracker, 115 in the DDP decoder and 99
in the CRC check. The tracker is no longer the worst group (build 23: -135.4 ps on ``fresh_load``), but the picture
still shows a tail of it running south-west to the framing half of the context macros under store pair 1, away from
the marker strip.

.. image:: place-b24-e7ac887.png

Diagnosis and next steps: the worst paths are now the reorder manager's own, from the context forwarding into the
stage A registers, from the block directory into the replay table, from the decision's end offset into the row
queue, and the core reset into the pick flags. They need RTL cuts in the reorder manager. The framing half of the
context macros is moved under store pair 3, below the framer (f8042c8), for the next build. Not run: the clock tree
and everything after.
