Clock tree trials on run7's placement
=====================================

Tree builds on the repaired placement of run7 (commit 7b22414), each in its own session with the scripts of
c7f5457 and one or more changes, without timing repair. Arrivals are register and macro clock pins at the slow
corner with estimated parasitics (clock wires on M5), read from each sink's worst arrival path; the shift figures come
from ``tests/signoff/clock_tree.tcl`` on the trial's database. The committed tree (c7f5457) left ``core_clk`` at 292
to 423 ps in ``func`` and 358 to 489 ps in ``shift``, with ``rx_clk`` at 382 to 400 ps and ``rec_clk`` at 338 to 394
ps in ``shift``.

Where the time went
-------------------

Stage by stage, the committed core tree spent 27 ps in the mux, 26 ps in the root buffer, 63 ps on the trunk to
the centre, then 55 to 152 ps from the centre to its eight top branch buffers, one star of long wires whose far ends
came 97 ps after the near ones. The levels below took 27 to 74 ps each. In ``shift``, ``scan_clk`` reached the
three muxes on one wire across the south edge, which added 67 to 110 ps to every tree. The ``rx_clk`` and
``rec_clk`` muxes each drove a 100 to 135 um wire to the tree builder's root buffer, 67 ps for the mux stage.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - core plain flops (ps)
     - core gated flops (ps)
     - core macros (ps)
   * - base
     - committed tree (c7f5457)
     - 313 to 423
     - 292 to 410
     - 294 to 412
   * - spokes
     - a spoke buffer per top item at the centre, groups cut to even counts
     - 342 to 471
     - 289 to 443
     - 275 to 464
   * - htree
     - 16 regions of equal count, each tap fed through a tree of fanout four with each node at the middle of its
       children; gates over 32 flops drive leaf buffers and join at the tap
     - 276 to 379
     - 293 to 472
     - 273 to 410
   * - copies
     - htree, and a gate copy for each cluster of at most eight leaf buffers
     - 278 to 390
     - 296 to 427
     - 275 to 405
   * - newall
     - copies, macro buffers at the pin fed one level above the nearest leaf
     - 282 to 463
     - 299 to 467
     - 280 to 445
   * - newall2
     - copies, macro buffers fed one level above the nearest leaf and placed beside the feeding buffer
     - 279 to 397
     - 297 to 418
     - 285 to 449
   * - allcopies
     - newall2, every gate copied for each cluster of 32 flops (ICGx3)
     - 289 to 368
     - 308 to 401
     - 261 to 360
   * - gate16
     - newall2, every gate copied for each cluster of 16 flops (ICGx5)
     - 294 to 395
     - 296 to 394
     - 266 to 413
   * - rootbuf
     - gate16, a root buffer beside the ``rx_clk`` and ``rec_clk`` muxes
     - 294 to 395
     - 296 to 394
     - 266 to 413
   * - span
     - rootbuf, BUFx24 for branches whose items spread over 40 um
     - 294 to 405
     - 296 to 404
     - 266 to 414

Feeding a macro buffer that stands at the macro pin from an upper net hung a long wire on that net and slowed every
flop below it (newall, and trial u2 on run6). The buffer now stands beside the buffer that it shares its level with
and drives the long wire alone. The core mux takes the ``scan_clk`` port net directly, since the two pins are 0.1 um
apart, and each far mux gets a BUFx24 at the ``scan_clk`` pin that drives its wire alone.

With these, the own check on the rootbuf database gives:

.. code-block:: text

   func   core_clk  29421 sinks  265.5 to 413.1 ps  skew 147.6
          rx_clk      507 sinks  204.4 to 261.7 ps  skew  57.3
          rec_clk     560 sinks  159.7 to 243.3 ps  skew  83.6
   shift  core_clk  29421 sinks  277.2 to 424.8 ps  skew 147.6
          rx_clk      507 sinks  284.3 to 341.6 ps  skew  57.3
          rec_clk     560 sinks  248.1 to 331.6 ps  skew  83.6

``shift`` now adds 12 ps to ``core_clk`` instead of 67, and ``rx_clk`` and ``rec_clk`` meet 350 ps in both modes.
``core_clk`` still misses both limits. Its late tail is a few regions whose branch buffers drive eight items spread
over a large area (73 to 92 ps for one BUFx12f stage), and its early end is the macros fed one level up (266 ps) and
one quadrant whose node is near the top node. A stronger buffer on the spread branches (span) loaded the taps and
made the tail worse. ``rec_clk`` misses skew by 3.6 ps: its macros come 80 ps before its gated flops.

Not checked in these trials: timing after repair, hold, and the fast corner.

Tree stage with repair
----------------------

The full tree stage (``do-cts``, 4 threads) ran on run7's placement with the tree of c7f5457 (cts9) and with the
gate16 tree, scan feeds and macro feeds (cts10), both with the repair of c7f5457 (BUFx2 as the longest hold delay):

.. list-table::
   :header-rows: 1

   * - Stage run
     - setup after repair (ps)
     - TNS (ns)
     - hold endpoints to repair
     - hold buffers, hold left
   * - cts9, tree of c7f5457
     - -74.0
     - -21.1
     - 13,526
     - 15,502, -95.3 ps
   * - cts10, gate16 tree
     - -71.4
     - -19.2
     - 10,013
     - 10,252, -48.2 ps

The gate copies first left -622 ps on unbuffered enable nets of up to 50 loads, which the setup repair then fixed;
the committed tree buffers those enable nets after the copies.
