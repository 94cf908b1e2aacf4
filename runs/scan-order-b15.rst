Scan chains ordered again on the detailed placement, with a bound on hop length
===============================================================================

The chains were ordered once, on the final global placement (``flow/scripts/scan_stitch.tcl``), by cutting each
domain's serpentine walk into consecutive pieces. Each chain head and tail therefore lay wherever its piece began and
ended. Every scan port is at the south centre of the die (x = 186 to 188 um), so the links between the ports and the
chains were long. The resize step and detailed placement then moved the flops, and nothing ordered the chains again.
Build 14's sign-off found 143 pins over the 320 ps slew limit at SS, with two chain heads at the top of the list:
``u_ingress_fifo.rd_word[248]`` SI at 503 ps (head of chain 5) and ``u_capture_input.beat_user_q[33]`` SI at 431 ps
(head of chain 0). The same two pins led the list in func and in shift.

Why the repairs missed them
---------------------------

* The functional SDC holds ``scan_in[*]`` at 0 by case analysis. ``repair_design`` skips every driver that case
  analysis makes constant (the driver loop of ``RepairDesign.cc`` passes only drivers that are not constant), so the
  net from a ``scan_in`` port to its head was never looked at in any func repair. The resize step
  (``resize_setup.tcl``) released ``scan_en`` and ``scan_mode`` for its repair, but not ``scan_in``.
* The SI pin itself is timed in both modes. Slew does not depend on the mode, and the sign-off's func and shift
  reports of build 14 list the same 503 ps at the same pin.
* Build 14's shift round after routing ran no electrical repair. Since 801261c the shift round runs ``repair_design``
  with ``scan_en`` and ``scan_mode`` released, and the shift SDC does not hold ``scan_in``, so from then on the head
  nets are seen, but only after routing.
* The drivers of the long flop-to-flop hops are SDFHx1 flops, which the resize step keeps at their size, but their
  nets are seen and can be buffered. On build 15's routed database before its repair, 83 SI pins were over the limit:
  76 on hops under 10 um behind heavily loaded QN nets, 4 on hops of 20 to 40 um, one each on hops of 41 and 60 um,
  and the head of chain 5. The short-hop pins are a matter for the repair after routing.

.. list-table:: SI pins on build 15's ``5_3_fillcell.odb`` with the routed SPEF, SS, func and shift alike
   :header-rows: 1

   * - Link length
     - Links
     - Worst SI slew
     - Over 320 ps
     - Over 288 ps
   * - under 10 um
     - 31,069
     - 380.2 ps
     - 76
     - 207
   * - 10 to 20 um
     - 115
     - 278.5 ps
     - 0
     - 0
   * - 20 to 40 um
     - 120
     - 348.8 ps
     - 4
     - 13
   * - 40 to 60 um
     - 19
     - 336.3 ps
     - 1
     - 1
   * - 60 to 100 um
     - 30
     - 323.5 ps
     - 1
     - 2
   * - 100 um and more
     - 8
     - 476.1 ps
     - 1
     - 1

Over all pins of that database 1,386 were over 320 ps in both modes. The heads read 71.7 to 476.1 ps (chain 5 at
476.1 ps over a 284 um link). With placement estimates the same heads read 91.4 to 589.9 ps, so most routed port
wires were faster than their estimates. We did not look at their layers.

Bound on hop length
-------------------

Nearly every scan flop is an ``SDFHx1`` (31,306 of 31,361). We placed test pairs on build 15's placement and read the
SI slew at SS on placement estimates, with 0 to 6 ``INVx1`` inputs on the driver's net beside it:

.. list-table:: SI slew at SS over one hop (ps)
   :header-rows: 1

   * - Hop
     - SDFHx1, no other load
     - SDFHx1, 3 loads
     - SDFHx1, 6 loads
     - BUFx2, no other load
   * - 20 um
     - 60.5
     - 82.7
     - 103.9
     - 29.7
   * - 40 um
     - 102.1
     - 124.6
     - 145.7
     - 52.9
   * - 60 um
     - 146.6
     - 168.5
     - 189.8
     - 79.2
   * - 100 um
     - 242.8
     - 264.9
     - 285.6
     - 141.3
   * - 150 um
     - 379.4
     - 401.8
     - 422.2
     - 241.4

