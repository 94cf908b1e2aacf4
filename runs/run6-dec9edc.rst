Runs 5 and 6: placement repair, own core clock tree, global route
==================================================================

Run 5 placed commit 890e8cf with the flow of that commit (8 threads) and repaired setup after placement. Run 5c took
its repaired placement through the clock tree of d4f7949 (own ``core_clk`` tree, the tree builder for ``rx_clk`` and
``rec_clk``), the stock repair of setup and hold after the tree, and global route. Run 6 placed commit dec9edc, which
carries this session's RTL changes of the reorder cluster, the framer and the front units, with the setup repair now
in the detailed placement step, and went on through the tree and global route.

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
   * - run4
     - bc1e8e6
     - -1,109.5
     - -331.8
     - 7,327
     - +449.3, +126.0
     - -
   * - run5
     - 890e8cf
     - -831.4
     - -328.3
     - not counted
     - +437.3, +143.4
     - -
   * - run6
     - dec9edc
     - -822.0
     - -172.1
     - 2,130
     - +356.3, +303.7
     - 151,020

Slow corner, estimated parasitics, from ``3_clock_slack.rpt`` and ``3_6_clock_slack.rpt``; the cell count is
``signoff --only size`` on run6's synthesis (buffers and ties aside). Run6's floorplan check passed 8 of 8 (53.03%,
1.601:1, 8 chains). Run6's worst groups after repair (``paths_run6``, 2,130 endpoints below -51 ps):

.. code-block:: text

   GROUP    -172.1     31 u_boundary_tracker.pass_first_lane -> u_crc32c_check.c1_open_row
   GROUP    -171.5      5 u_core_rst_sync.stage3_q -> u_egress_fifo.wr_free
   GROUP    -165.9    582 u_boundary_tracker.pass_fresh -> u_ddp_decoder.g_table
   GROUP    -161.4      7 u_reorder_manager.table_q -> u_reorder_manager.block_valid
   GROUP    -158.6     41 u_boundary_tracker.busy -> u_boundary_tracker.pass_ctx
   GROUP    -120.2    184 u_reorder_manager.store_write_hint_pair -> u_reorder_manager.rows_q

By end unit: reorder_manager 920, ddp_decoder 741, boundary_tracker 153, marker_strip 108, context_store 97,
crc32c_check 66. The RTL commits after dec9edc (reorder cluster, DDP decoder, CRC check, egress FIFO, status counters)
went after these groups; no placement of them has run yet.

Clock tree and hold (run 5c)
----------------------------

``tests/signoff/clock_tree.tcl`` on run 5c's tree database (estimated parasitics):

.. code-block:: text

   mode func, corner slow     core_clk 277.6 to 380.5 ps (103.0)   rx_clk 277.2 to 295.5 (18.2)   rec_clk 218.0 to 230.4 (12.4)
   mode func, corner fast     core_clk 186.8 to 272.2 ps (85.4)    rx_clk 164.6 to 176.6 (11.9)   rec_clk 127.5 to 136.2 (8.7)
   mode shift, corner slow    core_clk tree 344.1 to 447.0 ps      rx_clk tree 387.1 to 405.4     rec_clk tree 341.4 to 353.8

In shift the scan_clk buffers ahead of each mux add 67 ps on the core tree and 110 ps on the rx tree, so all three
trees miss 350 ps there. The stock repair after the tree ran for 1 hour 53 minutes: setup ended at -203.3 ps and
14,712 hold buffers went in (3.86% of the standard-cell area, ``tests/signoff/hold_buffers.tcl``), and hold still
failed (RSZ-0064). Read with ``tests/signoff/hold_buffers.tcl`` of a06d244 (port budgets against the mean clock
arrival, as in the flow; the first reading without it showed the rx tree's insertion as a 246 ps hold miss on every
capture input):

.. code-block:: text

   corner   mode       worst ps     total ps  endpoints  buffers     area um2    share
   slow     func          -30.1      -2081.9        228    14712      1072.50    3.86%
   slow     shift         -47.6      -2679.8        324    14712      1072.50    3.86%
   typical  func          -33.8      -6743.7        775    14712      1072.50    3.86%
   typical  shift         -45.1      -1995.0        304    14712      1072.50    3.86%
   fast     func          -38.3     -17230.9       1876    14712      1072.50    3.86%
   fast     shift         -54.2      -3753.3        600    14712      1072.50    3.86%

The func misses are on the scan inputs from flop to flop (``u_boundary_tracker.feedback[13]/SI`` -30.1 ps at SS),
which the functional SDC held untimed during the repair; scan_en now leaves case analysis for it (31da9d7). The shift
misses are there too and at the synchronizer inputs between trees (``u_egress_fifo.u_read_flush_sync.stage1_q[1]/D``
-35.3 ps), which the flow never times, because it repairs the functional mode only. Both are open.

Run 6's tree was built with the rec_clk clock gates left without a tree (``cts-dec9edc``): the stock repair took 49
minutes, ended at -299.3 ps of setup with 16,814 hold buffers, and left -632.8 ps of hold at the record output.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Resources used
     - Wire length
     - Routed nets
     - Global route time
     - Setup at the start of the repair after global route
   * - run5c
     - 0
     - 26.46%
     - 2,032,050 um
     - 188,844
     - 11 min
     - -377.0 ps (7,265 endpoints)
   * - run6
     - 0
     - 25.91%
     - 1,949,502 um
     - 187,696
     - 6.5 min
     - -334.8 ps (3,688 endpoints)

Both routed globally without overflow at a 20% layer reserve (run1 had 6 overflowed gcells at 25%). The stock repair
after global route was still running when this record was written; its progress is in the last section.
Detailed routing did not start: timing is not nearly met.

Not run: detailed route, GDS, the full sign-off, power and IR drop.

Repair after global route
-------------------------

The stock repair after global route (``repair_design``, then setup and hold) read as follows when the runs were
stopped for the landing:

.. code-block:: text

   run5c  setup   final | ... | -143.267 |  -84623.9 | -236463.5 |   5145 | u_config_engine.recent_...
   run5c  hold          360 |  0 | 88 | 0 | +0.2% | -365.589 | -42273.105 | u_reorder_manager.rows_q[857]/SI  (running)
   run6   setup   final | ... | -334.411 |   -5011.2 |   -7049.5 |    481 | u_record_outp...
   run6   hold          440 |  0 | 1028 | 0 | +0.3% | -622.583 | -124367.844 | u_record_output.rec_tdata[50]/SI  (stopped)

On run5c global routing parasitics brought the worst setup slack from -203.3 ps after the tree to -377.0 ps, and the
repair took it to -143.3 ps. Run6's repair was held at -334.4 ps by the record output, whose clock gates had no tree
(fixed in 7d4bba8), and was stopped during its hold repair. The hold figures of these repairs include the scan paths,
which the SDC written after the tree left case-analysed (fixed in 31da9d7).

Run 7 placed 7b22414 (this session's last RTL but a6ffdb0, which reverts one replay-read change) for the placed
figure: -784.8 ps before the placement repair (6,389 failing endpoints, against -822.0 and 8,221 on run6). After the repair it gave -168.1 ps
(``3_6_clock_slack.rpt``; the repair's last line read -165.2 ps with 2,455 endpoints below zero, the worst in the DDP
decoder), rx_clk +333.7 ps and rec_clk +298.0 ps, TNS -127.9 ns, 146,644 synthesized cells, and the floorplan check
passed 8 of 8 (53.02%, 1.601:1). Its endpoints were not grouped by unit for lack of time.
