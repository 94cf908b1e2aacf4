Build 25: the framing half of the context macros under store pair 3, placed with four threads
==============================================================================================

Build 25 is a clean clone of f8042c8: the RTL of 3816c59 (build 24's RTL with the boundary tracker's outside
command fixes 86086b9 and 97df398) and the floorplan that moves the framing half of the context macros (contexts 2
and 3) under store pair 3, below the framer, with the core pins between the two halves. It ran
``make NUM_CORES=4 place``.

.. code-block:: text

   synth_stat.txt:      173262 cells
                        Chip area for module '\taconite_ddp': 42606.5
   2_1_floorplan.log:   53.26% utilization of the fixed 365.04 x 228.15 um core
   check_floorplan.py:  9 passed or open, 0 failed

The setup repair of ``3_5_place_dp`` (worst slack in ps):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Build 24 (e7ac887, 8 threads)
     - Build 25 (f8042c8, 4 threads)
   * - 0
     - -942.0
     - -1,024.5
   * - 500
     - -239.6
     - -222.9
   * - 1000
     - -141.3
     - -115.4
   * - final
     - -129.6 (2,051 resized, 122 buffers, 1,973 endpoints failing)
     - -110.1 (2,242 resized, 174 buffers, 2,126 endpoints failing)

The placed figure is -110.0 ps for core_clk at SS (``3_6_clock_slack.rpt``), TNS -92.0 ns, against -130.4 ps and
-90.6 ns for build 24. The worst slack gained 20 ps with the macros moved, while the failing endpoints and TNS stayed
about the same, so the reorder manager's own groups (build 24's record) are still the bulk of the misses.

Not kept: the build machine was replaced before the probe of the worst groups and the placement picture were
copied out of the build folder, so this record has neither. Not run: the clock tree and everything after.
