Run 8: the first pass towards the routed database
=================================================

Run 8 built an exported tree of commit c7f5457 (RTL of 440b777) with 8 threads up to the clock tree, as the full
pass to GDS and sign-off. Two flow faults found on the way were fixed in the tree from the stage that they touched:
the shift hold step of 589cb19 (fixed in 1c13f10, rerun from the tree's output) and the hold repair after global route
(kit hold buffers allowed, db025cc, taken before that step began). Detailed routing was killed by the kernel for want
of memory at 48.9 GB, so the run has no routed database, GDS or sign-off.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup, core_clk (ps)
     - TNS (ns)
     - Hold (ps)
     - Notes
   * - placement and its repair
     - 38 min (repair step)
     - -922.2 before, -140.1 after
     - -50.8
     - -10.9 (fast, not yet repaired)
     - 44,049 um2 of cells at 55%
   * - clock tree and its repair
     - 49 min
     - -68.4
     - -12.9
     - -87.3 after 5,543 buffers
     - tree of c7f5457, repair with BUFx2 as the longest delay
   * - shift hold step
     - 6 min
     - -
     - -
     - -92.9 before, +6.2 after 1,544 buffers (shift)
     - after the fix of 1c13f10
   * - global route and its repair
     - 117 min
     - -329.4 on its parasitics, -143.7 after ``repair_design`` (221 slew violations), -69.1 after the repair
     - -16.5
     - -123.0 before, +2.7 after 1,297 buffers (HB cells)
     - 0 overflow, 24.85% of resources, 1,850,929 um
   * - detailed route, 8 threads
     - 27 min, killed
     - -
     - -
     - -
     - 48.9 GB at 60% of the first pass, 31,956 violations open
   * - detailed route, 4 threads
     - 22 min, stopped
     - -
     - -
     - -
     - 18.4 GB at 10% of the first pass, as with 8 threads

Figures are the flow's own (slow and fast corners loaded together, estimated parasitics until global route).

Shift hold step
---------------

The first shift step read the shift SDC without ``clock_tree_built``, so the port budgets were set against an ideal
clock edge while the registers saw their built trees:

.. code-block:: text

   worst slack min -427.8
   tns min -130035.3
   [INFO RSZ-0046] Found 1014 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11242 hold buffers.

The failing paths ran from ``scan_in[*]`` and ``cap_tdata[*]`` into the first flops. The 11,242 buffers would have
delayed the capture inputs in ``func`` too, so the tree's output (``4_1_cts.odb``) was copied back and the fixed
step run on it: 715 endpoints, -92.9 ps, 1,544 buffers, the synchronizer inputs and scan inputs between trees.

Hold repair
-----------

The repair after the tree added 5,543 BUFx2 and stopped at -87.3 ps (TNS -39.9 ns) on scan inputs such as
``u_reorder_manager.replay_data_q[677]/SI``, whose launch flop sits 125 ps earlier on the tree (202 against 327 ps at
FF). The platform's dont-use pattern for xp cells also removes the kit's hold buffers (HB1xp67 to HB4xp67). A trial
repair on this database with them allowed met hold with 858 buffers and left setup at -68.9 ps, so they are allowed
for the hold repairs since db025cc, and the repair after global route of this run used them (+2.7 ps at the end).

Global route
------------

With stock settings the router left long nets on M2 and M3, and the timing on its parasitics fell from -68.4 to
-329.4 ps before repair. A trial on the same database with ``-resistance_aware`` gave -82.1 ps and -32.2 ns before
repair (against -329.4 ps and -86.9 ns), with no overflow and 1,842,931 um of wire, so the flow sets it since f1a6dfa.
The critical-nets option changed nothing.

Detailed route
--------------

The first pass with 8 threads grew from 5.5 GB to 48.9 GB and was killed by the kernel at 60% of its first
iteration, with 31,956 violations open, while run 9's global route held another 6 GB (stopped then). The route was
restarted with 4 threads, and reached 18.4 GB at 10% of the first iteration, the same as with 8 threads (4 min 18 s
against 2 min 15 s), so the router's memory grows with its progress and not with its threads. It was stopped there,
since it would meet the same limit, and this run has no detailed routing, fill, GDS, sign-off or power and drop
analysis. The router's memory follows the size of the design: about 19 GB is known for a flat block of 59,000 cells
on this kit, and run 8 has 187,812 cells after global route (145,220 synthesized, 25,390 hold buffers, the tree and
the repairs), so the first iteration would need well over the 47 GB of this machine. Routing this design here needs
either a smaller netlist (the plan's 50,000 cells) or a router setting that holds less at once; neither was tried. The own clock check of the tree after its repair:

.. code-block:: text

   func   core_clk 305.7 to 441.3 ps (135.7)   rx_clk 273.3 to 290.1 (16.8)   rec_clk 227.0 to 278.1 (51.1)
   shift  core_clk 372.0 to 507.6 ps (135.7)   rx_clk 394.8 to 411.5 (16.8)   rec_clk 338.0 to 389.2 (51.1)

The own hold report on the database after global route, with parasitics estimated from the placement (the report
does not read global-route parasitics):

.. code-block:: text

   corner   mode       worst ps     total ps  endpoints  buffers     area um2    share
   slow     func           -8.8        -35.9          9    25390      2023.12    7.38%
   typical  func          -13.0       -100.2         16    25390      2023.12    7.38%
   fast     func          -16.4       -252.7         36    25390      2023.12    7.38%
   slow     shift          21.9          0.0          0    25390      2023.12    7.38%
   typical  shift          16.5          0.0          0    25390      2023.12    7.38%
   fast     shift           7.7          0.0          0    25390      2023.12    7.38%

SLVT is 4.26% of 187,812 cells there (``tests/signoff/vt_share.py``).
