Runs 2 and 3: placement with the committed flow
================================================

Run 2 placed commit 0a3e02b and run 3 commit a5da70d, both with the committed flow from a clean copy of the tree at 8
threads: buffer removal in synthesis, scan stitching and ordering after each global placement, scan output gates,
buffer trees on every net of more than 32 loads, and flops held at their size during ``repair_design``. Between the
two the reorder cluster's RTL changed (its cluster estimate went from about -680 to -290 ps) and the global routing
reserve went from 25% to 20%.

.. list-table::
   :header-rows: 1

   * - Figure
     - run 2 (0a3e02b)
     - run 3 (a5da70d)
   * - synthesized cells, signoff's count (buffers and ties aside)
     - 157,785 (flow count)
     - 154,260
   * - flops
     - 31,380
     - 31,035
   * - standard cells at the floorplan (um2)
     - 24,711
     - 24,344
   * - core (um), utilization
     - 362.56 x 226.53, 53.03%
     - 360.83 x 225.72, 53.02%
   * - global placement, overflowed tiles (placer estimate)
     - 2.03%, 363 s
     - 1.49%, 251 s
   * - buffer trees, repair_design
     - 659 nets, 10,687 buffers; 72 s
     - 670 nets, 10,425 buffers; 60 s
   * - core_clk setup before timing repair, slow corner (ps)
     - -1,165.3
     - -1,164.3
   * - rx_clk, rec_clk setup (ps)
     - +433.9, +133.0
     - +444.0, +150.2
   * - floorplan and scan check
     - 8 of 8
     - 8 of 8
   * - ``signoff run --early`` on 3_place.odb
     - not run
     - passed (129,590 timed endpoints, 35 exceptions)
   * - shift simulation (``make scan-shift``)
     - not run
     - 8 chains, 5,188 shifts, SCAN PASS

Run 1 (ffa30db) had been at -1,654 ps with 11,495 failing core_clk endpoints; run 3 has 10,153. The reorder
manager's own worst group moved from -1,664 to -873 ps (``fb`` to ``table_q``), but the worst path is now the
backward ready chain, unchanged between runs 2 and 3:

.. code-block:: text

   GROUP2    861   -1164.3 u_boundary_tracker.busy -> u_reorder_manager.queue_q
   GROUP2     42   -1091.6 u_boundary_tracker.busy -> u_boundary_tracker.pass_ctx
   GROUP2    752    -948.4 u_boundary_tracker.pass_fresh -> u_ddp_decoder.g_table
   GROUP2    381    -866.1 u_reorder_manager.block_valid -> u_reorder_manager.table_q
   GROUP2     32    -831.6 u_marker_strip.s1_conn -> u_marker_strip.s2_marker_mask
   GROUP2    362    -816.5 u_boundary_tracker.busy -> u_reorder_manager.frow

The tracker's ``busy`` runs through the marker strip's ready into the reorder manager's row and queue registers in one
cycle. It needs a registered ready at one of those boundaries; a skid register on the framer stream was added after this
run (commit 3733f0e) and is measured by run 4. Placed timing within 5% of the periods is therefore not
met on core_clk; rx_clk and rec_clk meet theirs before any repair.

Run 2 went on to the stock placement timing repair (``repair_timing`` of setup and hold, the worst tenth of 10,792
failing endpoints). It printed no progress lines and had not finished after 80 minutes, and was stopped. On run 3 a
setup-only repair with progress lines (the commands of ``flow/scripts/place_repair.tcl``, run in a session of its own)
took 25 minutes:

.. code-block:: text

   Iter | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
   0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -1164.344 |  -871105.9 | -5086360.0 |  10153 |
   890* |       3 |     777 |      103 |     13 |    49 |    +0.0% | -416.221 |  -433903.5 | -2331402.5 |  10153 | u
   final |      15 |    3328 |      249 |     21 |   104 |    +0.1% | -379.912 |  -332310.9 | -1624924.9 |   8956 | u
   SLACK core_clk -384.527618
   SLACK rx_clk 443.372437
   SLACK rec_clk 149.325058

After legalization core_clk stands at -385 ps, against the -51 ps that 5% of its period allows; rx_clk and rec_clk
meet their bounds. The sizing recovered most of the ready chain's wire and fanout delay; the worst endpoints left
are the CRC check's open-row register (``c1_open_row``) and the reorder manager's block directory ages
(``dir_age_q``). The cell area rose by 0.1%.

The picture ``place-a5da70d.png`` shows run 3's placement: macros in blue, cells in orange, with the logic packed towards
the west and a free area in the south-east, as the routability-driven placer left it at a target density of 0.62.

Run 4 (bc1e8e6)
---------------

Run 4 placed commit bc1e8e6, which adds the skid register on the framer stream, and then ran the committed
placement repair (``make place-repair``'s script, ``flow/scripts/place_repair.tcl``), with 31,400 flops and the
placer's overflow estimate at 1.83% of tiles. The floorplan and scan check passed 8 of 8.

.. code-block:: text

   slow core_clk setup -1109.5          (placed, before repair)
   final |       4 |    2961 |      206 |     21 |    81 |    +0.1% | -326.609 |  -292211.6 | -1185601.5 |   8743 |
   slow core_clk setup -331.8           (after repair and legalization, 3_6_clock_slack.rpt)
   slow rx_clk setup 449.3
   slow rec_clk setup 126.0
   fast core_clk hold -16.8

The skid register took 55 ps off the unrepaired worst slack and 53 ps off the repaired one. Core_clk is still 281 ps
beyond the -51 ps that 5% of the period allows, so placed timing within 5% is not shown. The ready chain's remaining
part (the marker strip's compares into the tracker's write buffer and the context store address) and the CRC check's
open-row register are the next RTL work.
