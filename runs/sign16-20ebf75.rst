Build 16: a clean checkout of 20ebf75, to global route
======================================================

Build 16 is a clean clone of 20ebf75: the frozen RTL with the fixed outline, the layer RC of M4 to M7 correlated to
the extraction, the 20 ps setup margin in the repair after global route, and the chains ordered again on the
detailed placement with hops bounded at 40 um. It ran ``make NUM_CORES=4 global-route`` beside build 15's repair
route, at a raised OOM score and, from detailed placement on, at a scheduling priority of 10. It was stopped for 40
minutes while build 15's route ran its first pass. The detailed route and the later stages have not run.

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
