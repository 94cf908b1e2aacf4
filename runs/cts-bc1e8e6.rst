Clock tree trials on run4's placement
=====================================

Thirteen tree builds on the repaired placement of run4 (commit bc1e8e6), each in its own session, without timing
repair. The figures are the register clock pins' arrivals at the slow corner with estimated parasitics and clock wires
on M5, read in the same session after the macro clock buffers were added. Gated means behind a clock gate.

The stock build (ORFS tree builder, ``BUFx12``, the hooks of that time) gave ``core_clk`` 539 to 654 ps. The expanded
clock path of the latest flop showed three causes:

.. code-block:: text

    64.2  u_core_clk_mux.u_mux/A1      AO22x2_ASAP7_75t_SL   182,105
   103.7  u_core_clk_mux.u_mux/Y
   255.6  delaybuf_84_core_clk/Y       (six balancing buffers, 140 ps)
   653.2  clkbuf_leaf_442_core_clk_root_regs/Y   (nine levels under the root)

* The tree builder moves every cell that it takes for a clock gate to the middle of its loads, the root mux too, so
  64 ps went on an unbuffered wire from the pin to the mux 105 um away.
* Clock gates go to a separate tree for macros, clustered four to a buffer within twice the largest macro's size, so
  that tree had five levels and 156 um of average sink wire. The register tree was then delayed by six buffers to
  match it.
* The register tree had nine levels of ``BUFx12`` for 12,674 sinks.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - ungated (ps)
     - gated (ps)
   * - stock
     - as committed at bc1e8e6
     - 586 to 654
     - 539 to 654
   * - t1
     - gates clustered 20 to a buffer within 40 um
     - 489 to 556
     - 439 to 595
   * - t2
     - t1, SLVT ``BUFx12f``/``BUFx16f``, ``BUFx24`` root, clusters of 30 within 50 um
     - 416 to 507
     - 346 to 501
   * - t3, t4
     - t2, root muxes held at their pins, each gate copied for every 32 flops (t4 with ``-balance_levels``, same
       result)
     - 335 to 511
     - 394 to 498
   * - t5
     - own core tree: leaf buffers for 24 flops, copied gates as leaves, branches of 8
     - 243 to 377
     - 266 to 414
   * - t6
     - t5, gates one level up, centre buffer at the middle of the top branches
     - 305 to 375
     - 301 to 384
   * - t7
     - t6 without gate copies, each gate worth two levels over a subtree of its own
     - 315 to 436
     - 314 to 435
   * - t8
     - t7, leaves of 32 flops, branches of 12, no clock net repair
     - 338 to 448
     - 281 to 421
   * - t9
     - t7, leaves of 32 flops, branches of 8, no clock net repair
     - 302 to 382
     - 291 to 384
   * - t10
     - t9 with full groups (cut at a multiple of the group size)
     - 325 to 437
     - 266 to 418
   * - t11
     - t10 with leaves of 24 flops
     - 351 to 441
     - 285 to 449
   * - t12
     - t9, then each buffer resized level by level towards its level's median (2,024 steps)
     - 322 to 395
     - 296 to 400

The gate copies of t3 to t6 balanced the gated flops best, but the worst setup slack of the same placement fell from
-527 to -969 ps, on the enable nets: a copy for every 32 flops gave a clock gate enable 34 loads across the core
(``u_marker_strip.out_valid`` into the boundary tracker's gates, 960 ps of slew). Without copies (t7 on) the slack was
-489 to -508 ps, better than the stock tree's -536. The level-by-level resizing of t12 did not converge: a smaller
buffer slows its own sinks but also lightens its parent's load, which speeds its neighbours, and the range grew.

Kept: t9 (``flow/scripts/clock_tree_core.tcl``, root muxes held at their pins in ``clock_tree_setup.tcl``, the tree
builder for ``rx_clk`` and ``rec_clk`` only). It misses 350 ps of insertion by 34 ps and 80 ps of skew by 13 ps on
``core_clk``. Most of the spread comes from the two top branch levels, whose wires run up to 130 um (arrivals at
their outputs spread by 19 and 66 ps); the mux, root and centre buffers take 122 ps before the first branch. ``rx_clk``
took 273 to 291 ps and ``rec_clk`` 222 to 234 ps.

Not checked in these trials: the fast corner, shift mode, macro clock pins (the script of the own checks reads them),
and routed parasitics.