We chose 40 um (``SCAN_HOP_LIMIT`` in ``flow/config.mk``). There an SDFHx1 with three loads stays under 40% of the
limit, which leaves room for a routed wire that is slower than its estimate and for heavier QN nets. On build 15's
placement 40 um lies between the 99th (8.6 um) and the 99.9th (49.8 um) percentile of the hops, so the bound touches
few of them. A ``BUFx2`` repeater drives 40 um at 53 ps.

The new order
-------------

``scan_stitch.tcl`` still traces the domains and the synchronizer first stages as before, and still gives the
domains 1, 6 and 1 chains. It then:

* cuts each domain into vertical strips of equal flop count, one a chain, so chain lengths are unchanged;
* walks each strip in an even number of columns, so that the chain begins and ends at the south edge, and begins in
  the column nearest the ports;
* moves the allowed flop nearest to the last one to the end when the last one may not end a chain;
* shortens every hop over 10 um by 2-opt moves with the flops near it, the ``scan_in`` port counting as the first
  node, and the tail held in place;
* reconnects the chains, removes the buffers left on the old links, and moves each ``scan_out`` gate beside its new
  tail, where it drives the port directly.

The same script runs at both global placements, as before, and once more in the detailed placement hook through the
new ``flow/scripts/scan_order.tcl``, which ``place_repair.tcl`` sources ahead of its setup repair. ``scan_order.tcl``
then puts evenly spaced ``BUFx2`` repeaters on every link longer than 40 um (moved off the macros), legalizes, and runs
``repair_design`` with a 10% margin while ``scan_in``, ``scan_en`` and ``scan_mode`` are released from case analysis,
as the shift SDC sees them. The flops keep their size during that repair, as in the resize step. The chain list
(``scan_chains.txt``) is written again with the final order.

Trials
------

* Trial A ran ``scan_order.tcl``, a final ``detailed_placement`` and ``check_placement`` in one ORFS ``run`` session on
  a copy of build 15's ``3_place.odb`` (its ``3_5_place_dp.odb``, after the setup repair). It took 2 min 17 s and
  2.5 GB.
* Trial B ran the whole detailed placement stage, ORFS ``do-3_5_place_dp`` with the new ``place_repair.tcl``, on a copy
  of build 15's ``3_4_place_resized.odb``. This is the hook as the flow will run it, setup repair included. Two
  earlier starts were ended by the kernel while build 15's repair route peaked, and the third ran to the end.
* Trial C ran ORFS ``do-3_1_place_gp_skip_io``, ``do-3_2_place_iop`` and ``do-3_3_place_gp`` from build 15's
  ``2_floorplan.odb``, to check the script on the global placements, where the ports are first unplaced and the RTL's
  tie cells still drive ``scan_out``.

All three used ``flow/config.mk`` of the checkout and ``DONT_USE_CELLS`` as ``make place`` gives it, with
``NUM_CORES=2``. Trial A's log:

.. code-block:: text

   [INFO FLW-0709] rx_clk: 501 flops in 1 strips of 4 columns, 16 hops shortened
   [INFO FLW-0709] core_clk: 30302 flops in 6 strips of 26, 24, 18, 20, 22, 30 columns, 212 hops shortened
   [INFO FLW-0709] rec_clk: 558 flops in 1 strips of 8 columns, 8 hops shortened
   [INFO FLW-0708] Stitched 31361 flops into 8 chains, 398 kept off chain ends, 0 tie cells and 27 link buffers removed
   [INFO FLW-0720] 17 links over 40 um, 52 buffers on them
   [INFO RSZ-0034] Found 246 slew violations.
   [INFO RSZ-0036] Found 3 capacitance violations.
   [INFO RSZ-0038] Inserted 496 buffers in 243 nets.

Trial B ordered nearly the same chains, since its input differs from trial A's only by build 15's setup repair:

