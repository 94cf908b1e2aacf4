Build 15: a clean checkout of 4b72c67, up to global route
=========================================================

Build 15 is a clean clone of commit 4b72c67, the present RTL with the clock tree scripts of 8db9361 and the repair
stage that routes from guides. It ran ``make NUM_CORES=3 global-route`` beside build 14's repair and sign-off, with
its OOM score raised so that the kernel would take it first. An earlier clone (of 0adc0bc) was killed by the kernel in
its detailed placement while build 14's first repair attempt routed. Build 15's first start was stopped by hand in
the placement repair to give build 14's detailed route room, and its second start went on from the synthesis and
placement results that were left. Detailed routing, the repair after it, the finish and the sign-off have not run on this build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Build 15 (tree of 8db9361)
     - Build 14 (tree of 34b8625)
   * - placement repair, core_clk setup at SS
     - -99.3 ps
     - -99.3 ps
   * - clock tree repair, setup at SS
     - -22.7 ps (3,456 endpoints before), 8,289 hold buffers
     - -52.5 ps, 9,650 hold buffers
   * - shift hold
     - -53.7 to +10.0 ps, 254 hold buffers
     - -74.8 to +10.0 ps, 242 hold buffers
   * - global route
     - 0 overflow, 24.39% of resources, 1,811,607 um
     - 0 overflow, 24.24%, 1,801,804 um
   * - global route repair, setup and hold at SS
     - -37.0 to -13.5 ps (TNS -46.7 ps), hold +3.5 ps, 534 hold buffers
     - -71.5 to -13.5 ps (TNS -0.21 ns), hold +9.9 ps, 956 hold buffers

The synthesis and placement are those of build 14 (same RTL and scripts), and the placed slack is equal.

Clock trees
-----------

The own check (``tests/signoff/clock_tree.tcl``) on ``4_cts.odb`` with estimated parasitics (clock wires on M5),
insertion from the clock pin and skew, in ps:

.. code-block:: text

   mode func, corner slow:   core_clk 272.1 to 337.2 (65.1)   rx_clk 194.5 to 272.2 (77.7)   rec_clk 168.2 to 216.9 (48.6)
   mode func, corner fast:   core_clk 187.2 to 237.9 (50.7)   rx_clk 132.7 to 182.0 (49.2)   rec_clk 111.7 to 141.1 (29.3)
   mode shift, corner slow:  core_clk 283.9 to 349.0 (65.1)   rx_clk 282.3 to 360.0 (77.7)   rec_clk 248.9 to 297.5 (48.6)
   mode shift, corner fast:  core_clk 192.5 to 243.2 (50.7)   rx_clk 198.8 to 248.0 (49.2)   rec_clk 171.3 to 200.7 (29.3)
   miss: rx_clk tree insertion 360.0 ps over 350.0

On this placement the tree scripts of 8db9361 meet 350 ps on ``core_clk`` in both modes and every skew limit, and
miss only ``rx_clk`` insertion in shift, by 10.0 ps. On build 14 the routed and extracted tree was 63 to 70 ps
faster than its estimate on ``rx_clk`` in shift, so the routed tree is expected to pass, but that has not been
measured.
