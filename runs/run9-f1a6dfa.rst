Run 9: placement and clock tree of f1a6dfa
==========================================

Run 9 built commit f1a6dfa from an exported tree with 4 threads: synthesis, floorplan, placement with its setup
repair, the present clock trees (16 regions under a fanout-four upper tree, gate copies per 16 flops, root buffers for
``rx_clk`` and ``rec_clk``), the repair after the tree with the kit's hold buffers allowed, and the shift hold step. Its
RTL holds every commit of the reorder cluster, framer and front units up to a5b817e. Global route was stopped after
pin access, because the detailed routing of run 8 needed the memory (45 GB of 47 GB in use).

Placement
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - core_clk before repair (ps)
     - core_clk after repair (ps)
     - endpoints below -51 ps
     - rx_clk, rec_clk (ps)
     - synthesized cells
   * - run7
     - 7b22414
     - -784.8
     - -168.1
     - 1,026
     - +333.7, +298.0
     - 146,644
   * - run8
     - c7f5457 (RTL of 440b777)
     - -922.2
     - -140.1
     - not counted
     - +300.8, +274.7
     - -
   * - run9
     - f1a6dfa
     - -983.1
     - -100.9
     - 202
     - +354.8, +298.3
     - 145,220

Slow corner, estimated parasitics (``3_6_clock_slack.rpt``); cells from ``signoff --only size`` (buffers and ties
aside). The worst groups of run 9 after repair:

.. code-block:: text

   GROUP    -100.9     17 u_frame_parser.desc -> u_connection_cam.tag_q
   GROUP     -99.5      1 u_boundary_tracker.busy -> u_boundary_tracker.lo_start
   GROUP     -93.6     22 u_boundary_tracker.pass_start_index -> u_ddp_decoder.table_rank
   GROUP     -93.1     18 u_boundary_tracker.busy -> u_boundary_tracker.pass_ctx
   GROUP     -92.3      2 u_reorder_manager.table_q -> u_reorder_manager.feedback_live_q
   GROUP     -87.8      8 u_reorder_manager.queue_count_q -> u_reorder_manager.block_valid

The first group runs from the parser's frame kind through the select of the tuple (296 loads behind four buffer
levels) into the connection CAM's tag; 3d7978b registers copies of the kind beside the select. No placement of the
commits after f1a6dfa has run.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - setup after the tree's repair (ps)
     - TNS (ns)
     - hold buffers
     - func hold left (ps)
     - shift hold step
   * - run8
     - c7f5457
     - -68.4
     - -12.9
     - 5,543
     - -87.3
     - 1,544 buffers, +6.2 ps
   * - run9
     - f1a6dfa
     - -55.1
     - -5.4
     - 8,466
     - -44.1
     - 397 buffers, +10.0 ps

The own check (``tests/signoff/clock_tree.tcl``, slow corner, estimated parasitics) on each database after the tree:

.. code-block:: text

   run8 func   core_clk 305.7 to 441.3 ps (135.7)   rx_clk 273.3 to 290.1 (16.8)   rec_clk 227.0 to 278.1 (51.1)
   run8 shift  core_clk 372.0 to 507.6 ps (135.7)   rx_clk 394.8 to 411.5 (16.8)   rec_clk 338.0 to 389.2 (51.1)
   run9 func   core_clk 254.2 to 386.7 ps (132.5)   rx_clk 204.4 to 261.9 (57.5)   rec_clk 157.7 to 241.4 (83.7)
   run9 shift  core_clk 266.1 to 398.6 ps (132.5)   rx_clk 292.2 to 349.8 (57.5)   rec_clk 238.3 to 322.0 (83.7)

The present tree brings ``rx_clk`` and ``rec_clk`` within 350 ps in both modes and takes 109 ps off the worst
``core_clk`` insertion in ``shift``, but ``core_clk`` still misses 350 ps by 36.7 and 48.6 ps and 80 ps of skew by
52.5 ps, and ``rec_clk`` misses skew by 3.7 ps (its macros come early). The hold left after the tree's repair is on
scan inputs (``pass_rseq`` SI, -44.1 ps); on run 8 the same kind of path was met by the repair after global route.

Not run: global route and everything after it, the fast corner of the clock check.
