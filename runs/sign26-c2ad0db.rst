Build 26: the head before the reorder manager cuts, to the global route
======================================================================

Build 26 is a clean clone of c2ad0db: build 25's RTL and floorplan with the ingress room of a close (e91589b) and the
marker strip's per-lane join (c2ad0db). It ran ``make NUM_CORES=4 global-route``, the first clock tree and global
route on the floorplan that puts the framing half of the context macros under store pair 3.

.. code-block:: text

   synth_stat.txt:      172543 cells
                        Chip area for module '\taconite_ddp': 42499.629520
   2_1_floorplan.log:   [INFO FLW-0401] Cells 25447 um2 with scan flops, macros 18820 um2, 53.15% of the fixed
                        365.04 x 228.15 um core
   3_5_place_dp.log:    tns max -167972.19
   3_6_clock_slack.rpt: slow core_clk setup -150.7
   5_1_grt.tmp.log:     [INFO GRT-0096] Final congestion report:
                        Total         10990506       2644373           24.06%             0 /  0 /  0
                        worst slack max -109.6
                        worst slack min 2.4

The placement repair stopped at its 1,000-iteration bound at -163.0 ps and ended at -150.2 ps after the detailed
placement. The placed figure is -150.7 ps for core_clk at SS, TNS -168.0 ns over 3,131 failing endpoints, against
-110.0 ps and -92.0 ns for build 25. Its worst groups (probe of ``3_place.odb``, worst slack in ps, endpoints):

.. code-block:: text

   -150.7     1  u_context_store.read_data            -> u_reorder_manager.a5_short_q
   -145.2    24  u_boundary_tracker.pass_cmd          -> u_ddp_decoder.table_rank
   -140.9   681  u_reorder_store.held_q               -> u_reorder_manager.queue_q
   -136.4   656  u_reorder_manager.block_owner        -> u_reorder_manager.table_q
   -126.8     8  u_reorder_manager.fb                 -> u_reorder_manager.block_valid
   -118.4     8  u_core_rst_sync.stage3_q             -> u_reorder_manager.pickable_q

The clock tree and the shift hold repair ran. The global route has no overflow and uses 24.06% of the routing
resources (build 15: 24.39%). On global-route parasitics setup starts at -109.6 ps, 41 ps better than the placed
estimate. The repair after global route (setup to a 20 ps margin on the worst tenth, then hold) ended at -23.3 ps of
setup and +10.0 ps of hold on its estimates, and after the incremental route and the legalization the stage ends
at:

.. code-block:: text

   5_1_grt.log:   worst slack max -48.9
                  worst slack min 8.0
                  tns max -3978.9

The tree's skew report in ``4_1_cts.log`` gives a core_clk target latency of 364.9 ps at one boundary tracker flop
(``snapshot_high[105]``), above the 350 ps insertion limit; the project's own clock tree check was not run on this
database.

Not run: detailed routing and everything after. The RTL has moved on (reorder manager cuts, the replay FIFO of five
rows, strip and tracker cuts), so this database shows the floorplan's routability and the gap between placed and
global-route timing, and is not a candidate for sign-off.
