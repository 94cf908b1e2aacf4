Clock tree trials on run6's placement
=====================================

Four tree builds on the repaired placement of run6 (commit dec9edc), each in its own session, with the committed
core tree of d4f7949 and ``repair_design`` after the build but no timing repair. Arrivals are the register and macro
clock pins at the slow corner with estimated parasitics.

Since dec9edc the record output and the egress FIFO's read side load through clock gates on ``rec_clk``. The tree
builder was given only the ``rx_clk`` and ``rec_clk`` root nets, and built nothing under those gates:

.. code-block:: text

   LAT rec_clk 0     n     46 min  225.6 p5  225.7 p50  226.5 p95  226.7 max  226.7
   LAT rec_clk 1     n    512 min  808.3 p5  812.2 p50  882.5 p95  918.2 max  920.0

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - core_clk (ps)
     - core macros (ps)
     - rec_clk gated (ps)
     - worst setup (ps)
   * - u0
     - committed tree (d4f7949)
     - 291 to 390
     - 345 to 407
     - 808 to 920
     - -335 (DDP decoder table gate enables)
   * - u1
     - every gate copied for each cluster of 32 flops, SLVT ``ICGx3``, enable nets buffered
     - 266 to 421
     - 343 to 429
     - 269 to 276
     - -343 (the same enables)
   * - u2
     - u1, macro clock pins fed one level higher
     - 272 to 513
     - 355 to 497
     - 271 to 277
     - -343
   * - u3
     - only the ``rx_clk`` and ``rec_clk`` gates copied
     - 291 to 390
     - 345 to 407
     - 269 to 276
     - -335

Copying the core gates did not help: the worst enable paths end at the DDP decoder's table gates because their
enables start late (1,507 ps of arrival from the boundary tracker's ``pass_fresh``), not because the gates are clocked
early, and the copies widened the core spread from 100 to 156 ps. Feeding the macro buffers from the leaf buffers'
parents loaded the upper branch nets and slowed everything under them. Kept: u3 (``flow/scripts/clock_gate_copies.tcl``
for the ``rx_clk`` and ``rec_clk`` gates).

The core macro clock pins still come after most flops (345 to 407 ps against 291 to 390), where the plan wants them
about 45 ps early. Run6's tree (committed scripts of dec9edc) was followed by the stock repair of setup and hold, which
took 49 minutes and left -299.3 ps of setup, 16,814 hold buffers and -632.8 ps of hold at the record output's
registers, behind the unbuilt ``rec_clk`` gates. The repair after the tree is now bounded as after placement (1,000
setup moves on the worst tenth, then hold).
