Build 16: a clean checkout of 20ebf75, routed and repaired with the scripts of b9240ec
======================================================================================

Build 16 is a clean clone of 20ebf75: the frozen RTL with the fixed outline, the layer RC of M4 to M7 correlated to
the extraction, the 20 ps setup margin in the repair after global route, and the chains ordered again on the
detailed placement with hops bounded at 40 um. It ran ``make NUM_CORES=4 global-route`` beside build 15's repair
route, at a raised OOM score and, from detailed placement on, at a scheduling priority of 10. It was stopped for 40
minutes while build 15's route ran its first pass. It was then brought forward to b9240ec, whose changes touch only
the stages after the detailed route, and ran ``make NUM_CORES=12 route`` alone and ``make NUM_CORES=12 finish``
from there.

.. code-block:: text

   [INFO FLW-0708] Stitched 31361 flops into 8 chains, 398 kept off chain ends, 0 tie cells and 0 link buffers removed
   [INFO FLW-0720] 14 links over 40 um, 47 buffers on them
   [INFO RSZ-0038] Inserted 542 buffers in 266 nets.            (scan nets, with scan_in released)

   Chain 0: rx_clk, 501 flops, 1118 um between flops, longest hop 28.3 um
   Chain 1 to 6: core_clk, 5050 or 5051 flops, 6003 to 7980 um, longest hop 14.9 to 25.5 um
   Chain 7: rec_clk, 558 flops, 670 um between flops, longest hop 11.4 um