.. code-block:: text

   [INFO FLW-0708] Stitched 31361 flops into 8 chains, 398 kept off chain ends, 0 tie cells and 27 link buffers removed
   [INFO FLW-0720] 18 links over 40 um, 53 buffers on them
   [INFO RSZ-0034] Found 297 slew violations.
   [INFO RSZ-0036] Found 2 capacitance violations.
   [INFO RSZ-0038] Inserted 598 buffers in 291 nets.
   [INFO RSZ-0094] Found 4695 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   tns max -25453.13
   Design area 44195 um^2 56% utilization.
   Took 2265 seconds: source /work/main/flow/scripts/place_repair.tcl

Hops are measured from pin to pin, Manhattan, on each database by the same script: from a ``scan_in`` port to the
head's SI, from each QN to the next SI, and from the tail's QN to its ``scan_out`` port. A link through repeaters or
the ``scan_out`` gate is measured end to end, and its longest single wire is given too.

.. list-table:: Build 15 ``3_place.odb`` against trial A
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - flop-to-flop hops: median, 99th, 99.9th percentile
     - 1.73, 8.57, 49.82 um
     - 1.51, 5.87, 13.12 um
   * - longest flop-to-flop hop
     - 122.3 um (no buffer)
     - 51.5 um (one repeater, longest wire 26.6 um)
   * - links of 40 um and more (heads, hops, tails)
     - 65
     - 16, all with repeaters
   * - longest single wire on any link
     - 284.4 um (``scan_in[5]`` to its head)
     - 46.0 um
   * - head links
     - 86.6 to 284.4 um, no buffer
     - 18.2 to 233.5 um, up to 5 repeaters
   * - tail links
     - 88.2 to 296.6 um
     - 42.9 to 267.6 um
   * - flop-to-flop wire
     - 64,920 um
     - 52,453 um
   * - all chain wire, port links included
     - 68,159 um
     - 54,699 um

.. list-table:: Chains, trial A (um)
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
     - Flop to flop, before
     - Flop to flop, after
     - Head after
     - Tail after
     - Longest hop, before and after
   * - 0
     - ``rx_clk``
     - 501
     - 1,269
     - 1,346
     - 232.1
     - 245.2
     - 122.3, 51.5
   * - 1
     - ``core_clk``
     - 5,050
     - 10,601
     - 9,088
     - 133.8
     - 238.6
     - 70.4, 29.5
   * - 2
     - ``core_clk``
     - 5,050
     - 9,774
     - 9,369
     - 44.5
     - 150.9
     - 29.0, 19.4
   * - 3
     - ``core_clk``
     - 5,051
     - 9,343
     - 7,836
     - 18.2
     - 42.9
     - 20.7, 26.4
   * - 4
     - ``core_clk``
     - 5,050
     - 9,539
     - 7,350
     - 22.9
     - 58.9
     - 56.0, 10.3
   * - 5
     - ``core_clk``
     - 5,050
     - 9,945
     - 7,796
     - 60.2
     - 123.6
     - 75.1, 42.8
   * - 6
     - ``core_clk``
     - 5,051
     - 13,501
     - 8,811
     - 125.4
     - 267.6
     - 93.0, 27.4
   * - 7
     - ``rec_clk``
     - 558
     - 948
     - 857
     - 233.5
     - 247.2
     - 23.7, 13.5

The ``rx_clk`` and ``rec_clk`` chains, and the ``core_clk`` chains at the die's ends, still need port links of 125
to 268 um, because their strips are that far from the ports. Those links carry 3 to 6 repeaters each. The moves off
the macros and the legalization left a few single wires a little over the bound (up to 46.0 um, on the head of chain
0).

.. list-table:: SI slew at SS, placement estimates, shift SDC (func gives the same figures)
   :header-rows: 1

   * - Figure
     - Build 15 ``3_place.odb``
     - Trial A
   * - SI pins over 320 ps
     - 8
     - 0
   * - SI pins over 288 ps
     - 106
     - 0
   * - worst SI pin
     - 589.9 ps (``rd_word[248]``, head of chain 5)
     - 287.3 ps (``u_reorder_manager.table_q[773]``, a 2 um hop)
   * - the 8 heads
     - 91.4 to 589.9 ps
     - 24.4 to 55.3 ps
   * - all pins over 320 ps
     - 102
     - 0

