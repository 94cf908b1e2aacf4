Build 22: the second pass of function mends, placed
====================================================

Build 22 is a clean clone of 14a7a27: the RTL with the second pass of function mends (descriptor wait only for
registration, removal and hash key frames, the replay pick hold, the drained entry's end, the marker pointer counted
from the ULPDU length field) on build 21's outline, before the boundary tracker and marker strip cuts of fb5d92c. It
ran ``make NUM_CORES=8 place``.

Synthesis and floorplan
-----------------------

.. code-block:: text

   synth_stat.txt:      170557 4.22E+04 cells
                        Chip area for module '\taconite_ddp': 42228.776860
   2_1_floorplan.log:   [INFO FLW-0401] Cells 25165 um2 with scan flops, macros 18820 um2, 52.81% of the fixed
                        365.04 x 228.15 um core

Placement
---------

The setup repair of ``3_5_place_dp`` against build 21:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Build 21 (46273fa)
     - Build 22 (14a7a27)
   * - 0
     - -883.1
     - -845.9
   * - 100
     - -567.2
     - -408.6
   * - 500
     - -271.9
     - -191.9
   * - 1000
     - -146.1
     - -94.6
   * - last
     - -120.2, ended (2,065 resized, 107 buffers)
     - -92.3 at 1,596, then -69.3 after the final threshold swaps (2,039 resized, 164 buffers, 1,029 endpoints
       failing)

The placed figure (``3_6_clock_slack.rpt``) is -69.5 ps for core_clk at SS (build 21: -120.3 ps), rx_clk +349.8 and
rec_clk +299.4 ps, TNS -23.7 ns (build 21: -37.4 ns). The repair took 1 h 43 min. At the fast corner core_clk hold
is -17.1 ps and rx_clk -16.8 ps before the clock tree, as on earlier builds.

The reorder manager groups that led build 21 (the store's full flag into the queue count, the block directory into
the context write-back) are gone: the second pass of mends rewrote the descriptor ready and the queue push. The worst
endpoint groups now, from a probe on ``3_place.odb`` with placement parasitics (worst slack in ps, endpoints within
the 1,078 failing):

.. code-block:: text

   -69.5     8  u_boundary_tracker.fresh_load          -> u_boundary_tracker.feedback
   -65.5    28  u_marker_strip.out_valid               -> u_boundary_tracker.pass_ctx
   -63.6     4  u_boundary_tracker.fresh_load          -> u_boundary_tracker.pass_field_held_lane
   -63.5     8  u_reorder_manager.fb                   -> u_reorder_manager.block_valid
   -58.8     1  u_core_rst_sync.stage3_q               -> u_boundary_tracker.s1_match_marker
   -53.2    18  u_reorder_manager.fb_compare_seq_q     -> u_reorder_manager.hunting_q
   -52.9     7  u_context_store.read_data              -> u_reorder_manager.a5_held_blocks_q
   -51.9     3  u_core_rst_sync.stage3_q               -> u_ddp_decoder.table_match
   -50.8     3  u_frame_parser.frame_next              -> u_frame_parser.d2
   -50.0     3  u_reorder_manager.valid_select_conn_q  -> u_reorder_manager.feedback_live_q
   -48.9   474  u_reorder_manager.block_owner          -> u_reorder_manager.table_q

The first three groups are the ones that fb5d92c cuts. The rest are within 20 ps of the 5% goal (-51.2 ps); the
synchronized core reset reaches single endpoints far from its flop, and the block directory and feedback compare
groups in the reorder manager are the next cuts.

The boundary tracker is still placed in two parts, one beside the marker strip and one beside the connection CAM,
and the reorder manager spreads over the whole south half:

.. image:: place-b22-14a7a27.png

Not run: the clock tree, global route and everything after. The RTL has changed since, so the next layout starts
from a new build.
