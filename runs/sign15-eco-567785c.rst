Build 15: repair after routing on the intact routed database, to the final database
====================================================================================

Build 15's first route (a clean clone of 4b72c67, routed with 0 violations, recorded in Build 15: a clean checkout
of 4b72c67) was repaired again with the scripts of 567785c. The repair outputs of the earlier attempt had been moved
aside, so ``make NUM_CORES=12 finish`` started from ``5_3_fillcell.odb``.

Before it started, a pull of the checkout had given ``macro_place.tcl`` a new date (a comment had changed), and the
flow's own prerequisites ran macro placement, taps, the grid and the first two placement steps again. The make was
stopped in global placement. Every file that had been rewritten (``2_2_floorplan_macro.odb`` to
``3_2_place_iop.odb``) has the same MD5 sum as build 14's, whose floorplan was built from the same frozen netlist
with the outline that is now fixed, so the content was unchanged. The later stages' files were dated again in stage
order, and the run went on from the routed database.

Extraction and the state before repair
--------------------------------------

``eco_extract.tcl`` extracted ``5_3_fillcell.odb`` in 2 minutes (171,617 nets) and wrote no database. The reports of
``eco_report.tcl`` on that extraction, in ps:

.. code-block:: text

   5_3_fillcell.odb func, parasitics eco_func_before.spef
   corner     setup ps    setup TNS    hold ps     hold TNS
   slow          -65.3      -5719.8       24.2          0.0
   typical       220.6          0.0       14.1          0.0
   fast          333.0          0.0        0.2          0.0
   setup endpoints under 0: 402
   slew violations: 1386, capacitance violations: 0

   5_3_fillcell.odb shift, parasitics eco_func_before.spef
   slow          565.9          0.0      -29.2        -51.4
   typical       667.0          0.0      -18.7        -34.8
   fast          718.8          0.0      -15.7        -31.5
   hold endpoints under 0: 3

The 1,386 slew figure counts pins over 320 ps at any corner. The worst was ``u_ingress_fifo.rd_word[248]`` SI at
476.1 ps.

Func round
----------

The func round (``5_4_eco_func``, 12 minutes) buffered the 17 ports that met logic directly, then repaired slew and
capacitance, setup on the worst tenth, and hold at the three corners:

.. code-block:: text

   [INFO RSZ-0034] Found 466 slew violations.
   [INFO RSZ-0038] Inserted 718 buffers in 470 nets.
   [INFO RSZ-0094] Found 313 endpoints with setup violations.
   [INFO RSZ-0051] Resized 192 instances: 24 up, 0 up match, 0 down, 168 VT
   [INFO RSZ-0046] Found 754 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 752 hold buffers.
   ECO func repaired, new nets estimated
   worst slack max -10.2
   worst slack min 10.0
   ECO func: 5835 cells new or changed, 0 removed, 13246 nets to route again
   ECO func: wires removed from 11757 nets

After the hold repair ``u_ingress_fifo.rd_word[248]`` SI read 571.1 ps on the estimate, against 476.1 ps before: a
hold buffer drives its long scan hop. The shift round therefore repairs slew once more after its hold buffers
(567785c).

Incremental route of the func round
-----------------------------------

The first form of the stage routed each round on its own. ``eco_route.tcl`` on ``5_4_eco_func`` kept the wires of
159,754 nets and routed 13,261, on the first route's 0.285 um gcells, with no timing loaded:

.. code-block:: text

   ECO route: 173015 signal nets, 159754 with wires, 13261 to route
   Detailed routing gcells: 1267 x 797 at 285 DBU
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 11735 violations.
       Completing 40% with 34352 violations.
       elapsed time = 00:16:49, memory = 40901.84 (MB).
       Completing 80% with 59436 violations.
       elapsed time = 00:33:36, memory = 32874.62 (MB).
   [ERROR DRT-1231] Pin u_config_engine.plan_q\[628\]$_DFFE_PP_/SE does not have access point
   [ERROR FLW-0321] Detailed routing of the ECO stopped: DRT-1231

The pin belongs to a net of the scan enable tree that the repair had not touched. The retry, which takes such a net's
wires off and routes again, looked the pin up without the escapes that the database keeps in its names, found
nothing and stopped. It now takes the name as the router prints it (tried on the database: the pin and its net
``fanout_net_7598`` are found).

At 80% of its first pass the incremental route had 59,436 violations, where the route from guides below had 143,923
at the same point. It peaked at 40.9 GB. Whether it converges is not shown. To finish build 15 in the time left, the
two rounds were put before one route from guides (495365c).

Shift round
-----------

The shift round first stopped in ``repair_design`` with ``[ERROR EST-0104] inconsistent parasitics state``: the
fillers, removed after the estimate and the SPEF, had left the supply nets' parasitics invalid (in the func round a
port buffer insertion had updated them first). The fillers now go first (c0baaf5). The round then ran on the func
round's database and the first route's SPEF, with placement estimates for the new nets:

