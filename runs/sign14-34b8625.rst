Sign-off build 14: a clean checkout of 34b8625
==============================================

Build 14 is ``make signoff`` from a clean clone of commit 34b8625 (RTL of ebcf032, synthesis with the array mapping of
c7c8f80, the repair stage after routing). It ran with 8 threads up to global route and 12 for detailed routing, in two
make calls (``make NUM_CORES=8 global-route``, then ``make NUM_CORES=12 route``) so that the detailed route could wait
until no other large job was on the machine. The rest of ``make signoff`` (repair after routing, finish, the sign-off
and the own checks) continues in the same folder.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - synthesis
     - 5 min
     - 
     - 
     - 
   * - placement and its repair
     - 25 min (repair step)
     - -99.3 (rx_clk +333.8, rec_clk +278.8)
     - +27.9 slow, -12.9 fast (not yet repaired)
     - floorplan and scan check 8 of 8, 53.03%, 1.601:1; 382 endpoints below -51 ps
   * - clock tree and its repair
     - 22 min
     - -52.5
     - -17.2 against the 10 ps margin
     - 9,650 hold buffers
   * - shift hold
     - 
     - +501.7 in shift
     - -74.8 before, +10.0 after
     - 242 hold buffers
   * - global route and its repair
     - 42 min
     - -71.5 before, -13.5 after (TNS -0.21 ns)
     - -5.3 before, +9.9 after
     - 0 overflow, 24.24% of resources, 1,801,804 um; 956 hold buffers
   * - detailed route (12 threads)
     - 1 h 59 min
     - 
     - 
     - 0 violations after 17 iterations, 1,494,686 um, 2,330,071 vias, 0 antenna violations, peak 41.4 GB

Slow corner for setup, slow and fast for hold; estimated parasitics (placement up to the tree, global routes after).

Placement
---------

The same RTL placed at -51.0 ps in run 12 and at -99.3 ps here, with the array mapping in synthesis as the only input
change (157,003 cells against 157,490 at synthesis). The worst groups (``core_clk`` endpoints below -51 ps, after the
placement repair):

.. code-block:: text

   GROUP     -99.3     84 u_reorder_manager.fb -> u_reorder_manager.feedback_q
   GROUP     -94.5     64 u_reorder_manager.table_q -> u_reorder_manager.table_q
   GROUP     -94.4     18 u_boundary_tracker.pass_first_lane -> u_crc32c_check.c1_open_row
   GROUP     -87.9     40 u_reorder_manager.fb -> u_reorder_manager.table_q
   GROUP     -85.0      3 u_boundary_tracker.pass_mk_len -> u_crc32c_check.c1_open_row
   GROUP     -83.8      6 u_reorder_manager.table_q -> u_reorder_manager.block_valid
   GROUP     -82.1      6 u_reorder_manager.s4_end_q -> u_reorder_manager.queue_q

None of these groups was among run 12's eight endpoints below -45 ps, so the difference is placement and mapping
spread on paths that sit near the limit in both runs, not a new long path. The placed target of the specification
(-51 ps) is therefore missed on this build, and the repairs after the tree and after global route bring the build to
-13.5 ps before detailed routing.

Detailed routing
----------------

The router read the gcells of 0.285 um that ``detail_route_grid.tcl`` draws and ran with 12 threads, alone on the
machine. Its violations after each iteration:

.. code-block:: text

   iteration   0       1       2     3     4    5    6   ... 17
   violations  239,748 22,436  11,702  918  219  40   8   ... 0

Iterations 0 and 1 took 33 and 43 minutes and peaked at 39.2 and 41.4 GB; the whole step took 1 h 59 min (run 8, 8
threads: 2 h 54 min, 2 violations left). No violation is left, and the antenna check after routing finds none.

Timing of the routed database, before the repair after routing, in a session of its own (RCX extraction, SPEF read
for the slow and the fast corner, functional SDC with the built trees):

.. code-block:: text

   worst slack max -65.9        tns max -6099.1      (core_clk -65.9, rx_clk +324.4, rec_clk +231.9)
   worst slack min 0.2          tns min 0.0
   SETUP_FAILING_ENDPOINTS 490
   max slew: 1,200 pins over 320 ps, worst u_ingress_fifo.rd_word[248] SI 502.5 ps; no capacitance violation

Setup lost 52 ps from the global route estimate (-13.5 ps) to the extracted wires. Shift mode was not timed here.

Not yet run on this build: the repair after routing, the finish, the sign-off and the own checks. They continue in the
same folder with ``make NUM_CORES=8 DETAIL_ROUTE_GCELL_UM=0.2 signoff``, whose gcell setting on the command line
reaches only the repair stage's detailed route (the first route is done) and equals what the Makefile of dd048e1 gives
that stage.
