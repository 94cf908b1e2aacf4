Build 17: a clean checkout of 745abf0 on a new machine, repaired after routing with the scripts of 4450c3c
==========================================================================================================

The build machine was replaced before this build, and the build folders of builds 15 and 16 were lost with it, so
build 16's repaired database could not be routed. Build 17 is a clean clone of 745abf0, the frozen RTL with the
scripts of build 16. It ran ``make NUM_CORES=12 global-route`` and then ``make NUM_CORES=12 finish`` alone, apart from one CI
dry run beside its clock tree and global route. During placement and the detailed route it was brought forward to
4450c3c, whose changes touch only the stages after the detailed route (below), before any stage read them.

Up to the global route the build repeated build 16 exactly, at 12 threads where build 16 ran at 4:

.. code-block:: text

   Chain 1: core_clk, 5050 flops, 7507 um between flops, longest hop 18.7 um      (build 16: the same)
   3_6_clock_slack.rpt:  slow core_clk setup -68.5                                 (-68.5)
   4_2_shift_hold.log:   Inserted 309 hold buffers.  worst slack min 10.0          (309, +10.0)
   5_1_grt.log:          worst slack max 19.5, worst slack min 9.2, 476 hold buffers (+19.5, +9.2, 476)

Stage times at 12 threads, from the stage logs: synthesis 13 min, floorplan 7 min, global placement 16 min,
detailed placement with the scan order and the repair 48 min, clock tree 28 min, global route with its repair 65 min.
Most of these stages kept under two cores busy on average, so they took about as long as build 16's at 4 threads.

Changes in the repair rounds
----------------------------
* The ``func`` round repairs setup to a 20 ps margin (``ECO_SETUP_MARGIN``, 4a3a1d0). On build 15 the round met
  setup on its own parasitics without a margin (+0.1 ps), and the extraction of the route from guides after it gave
  -59.7 ps, because that route lays every wire anew.
* Both rounds end on an electrical repair after their last hold repair (fc67ff9). Build 16's ``shift`` round ended on
  its hold repair with two pins over the capacitance limit, by 2.0 and 1.7 fF.
* The extraction writes its SPEF, and the repair and route sessions their databases, under another name and rename
  them into place (4450c3c), so that a session stopped while writing leaves no file that make takes for a finished
  stage.

Detailed route
--------------
The first route runs alone at 12 threads, with jemalloc and the 0.285 um gcells, as build 16's did. Its first pass
ended with the same violation count and peak as build 16's, in 1 h 13 min against 44 min:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 239834.
   [INFO DRT-0267] cpu time = 13:45:48, elapsed time = 01:13:16, memory = 5320.61 (MB), peak = 39468.83 (MB)

The replaced machine (15 cores of an Intel Xeon at 2.00 GHz) thus routes about 1.7 times slower than the one that
routed builds 15 and 16. At that rate the first route takes about 4 hours and the route from guides after the repair
about 4.5, and a build from a clean checkout to its sign-off about 16 hours. The stages keep their databases in the
build folder, so that the build goes on from the last finished stage after a stop.

When this record was written the second pass stood at 30% with 178,049 violations. The rest of the route, the
repair rounds with the changes above and the route from guides after them have not run yet.
