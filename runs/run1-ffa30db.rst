Run 1: placement, clock tree and global route of ffa30db
=========================================================

The first run through the resize step with the high-fanout buffer trees (record resize-942f80e), then a trial clock
tree and a global route, on commit ffa30db at 8 threads. It decided the scan output gating, the clock root placement,
the macro clock buffers and the global routing reserve. Its flow was patched by hand after the placement checks
failed (see below), so it is a trial and is not repeated from the committed files.

Synthesis and placement
-----------------------

.. code-block:: text

   181082  4.3E+04 cells            (15,537 of them BUFx2 from ABC)
    32421 DFFHQNx1_ASAP7_75t_L
   [INFO FLW-0401] Cells 25809 um2 with scan flops, macros 18820 um2, core 366.93 x 229.50 um
   [INFO GPL-0042] Number of overflowed tiles: 5421 (2.03%)
   [INFO FLW-0201] Buffered 275 nets of more than 128 loads with 6757 buffers
   [INFO RSZ-0038] Inserted 7702 buffers in 2263 nets.
   Took 110 seconds: repair_design -verbose
   Design area 46965 um^2 56% utilization.

The placed checks (``flow/scripts/placed_checks.tcl``) then stopped the flow:

.. code-block:: text

   [ERROR FLW-0601] check_setup: Warning: There are 16 unconstrained endpoints.
     scan_out[0] ... scan_out[7]
     u_capture_input.beat_user_q[35]$_DFF_P_/SI ... (the first flop of each chain)

Once stitched, the chains made scan_in and scan_out live in functional mode, where no clock constrains them. The fix
(commit e2b7be5) gates each scan_out with scan_mode and holds scan_in at 0 in the functional SDC. For this run the
gates were added to the resized database by a one-off script and the case analysis appended to its SDC; detailed
placement then passed, and the floorplan check passed all 8 items (53.02%, 1.599:1, 8 chains).

Placed timing before any timing repair (slow corner, ideal clocks, 5% OCV, 3% uncertainty):

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup (ps)
     - Hold at FF (ps)
   * - core_clk
     - -1,654.5
     - -17.0
   * - rx_clk
     - +430.7
     - -17.3
   * - rec_clk
     - +44.7
     - +13.4

Of 11,495 failing core_clk endpoints, 4,290 lie inside the reorder manager (worst ``feedback_head_q`` to
``table_q``, 2,620 ps and about 45 cell levels), 2,306 run from the marker strip's ``out_valid`` through the ready
logic into the reorder manager (-886 ps), 1,112 from the boundary tracker's ``pass_fresh`` into the DDP decoder
(-1,062 ps), and about 1,200 from the synchronized core reset through enable logic (-548 ps). Chains of up to seven
repair_design slew buffers in series (about 30 ps each) made up a third of some of these paths, which led to buffer
trees for every net over 32 loads (commit 748688c). The paths went to the RTL owners.

Clock tree trial
----------------

The stock tree builder with ``BUFx12`` and M5 clock wires, on the committed hooks of that time, without timing
repair. Measured with ``tests/signoff/clock_tree.tcl`` (func, slow corner, estimated parasitics):

.. code-block:: text

   miss: core_clk insertion 808.9 ps over 350.0
   miss: core_clk skew 186.8 ps over 80.0
   miss: rx_clk insertion 400.0 ps over 350.0
   miss: rx_clk skew 90.8 ps over 80.0

The expanded clock path of the earliest core_clk flop showed why: 65 ps at the pin, 86 ps in the root mux, four
balancing buffers (95 ps), then ten levels of ``BUFx12`` (330 ps). The root muxes sat near the middle of their
flops, up to 200 um from their pins, with input slews of 0.8 to 1.2 ns, and scan_clk reached them unbuffered. Tree
settings were tried on the same placement, one session each:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - core_clk latency (ps)
   * - A
     - SLVT buffers and mux
     - 435 to 748
   * - B
     - A, clusters of 40 within 80 um
     - 417 to 791
   * - C
     - A, ``BUFx16f``/``BUFx24`` root, clusters of 30, ``-balance_levels``
     - 309 to 618
   * - D
     - C, clock gates split into copies of at most 16 flops
     - 291 to 550
   * - F, G
     - D with ``-delay_buffer_derate 0``, or ``-no_insertion_delay``
     - 291 to 548, 178 to 621
   * - I
     - stock settings, root mux placed at its pin, scan_clk and macro clocks buffered
     - 278 to 625
   * - J
     - I and D, gated nets left out of the tree
     - 257 to 673

Placing the root muxes at their pins (commit f161273) removed about 340 ps from the earliest sinks and the mux input
slews; the macro clock buffers brought rec_clk skew from 83 to 47 ps and rx_clk from 114 to 71 ps. The core tree still
spans about 350 ps, its latest sinks behind clock gates, whose subtrees the tree builder does not balance against the
ungated flops. Splitting the gates did not change that and was not kept. The core tree needs its own trunk, with the
gates at the leaf level; that is open.

Timing repair after the tree (all failing endpoints) moved the worst slack from -1,684 to -1,042 ps in 250
iterations (about 8 minutes) before it was stopped; the run continued without repair.

Global route
------------

With the platform's 25% reserve on every layer, pin access took 933 s and the router 30 extra iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1674240        739370           44.16%             0 /  0 /  0
   M3             2345462        896217           38.21%             0 /  1 /  4
   M5             1917924        336700           17.56%             0 /  1 /  1
   M7             1424956         69499            4.88%             0 /  1 /  1
   Total         10577568       3054609           28.88%             0 /  3 /  6
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%
   [ERROR GRT-0116] Global routing finished with congestion.

All six overflowed gcells lie at (143 to 155, 147) um, just south of the reorder store pairs, where their read data
turns south. With 29% of the resources used overall, the reserve went to 20% (commit eecbc95). Detailed routing was
not started: timing is over a nanosecond short.