.. code-block:: text

   ECO shift before
   worst slack min -30.4
   tns min -88.0
   [INFO RSZ-0034] Found 263 slew violations.
   [INFO RSZ-0038] Inserted 15 buffers in 279 nets.
   [INFO RSZ-0046] Found 22 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 21 hold buffers.
   [INFO RSZ-0034] Found 244 slew violations.
   [INFO RSZ-0033] No hold violations found.
   ECO shift repaired, new nets estimated
   worst slack min 10.0
   ECO shift: 109 cells new or changed, 0 removed, 258 nets to route again

The second electrical pass found 244 pins over the limit and inserted nothing. Most are on buffers that the func round
made (``wire*``, ``load_slew*``, ``fanout_buffer_57*`` at up to 387.8 ps), whose slew the report takes from the SPEF
or the estimate while ``repair_design`` judges the net on its own estimate.

Route from guides
-----------------

``eco_route.tcl`` took the wires off all 159,636 wired nets and routed the block from its guides on the first route's
0.285 um gcells, with 12 threads and no timing loaded. It took 2 h 34 min (the first route of the block took 1 h 57
min, with no other job beside it) and peaked at 42.3 GB, against 47.35 GB for the route from guides of the earlier
attempt, whose session also held the parasitics and timing:

.. code-block:: text

   ECO route: 173051 signal nets, 159636 with wires, 13415 to route
   ECO route: wires removed from 159636 nets, the block is routed from its guides
   [INFO DRT-0199]   Number of violations = 244275.      (first pass; first route of the block 243,364)
   [INFO DRT-0199]   Number of violations = 21711.
   [INFO DRT-0199]   Number of violations = 11364.
   [INFO DRT-0199]   Number of violations = 737.
   ...
   [INFO DRT-0195] Start 16th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 27:17:44, elapsed time = 02:34:00, memory = 4185.48 (MB), peak = 42286.43 (MB)
   [INFO ANT-0001] Found 0 pin violations.
   ECO route: 173051 nets with wires, 82972 of the 159636 wired before are unchanged

Total wire length 1,509,530 um (1,504,615 um in the first route). The router put the same wire on 82,972 nets as
before, although every wire had been removed.

Extraction and reports after the route
--------------------------------------

The shift report first stopped with STA-1866 on a sequential Liberty copy that the func report, running beside it,
was still writing. Each session now writes its own copy and renames it into place (a1e5997, taken into build 15's
checkout before the reports ran again). On the extraction of ``5_5_eco_route.odb``, in ps:

.. code-block:: text

   5_5_eco_route.odb func, parasitics eco_after.spef
   corner     setup ps    setup TNS    hold ps     hold TNS
   slow          -59.7      -2562.1       26.8          0.0
   typical       208.5          0.0       15.5          0.0
   fast          330.1          0.0        3.0          0.0
   setup endpoints under 0: 199
   slew violations: 14, capacitance violations: 0

   5_5_eco_route.odb shift, parasitics eco_after.spef
   slow          574.4          0.0      -10.1        -10.1
   typical       672.7          0.0       -4.3         -4.3
   fast          723.1          0.0       -3.4         -3.4
   hold endpoints under 0: 1

.. list-table:: Before and after the repair, extracted, SS unless stated
   :header-rows: 1

   * - Figure
     - First route (5_3_fillcell)
     - After the repair's route (5_5_eco_route)
   * - func setup WNS, TNS, endpoints
     - -65.3 ps, -5.72 ns, 402
     - -59.7 ps, -2.56 ns, 199
   * - func hold at SS, TT, FF
     - +24.2, +14.1, +0.2 ps
     - +26.8, +15.5, +3.0 ps
   * - shift hold at SS, TT, FF
     - -29.2, -18.7, -15.7 ps (3 endpoints)
     - -10.1, -4.3, -3.4 ps (1 endpoint)
   * - pins over the slew limit, any corner
     - 1,386
     - 14
   * - capacitance violations
     - 0
     - 0

The one shift hold miss is ``u_reorder_manager.g_replay[0].data_q[172]`` SI, the head of the chain that
``scan_in[6]`` feeds, the same endpoint that build 14's sign-off named. The repair had met it on the estimate with
the 10 ps margin, and the route from guides took it back below zero. The 14 slew misses are the inputs of five
``fanout_buffer_574*`` cells (up to 379.1 ps), ``u_payload_aligner.hold_data[114]`` SI (354.0 ps), a hold buffer's
input and seven logic pins under 330 ps. ``repair_design`` reported them and inserted nothing on them in either
pass.

Threshold swaps
---------------

The first run of ``route_vt_swap.tcl`` reached +0.08 ps, but its last pass also sized three cells up and swapped the
pins of two, and its own footprint check stopped it:

.. code-block:: text

   [INFO RSZ-0051] Resized 98 instances: 3 up, 0 up match, 0 down, 95 VT
   [INFO RSZ-0043] Swapped pins on 2 instances.
   [ERROR FLW-0342] The threshold swap changed the footprint of _150765_: INVx1_ASAP7_75t_SL ... to INVx2_ASAP7_75t_L ...

With every other move switched off (52fa80b, taken into build 15's checkout) the stage made 161 swaps, all from L to
SL, and kept every wire:

.. code-block:: text

   VT before:  worst slack max -59.7   tns max -2562.1   worst slack min 3.0
   [INFO RSZ-0051] Resized 161 instances: 0 up, 0 up match, 0 down, 161 VT
   VT after:   worst slack max -38.9   tns max -703.4    worst slack min 3.0
   161 cells swapped, 173051 nets keep their 1512250325 dbu of wire

Threshold swaps alone leave setup at -38.9 ps on the final route. The finish stage then wrote the final database
and GDS. Its merge log has no ``Joining path`` warning, where build 14's had 64.

Hand-off views
--------------

``make handoff WORK_HOME=<build 15's flow folder> NUM_CORES=2``, with the hand-off scripts of eb23e51, on build
15's final database, wrote every view and read them back: each of the six mode and corner sets (netlist, SPEF,
stand-alone SDC and timing model in OpenSTA), the LEF in OpenROAD and the GDS in KLayout passed. The head of the
hold-buffer report:

.. code-block:: text

   Hold buffers of taconite_ddp in 6_final.odb
   
   cell                        count   area um2
   HB4xp67_ASAP7_75t_L          9848    1005.09
   BUFx2_ASAP7_75t_L               2       0.15
   all                          9850    1005.23
   
   Standard-cell area is 26900.47 um2 without fill, decap, taps and macros. The hold buffers take 3.74% of it, within the bar of 10%.
   Hold buffers are the resizer's hold* instances and every HB* delay cell.
   
   Hold slack with the mode SDCs on 6_final.spef (ps); 'near' counts endpoints under 10 ps
   corner  mode      worst      total  failing   near  buffers  area um2   share
   SS      func      23.13       0.00        0      0     9850   1005.23   3.74%
   TT      func      12.07       0.00        0      0     9850   1005.23   3.74%
   FF      func       2.97       0.00        0    158     9850   1005.23   3.74%
   SS      shift    -22.92     -27.54        2      2     9850   1005.23   3.74%
   TT      shift    -15.21     -17.27        2      2     9850   1005.23   3.74%
   FF      shift    -13.50     -16.77        2    161     9850   1005.23   3.74%
   
   Endpoints under 10 ps of hold slack, worst first

Sign-off
--------

``signoff run signoff/taconite_ddp.toml --record`` in build 15's checkout (``runs/signoff.csv`` holds its figures):

.. code-block:: text

   SIGNOFF FAIL taconite_ddp (not signed off): 22 passed; failed: drc, clocks, record; open: routing, lvs, slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  drc      fail pending/*: nothing fails under the pending row taconite_ddp:drc: remove the row
   FAIL  clocks   fail pending/*: nothing fails under the pending row taconite_ddp:clocks: remove the row
   FAIL  record   fail pending/*: nothing fails under the pending row taconite_ddp:record: remove the row
   OPEN  routing  fail shorts: 3 shorts: VSS to net2906 on M4 at 113.676 224.748 um, VSS to net13183 on M4 at
                  177.516 224.748 um, VSS to _133391_ on M4 at 253.932 141.036 um
   OPEN  lvs      fail shorts: 1 shorts: VSS to _133391_ to net13183 to net2906
   OPEN  slack    fail setup/func/SS: -0.038872 ns, u_boundary_tracker.pass_open_field_lo[0] to
                  u_crc32c_check.c1_open_bytes[3]; 41 of 66786 endpoints miss, by 0.7034 ns in all
                  fail hold/shift/SS, TT, FF: -0.022919, -0.015208, -0.013499 ns, scan_in[6] to
                  u_reorder_manager.g_replay[0].data_q[172] SI; 2 endpoints
   OPEN  electrical  fail slew/func/SS: 14 pins over; worst fanout_buffer_5748/A 0.3791 ns (at most 0.32)
   PASS  clocks items: clock pin slew 42.863 ps (at most 60), 0 of 31361 pins over
   PASS  ir     1.7529 % (at most 3);  PASS  power  202.2 mW on the run test=workload, mode func, corner TT

DRC, the clock checks and the record passed every item of their own and failed only on pending rows written before
this build, which are now removed. The routing check finds only the three shorts (10 markers), where build 14's had
92,402 markers. The own checks (``make -k own-checks``) all passed: scan shift (8 chains, 5,307 shifts), clock trees
(at most 327.8 ps, skew at most 71.9 ps), hold buffers 3.74%, SLVT 4.14%, utilization 57.42%, Gray bounds and the
four-state reset check.