.. list-table:: Build 16 against build 15 (same RTL; build 15 with the kit's layer RC and no margin)
   :header-rows: 1

   * - Stage
     - Build 16
     - Build 15
   * - placement repair, core_clk setup at SS (``3_6_clock_slack.rpt``)
     - -68.5 ps
     - -99.3 ps
   * - clock tree repair, hold
     - 8,532 endpoints, 7,983 hold buffers (counted on ``4_1_cts.odb``), RSZ-0064 at -2.7 ps
     - 8,548 endpoints, 8,289 hold buffers
   * - shift hold
     - 309 hold buffers, +10.0 ps
     - 254 hold buffers, +10.0 ps
   * - global route
     - 0 overflow, 23.67% of resources, 1,761,486 um
     - 0 overflow, 24.39%, 1,811,607 um
   * - global route repair, setup and hold at SS
     - -46.7 to +19.5 ps with a 20 ps margin (1,481 endpoints under it), hold +9.2 ps, 476 hold buffers
     - -37.0 to -13.5 ps, hold +3.5 ps, 534 hold buffers

The layer RC differs between the two builds, so the slack figures of the estimates are not comparable: build 16's
estimate is the more pessimistic on long nets. Whether the margin carries to the extraction of the detailed route is
what its route must show. Stage times at 4 threads: detailed placement 38 min (the scan step and repair included),
clock tree 23 min, global route 55 min.

The clock tree repair's table restarted its buffer count near its end and printed ``Inserted 66 hold buffers``, so
the count was taken on the databases: 7,983 HB cells in ``4_1_cts.odb``, 8,292 in ``4_cts.odb`` and 8,768 in
``5_1_grt.odb``.

Detailed route
--------------
The first route ran alone at 12 threads, with jemalloc and the 0.285 um gcells, in 2 h 21 min:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 239834.      (iteration 0, 44 min, peak 39.5 GB)
   [INFO DRT-0199]   Number of violations = 20887.       (iteration 1, 54 min, peak 41.8 GB)
   [INFO DRT-0199]   Number of violations = 11185.
   [INFO DRT-0199]   Number of violations = 869.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 25:16:39, elapsed time = 02:21:47, memory = 4769.48 (MB), peak = 41788.52 (MB)
   Total wire length = 1459830 um.

Extraction of the first route
-----------------------------
``eco_report.tcl`` on ``eco_before.spef``, the extraction of the first route, before any repair:

.. list-table:: First route, extracted, against build 15's
   :header-rows: 1

   * - Figure
     - Build 16
     - Build 15
   * - setup func at SS
     - -14.9 ps, 6 endpoints, -0.03 ns
     - -65.3 ps
   * - hold func at SS, TT, FF
     - +21.9, +5.1, -10.8 ps (43 endpoints, reorder store bank 4 data inputs and two scan hops at FF)
     - -
   * - hold shift at SS, TT, FF
     - +12.7, +1.1, -10.8 ps (47 endpoints at FF)
     -
   * - pins over the slew limit, capacitance
     - 626, 2
     - 1,386

The estimate after the global route repair was +19.5 ps with a 20 ps margin, so the estimate and the extraction now
differ by 34 ps where build 15's differed by 52 ps, and the margin covered most of it.

Repair rounds
-------------
.. code-block:: text

   ECO func before:            worst slack max -14.9, min -10.8
   ECO func: buffers on 1 ports: scan_mode
   [INFO RSZ-0038] Inserted 503 buffers in 314 nets.
   ECO func: buffers on the slow loads of 2 nets
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 84 hold buffers.
   ECO func repaired, new nets estimated: worst slack max 0.6, min 10.0
   ECO func: 4258 cells new or changed, 0 removed, 9294 nets to route again

   ECO shift before:           worst slack min -7.3
   ECO shift: buffers on the slow loads of 9 nets
   [INFO RSZ-0033] No hold violations found.   (second hold pass; the first found 21 endpoints)
   ECO shift repaired, new nets estimated: worst slack min 10.0; no slew violator; 2 pins over the
   capacitance limit by 2.0 and 1.7 fF (_178602_/Y, _189308_/Y)
   ECO shift: 98 cells new or changed, 0 removed, 216 nets to route again

Incremental route
-----------------
The repair's route ran incrementally, starting from the wires of every untouched net:

.. code-block:: text

   ECO route: 172874 signal nets, 163439 with wires, 9435 to route
       Completing 10% with 8335 violations.
       Completing 20% with 16608 violations.
       Completing 30% with 17201 violations.
       elapsed time = 00:11:30, memory = 31649.21 (MB).
       Completing 40% with 23262 violations.
       elapsed time = 00:16:07, memory = 41354.71 (MB).
       Completing 80% with 39542 violations.
       elapsed time = 00:31:13, memory = 32649.87 (MB).
   [ERROR DRT-1231] Pin u_boundary_tracker.g_buffer\[0\].data_q\[8\]$_DFF_P_/SE does not have access point
       Completing 90% with 41923 violations.
       elapsed time = 00:36:11, memory = 41657.54 (MB).
   ECO route: routing again after removing the wires of 1 nets at pins without access
       Completing 10% with 50263 violations.
       ...
   [INFO DRT-0199]   Number of violations = 98560.
   [INFO DRT-0267] cpu time = 05:43:28, elapsed time = 00:31:39, memory = 4749.52 (MB), peak = 43164.82 (MB)

In a session of its own the router's first pass ran over every worker of the die, as in a route from guides, in
about the same time (36 minutes to 90%, against 44 minutes for the first route's whole first pass). The existing
wires changed its starting point: at 80% of the first pass it had 39,542 violations, against 143,923 for build 15's route from guides and 59,436 for
build 15's incremental attempt at the same point, and its peak memory was that of the first route (41.7 GB). The
pin without access (DRT-1231) was on the scan enable pin of a tracker flop. The retry removed that net's wires and
called the router again in the same session, which went on from the state that the first call had reached (50,263
violations at 10%) and ended its first pass with 98,560 violations, at a peak of 43.2 GB. The aim of a peak well
under 40 GB is not met by this mode.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 46158.          (second pass, 34 min; the first route had 20,887)
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 30% with 45387 violations.
   [ERROR DRT-1231] Pin u_payload_aligner.current\[295\]$_DFF_P_/D does not have access point
   ECO route: routing again after removing the wires of 1 nets at pins without access
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 53543 violations.
   [INFO DRT-0199]   Number of violations = 101837.
   [INFO DRT-0267] cpu time = 05:34:13, elapsed time = 00:30:49, memory = 4800.10 (MB), peak = 43182.19 (MB)

The second pass brought the violations down more slowly than in the first route, and a second pin without access
(the D pin of an aligner flop, in the third pass) started the router again from its first pass. That was the third
call of the router in the session, the last that the retry allows. It then stalled:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 49434.          (pass 1 of the third call)
   [INFO DRT-0199]   Number of violations = 46632.
   [INFO DRT-0199]   Number of violations = 45293.
   ...
   [INFO DRT-0195] Start 9th optimization iteration.
   [INFO DRT-0199]   Number of violations = 45198.          (the same to the 64th pass)
   [INFO DRT-0195] Start 64th optimization iteration.
       Completing 10% with 45198 violations.
       elapsed time = 00:00:00, memory = 4216.34 (MB).
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short               89     73   8655    636   6521     87   3035     70   1341     45   1800     19    217
   eolKeepOut           0      0   7064      0   4177      0   3268      0    745      0    708      0     45
   [INFO DRT-0267] cpu time = 12:50:07, elapsed time = 01:12:38, memory = 4140.51 (MB), peak = 43182.19 (MB)
   [ERROR FLW-0324] Detailed routing of the ECO left shorts on the macros: _050272_

From the 9th pass on the passes took no time, so the router no longer worked on any of the 45,198 violations, most
of them shorts and end-of-line keep-outs on M2 and M3. The detailed route command ended without an error, and the
shorts check after it stopped the stage, because it counted the same attempts as the DRT-1231 retry and the third
call had used them up. The stage wrote no database; the repair rounds' database ``5_5_eco_shift.odb`` is intact.

This is the run that decides the repair route: in a session of its own, on an intact database, the incremental route
needs the first route's memory and does not finish. The stage routes from the guides again by default, and the shorts
check now has two routes of its own. Build 16's route from guides, the extraction after it and the later stages have
not run.
