Run 12: placement of ebcf032
============================

Run 12 placed commit ebcf032, which holds both rounds of RTL changes after the freeze (dd94050 to ebcf032), with 4
threads and the flow of run 11. It stopped after placement by design.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - core_clk before repair (ps)
     - core_clk after repair (ps)
     - endpoints below -51 ps
     - rx_clk, rec_clk (ps)
   * - run10
     - ee71151
     - -1,043.2
     - -150.8
     - 602
     - +329.3, +303.0
   * - run11
     - 3b5461c
     - -919.5
     - -91.1
     - 229
     - +285.8, +301.4
   * - run12
     - ebcf032
     - -913.6
     - -51.0 (-50.995)
     - 0
     - +359.5, +297.2

Slow corner, estimated parasitics, after the placement repair (``3_6_clock_slack.rpt``; the three-decimal figure from
``report_worst_slack`` on the same database). The floorplan and scan check passed 8 of 8 (55% after the repair,
44,192 um2). Eight endpoints lie below -45 ps:

.. code-block:: text

   GROUP     -51.0      1 u_marker_strip.out_cmd -> u_boundary_tracker.open_here
   GROUP     -50.3      1 u_marker_strip.out_cmd -> u_context_store.u_ctx_3
   GROUP     -48.6      1 u_marker_strip.out_ctx -> u_boundary_tracker.pass_end_timestamp
   GROUP     -48.1      1 u_marker_strip.out_cmd -> u_boundary_tracker.flight_hit
   GROUP     -46.2      1 u_marker_strip.out_ctx -> u_boundary_tracker.pass_end_replay
   GROUP     -45.5      2 u_marker_strip.out_cmd -> u_context_store.u_ctx_2
   GROUP     -45.5      1 u_reorder_manager.forward_ctx -> u_reorder_manager.a5_short_q

The placed timing target (no lower than -51 ps on ``core_clk``) is met, by 0.005 ps. That margin is far smaller than
the 50 ps by which placement alone moved the worst slack between runs 9 and 10, so another placement of the same RTL
may miss it; the marker strip's command and context registers into the tracker and the context store are the paths to
widen next.

Clock tree and global route
---------------------------

Run 12 went on to the clock tree and global route in the same folder with 8 threads (``make NUM_CORES=8
global-route``, flow of ebcf032). The tree step took 16 minutes and the global route with its repair 37 minutes.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - after the tree, before repair
     - -80.9 (repair start)
     - 
     - 1,737 setup endpoints, 11,040 hold endpoints within the 10 ps margin
   * - after the tree's repair
     - -22.1
     - -5.8 against the 10 ps margin (u_config_engine.plan_q[108] SI)
     - 9,946 hold buffers
   * - shift hold repair
     - 
     - +10.0 in shift
     - 96 hold buffers
   * - global route, before its repair
     - -33.1
     - -7.6
     - 0 overflow, 23.74% of resources, 1,771,609 um
   * - global route, after its repair
     - -8.2 (TNS -47.8 ps)
     - +5.3
     - 13 endpoints below 0 in the repair's own count

Slow and fast corners, estimated parasitics (placement for the tree, global routes after). The tree's own report on
``core_clk`` reads latencies from 240.2 to 361.6 ps on the worst setup pair, so the 350 ps insertion limit is missed
again. Run 12 was not routed further: the machine's memory holds only one detailed route, and it went to a clean
checkout of the later commits (synthesis with the array mapping, the repair stage after routing).
