Build 20: the mended RTL with the replay table and decision cuts, placed
========================================================================

Build 20 is a clean clone of a6444d0: the mended RTL with the replay table cut of build 19 and the stage B
decision cut, which writes each field group of the replay table under a flag of its own. It ran ``make
NUM_CORES=12 global-route`` from 06:47.

Synthesis and floorplan
-----------------------

.. code-block:: text

   synth_stat.txt:          169618 cells, Chip area for module '\taconite_ddp': 42036.656200
   signoff --only size:     synth_cells=1.5488e+05          (build 18: 1.5628e+05)
   tests/xcheck/run.sh:     1278 samples, 0 with an unknown control output, PASS
   check_floorplan.py:      OPEN utilization: 54.98% of a 79629 um2 core, planned 53.0% +-1; listed in signoff/pending
                            PASS aspect 1.601:1, fixed outline 82,104 um2, macro orientation and regions,
                            keep-outs, pin edges, routing layers, 8 scan chains

Placement
---------

OpenSTA on ``3_4_place_resized.odb`` before the repair (probe session, slow corner, ideal clocks) gave -868.0 ps
and -2,063 ns, worst ``queue_count_q`` through ``replay_go`` into next[28] of replay table entry 7 (-867.7 ps,
about 16 logic cells and 10 wire and load buffers). The setup repair of ``3_5_place_dp`` against the two builds
before:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Build 18 (d9c4b73)
     - Build 19 (61bfe38)
     - Build 20 (a6444d0)
   * - 0
     - -1,213.5
     - -896.5
     - -766.4
   * - 100
     - -735.4
     - -550.3
     - -448.8
   * - 500
     - -409.4
     - -307.3
     - -239.7
   * - 1000
     - -279.6
     - -178.3
     - -134.6
   * - last
     - stopped at 1,028
     - -178.2 at 1,480, stopped
     - -133.4 at 1,588, ended

The placed figure (``3_6_clock_slack.rpt``) is -123.8 ps for core_clk at SS (build 17, before the mends:
-68.5 ps), with rx_clk +316.4 and rec_clk +281.5 ps. TNS is -100.6 ns. Of the 200 worst endpoints the groups are:

.. code-block:: text

   worst    endpoints  group
   -123.8        8     u_context_store.u_ctx_2.u_macro/addr_in   from u_marker_strip.out_valid
   -121.2        1     u_config_engine.recent_q                  from u_config_engine.tag_q
   -120.9       15     u_ddp_decoder.table_rank                  from u_boundary_tracker.pass_conn
   -116.7        3     u_boundary_tracker.s1_match_marker        from u_marker_strip.out_valid
   -115.9        2     u_boundary_tracker.s1_match
   -113.2      114     u_reorder_manager.table_q                 conn compare of the stored-row update into
                                                                 the later timestamps
   -104.9        9     u_crc32c_check.c1_open_bytes              from u_boundary_tracker.pass_first_lane
   -100.8       29     u_reorder_manager.queue_q                 from table_q
    -95.4        1     u_reorder_manager.pickable_q
    -94.5        7     u_reorder_manager.lost_q

The paths no longer come from one mechanism. The long replay table paths are down to the level of the others,
and the worst ten groups lie in six units, most of them 20 to 28 cells with placement wire. The reorder manager
spreads over the whole south-west of the core and the boundary tracker is placed in two parts, one beside the
framer and one under the connection CAM (``place-b20-a6444d0.png``), so part of the tracker's loop and its paths
to the decoder and the CRC check cross the core.

.. image:: place-b20-a6444d0.png

Two more cuts were tried on the side. The reorder store's bank ports now come from registers loaded after the
owner check (cf91c3f), because build 19's repair ended on the path from ``merge_block_q`` through the owner check
into ``we_in`` of bank 0 with about 160 ps of wire (-178 ps). A one-cycle-late replay row update with a forwarded
view of the table was exact (bench, identical traces of the table on all 12 bench runs, random co-simulation of
both versions without a mismatch in 13 seeds) but gave no depth gain, because ``replay_go`` also reaches the
table through the feedback's stale test, so it was not kept. Neither is in build 20.

Clock tree
----------

The clock tree stage built the three trees and began its setup repair with propagated clocks. The tree builder's
report gave the largest latencies below (the tree stage's skew figures include uncertainty and reconvergence; the
own clock tree check did not run, because the stage did not end):

.. code-block:: text

   Clock core_clk   328.88 source latency u_config_engine.context_index[4]/CLK
                    330.34 target latency u_reorder_manager.g_replay[1].data_q[184]/CLK
   Clock rec_clk    213.05 target latency u_egress_fifo.rd_data[39]/CLK
   Clock rx_clk     268.76 target latency u_capture_input.beat_data_q[124]/CLK

The repair after the tree started at -611.7 ps (3,605 endpoints, worst ``u_boundary_tracker.s1_match_marker[5]``)
and stood at -94.0 ps after 230 iterations (worst ``u_reorder_manager.pickable_q[6]``), when the build was stopped
at 09:25, so that the CI dry run and the RTL work on the paths above had the machine. Build 20 has no global
route. Its placed database stays in the build cache; the RTL after it (cf91c3f and later) needs a new build.