Trial B's placed timing (``3_6_clock_slack.rpt``, placement estimates) against build 15's own detailed placement
stage, which started from the same ``3_4_place_resized.odb``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Build 15
     - Trial B
   * - core_clk setup at SS
     - -99.3 ps
     - -69.4 ps
   * - setup TNS at SS
     - -53.99 ns
     - -25.45 ns
   * - endpoints failing before the setup repair
     - 4,818
     - 4,695
   * - hold at FF, core_clk and rx_clk (repaired after the tree)
     - -12.9 ps, -17.2 ps
     - -12.8 ps, -16.3 ps
   * - design area
     - 44,113 um2
     - 44,195 um2
   * - time of the hook
     - 1,346 s
     - 2,265 s

The same RTL has placed anywhere from -51.0 to -99.3 ps, so we do not credit the gain in setup to the new step. The
setup repair took longer on a machine shared with build 15's repair route, and trial A shows the scan step itself
takes about 2 minutes.

Of the 496 buffers of trial A's ``repair_design``, 6 went on the ``scan_mode`` tree and 19 on QN nets that reach an
SI pin. The rest went on functional nets, because the repair takes the whole design and its 10% margin is new at
placement (the resize step repairs to the limit itself).

Checks on the databases of trials A and B:

* ``check_placement -verbose``: no violation on either. The same script stopped with DPL-0033 on trial B's database
  once a repeater had been moved onto a flop.
* ``tests/check_floorplan.py`` (as ``make check-floorplan``, with build 15's ``2_1_floorplan.odb``): 9 passed, 0
  failed on each, ``scan chains: 8 chains from scan_in to scan_out``.
* ``tests/scan/run.py`` on each database with its new chain list: ``SCAN PASS: 8 chains, 5307 shifts``. On a copy of
  trial A's netlist with the SI nets of two flops in chains 3 and 4 swapped (``tests/scan/swap_si.py``) it gave
  ``SCAN FAIL: 2 of 8 chains``.
* Trial B, measured as trial A: 99.9th percentile hop 12.91 um, longest hop 51.5 um (with a repeater), longest single
  wire 46.0 um, 54,706 um of chain wire with the port links, heads at 24.4 to 55.3 ps, no SI pin over 288 ps (worst
  287.3 ps) and no pin of the design over 320 ps, in both modes. The setup repair after the step had put buffers on
  a few more links (chain 3: 16 buffered links against 7).

In trial C the first global placement removed the 8 tie cells, and the final one was ordered into 47,118 um of
flop-to-flop wire by the script's own count (53,472 um in build 15's log), with no hop over 28.1 um. On its
``3_3_place_gp.odb`` the placed checks of CI (``global_place_checks.tcl``) passed, ``tests/check_floorplan.py`` passed 9
of 9, and ``tests/scan/run.py`` passed.

We also confirmed the first cause directly. On build 15's ``3_place.odb`` with its SDC, ``scan_en`` and ``scan_mode``
released as in the resize step, the four longest heads read 409.8 to 589.9 ps at SS and carried logic value 0, and
``repair_design`` left them untouched. With ``scan_in`` released too, the next ``repair_design`` found exactly these
four nets and brought them to 107.2 to 109.9 ps with 6 buffers.

Not checked
-----------

* No clock tree, route or extraction was run on the new order. All slews above after the change are placement
  estimates. The routed slews of the repeated links, shift hold on the new links and the hold buffer count are not
  known.
* The 1,386 routed pins over the limit on build 15, most on heavily loaded QN and functional nets, are left to the
  repair after routing. The 10% margin at placement catches part of them early, which was not measured after routing.
* ``make scan-shift`` runs on ``3_3_place_gp.odb`` with ``scan_chains.txt``, which holds the detailed placement's order
  once ``make place`` has run. The chain lengths are the same at both placements, so the test still holds, but the list
  then no longer names that database's order.
* The head and tail links of chains 0, 1, 6 and 7 stay at 125 to 268 um because all scan ports are at the south
  centre. Moving the ports was not tried.
