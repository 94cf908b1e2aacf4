Build 15: setup on global-route estimates against the extraction
==================================================================

Build 15 is a clean build of the frozen RTL with the clock tree scripts of 8db9361. After global route and its
repair, setup at SS read -13.5 ps on the global-route estimate. The extraction of the detailed route read
-65.3 ps on the same netlist. The repair before routing had therefore aimed at a figure 52 ps too good. Build 14 showed
the same gap (-13.5 and -65.9 ps). We timed one netlist three ways, looked for the cause net by net and layer by
layer, and corrected the layer RC that every stage reads from ``flow/scripts/stage_setup.tcl``.

Views
-----

All sessions read the databases of build 15 from copies in a scratch folder: ``5_1_grt.odb`` (after global route
and its repair, with its guides) and ``5_3_fillcell.odb`` (the same cells after detailed routing, with fillers and
the same guides). The extraction is the SPEF that ``extract_parasitics`` wrote from ``5_3_fillcell.odb`` with the
kit's ``rcx_patterns.rules`` (one corner). Each session ran through the ORFS ``run`` target with 2 threads and
``CORNERS=slow``. Setup is timed at SS alone, and the SPEF is read once, for that corner:

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk NUM_CORES=2 CORNERS=slow \
     DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R" \
     LAYER_PARASITICS_FILE=<stage_setup.tcl before the change below> run RUN_SCRIPT=<session script>

   source flow/scripts/read_liberty_gates.tcl
   read_db 5_1_grt.odb
   set ::clock_tree_built 1
   read_sdc constraints/func.sdc
   source $::env(LAYER_PARASITICS_FILE)
   set_propagated_clock [all_clocks]
   estimate_parasitics -global_routing -spef_file grt_orig.spef

The extraction view reads ``5_3_fillcell.odb`` and replaces the last line with ``estimate_parasitics -placement``
and ``read_spef -corner slow``, as ``flow/scripts/eco_report.tcl`` does. Endpoint slack was taken from
``find_timing_paths`` with one path per endpoint. The functional SDC defines no path group of its own. The groups
are the three clocks and ``path delay``, which holds the ``set_max_delay -ignore_clock_latency`` bounds. The
``asynchronous`` and ``gated clock`` groups are empty.

.. code-block:: text

   5_1_grt.odb, estimate:       worst slack max -13.5   tns max -46.7
   5_3_fillcell.odb, SPEF:      worst slack max -65.3   tns max -5719.8

Both figures equal the flow's own (the global route log and the func round of the repair after routing).
``5_3_fillcell.odb`` still holds the guides of all 171,528 routed nets, and its estimate gave the same slack as
``5_1_grt.odb`` at each of the 66,915 endpoints with less than 2 ns of slack. The netlists and guides are therefore the same, and the gap
lies in the parasitics alone.

.. list-table:: Setup at SS, func, build 15
   :header-rows: 1

   * - Path group
     - Estimate, 5_1_grt and 5_3_fillcell: WNS (ps)
     - TNS (ps)
     - Endpoints < 0
     - Extraction, 5_3_fillcell: WNS (ps)
     - TNS (ps)
     - Endpoints < 0
   * - ``core_clk``
     - -13.5
     - -46.7
     - 12
     - -65.3
     - -5,719.8
     - 402
   * - ``rx_clk``
     - 292.5
     - 0
     - 0
     - 324.0
     - 0
     - 0
   * - ``rec_clk``
     - 207.2
     - 0
     - 0
     - 219.8
     - 0
     - 0
   * - ``path delay``
     - 567.1
     - 0
     - 0
     - 593.5
     - 0
     - 0

The eight worst endpoints of each view, in ps. The last column is the estimate with the corrected layer RC (below).

.. list-table:: Worst in the estimate
   :header-rows: 1

   * - Endpoint
     - Estimate
     - Extraction
     - Corrected estimate
   * - ``u_marker_strip.out_marker_target[31]$_DFF_P_/D``
     - -13.5
     - -13.9
     - -24.1
   * - ``u_crc32c_check.c1_open_bytes[3]$_DFF_P_/D``
     - -6.0
     - -27.8
     - -11.1
   * - ``u_boundary_tracker.g_buffer[4].u_entry_gate.u_icg_copy_3/ENA``
     - -5.2
     - -27.1
     - -28.6
   * - ``u_boundary_tracker.g_buffer[4].u_entry_gate.u_icg/ENA``
     - -4.2
     - -26.3
     - -27.6
   * - ``u_boundary_tracker.g_buffer[4].u_entry_gate.u_icg_copy_2/ENA``
     - -3.8
     - -25.3
     - -27.1
   * - ``u_crc32c_check.c1_open_bytes[4]$_DFF_P_/D``
     - -3.8
     - -26.6
     - -8.8
   * - ``u_boundary_tracker.g_buffer[4].u_entry_gate.u_icg_copy_1/ENA``
     - -3.0
     - -24.4
     - -26.2
   * - ``u_crc32c_check.c1_open_bytes[0]$_DFF_P_/D``
     - -3.0
     - -25.1
     - -7.9

.. list-table:: Worst in the extraction
   :header-rows: 1

   * - Endpoint
     - Estimate
     - Extraction
     - Corrected estimate
   * - ``u_marker_strip.out_cbyte[51]$_DFF_P_/D``
     - 19.4
     - -65.3
     - -7.2
   * - ``u_reorder_manager.store_write_data[240]$_DFF_P_/D``
     - 58.4
     - -57.3
     - 32.2
   * - ``u_marker_strip.out_cbyte[27]$_DFF_P_/D``
     - 35.7
     - -56.8
     - 10.3
   * - ``u_reorder_manager.rows_q[492]$_DFF_P_/D``
     - 54.5
     - -52.5
     - 28.5
   * - ``u_marker_strip.out_cbyte[19]$_DFF_P_/D``
     - 32.9
     - -52.3
     - 6.2
   * - ``u_marker_strip.out_cbyte[83]$_DFF_P_/D``
     - 27.3
     - -50.8
     - 2.9
   * - ``u_reorder_manager.store_write_data[229]$_DFF_P_/D``
     - 38.9
     - -50.3
     - 8.2
   * - ``u_reorder_manager.store_write_data[174]$_DFF_P_/D``
     - 58.5
     - -47.5
     - 32.5

The extraction's worst endpoints had 6 to 71 ps of slack on the estimate, and the repair before routing never saw
them.

Where the slack goes
--------------------

Of the 60 worst paths of the extraction, 55 are the same path in the estimate. On them slack falls by 69.1 ps on
average: 45.3 ps in cell delays, 22.3 ps in wire delays, 1.1 ps in the clock arrivals and CRPR, 0.4 ps in setup
times. The cells are slower because their loads are heavier, and the mean slew at the data pins rises from 67.3 to
75.0 ps. The worst stage of the worst path shows the pattern:

.. code-block:: text

   _148643_/Y (net _110519_, 48.5 um of M6 in both routes)
     estimate:    load 10.07 fF, slew 128.3 ps, delay  82.4 ps   wire 8.65 fF
     extraction:  load 15.05 fF, slew 190.3 ps, delay 108.0 ps   wire 13.63 fF, of which 10.67 fF coupling

The clock trees are not the cause. Their arrivals change by up to 18 ps, but launch and capture move together.

Per net, over all 171,528 nets, the extraction holds 3.8% more wire capacitance than the estimate (279.9 pF against
269.6 pF) and 9% less resistance. Over the 2,003 nets driven along the worst paths of the extraction it holds 12.5%
more capacitance (14.2% on the 457 nets estimated at 5 fF or more) and the same resistance. Coupling is 60% of the
extracted capacitance of those nets. The error depends on the net's length:

.. list-table:: Extracted over estimated, signal nets by global-route length
   :header-rows: 1

   * - Length (um)
     - Nets
     - Capacitance
     - Resistance
     - Share on M2 and M3
   * - under 2
     - 79,815
     - 0.69
     - 0.64
     - 100%
   * - 2 to 5
     - 26,811
     - 0.91
     - 0.82
     - 97%
   * - 5 to 10
     - 11,705
     - 1.03
     - 0.93
     - 92%
   * - 10 to 20
     - 11,865
     - 1.01
     - 0.89
     - 80%
   * - 20 to 50
     - 12,092
     - 1.10
     - 1.02
     - 54%
   * - 50 to 100
     - 6,034
     - 1.10
     - 1.05
     - 38%
   * - 100 and more
     - 1,200
     - 1.09
     - 1.06
     - 28%

Nets with no global route (19,284, pins in one gcell) are left out. The estimate adds a stub from each pin to the
centre of its gcell, which outweighs what the extraction finds on short nets, while long nets carry about 10% more
capacitance than the kit's values give them.

Layers
~~~~~~

We took the length of each net on each layer from the guides of ``5_1_grt.odb`` (centre to centre of the gcells)
and from the wires of ``5_3_fillcell.odb``, and divided the extraction among the layers. Regressing the estimate's
own capacitance on the guide lengths gives back the kit's values within 3%. The guide lengths therefore describe what the
estimate sees.

.. list-table:: Wire length by layer (um)
   :header-rows: 1

   * - Layer
     - Global route, all nets
     - Detailed route, all nets
     - Global route, worst-path nets
     - Detailed route, worst-path nets
   * - M2
     - 364,597
     - 292,019
     - 6,648
     - 5,404
   * - M3
     - 434,780
     - 466,842
     - 9,121
     - 9,757
   * - M4
     - 295,912
     - 379,665
     - 9,093
     - 10,798
   * - M5
     - 108,986
     - 118,989
     - 2,340
     - 2,791
   * - M6
     - 207,785
     - 210,160
     - 6,768
     - 6,819
   * - M7
     - 38,320
     - 36,942
     - 1,762
     - 1,678
   * - all
     - 1,450,380
     - 1,504,617
     - 35,732
     - 37,247

The detailed router took 73 mm off M2 and added 32 mm to M3 and 84 mm to M4. Nets of 20 um or more came out 3%
longer than their global route (median). The total matches the router's 1,504,615 um.

.. list-table:: Per-layer values (C in fF/um, R in ohm/um)
   :header-rows: 1

   * - Layer
     - Kit C
     - Extracted C, single-layer nets (count)
     - Extracted C, fit on detailed lengths
     - Kit R
     - Extracted R, fit on detailed lengths
   * - M2
     - 0.1845
     - 0.162 (10)
     - 0.163
     - 46.2
     - 31.0
   * - M3
     - 0.1540
     - 0.170 (452)
     - 0.153
     - 36.3
     - 31.8
   * - M4
     - 0.1894
     - 0.209 (764)
     - 0.204
     - 20.3
     - 17.7
   * - M5
     - 0.1716
     - 0.171 (232)
     - 0.165
     - 19.3
     - 17.7
   * - M6
     - 0.1761
     - 0.189 (1,025)
     - 0.194
     - 11.9
     - 10.9
   * - M7
     - 0.1470
     - 0.201 (21)
     - 0.159
     - 12.5
     - 9.5

Single-layer nets are signal nets of 20 um or more with at least 90% of their wire on one layer (median of the
extracted total over the length). The fit is a least-squares fit over the 43,513 signal nets of 5 um or more, with a
term per via (0.013 fF and 17.0 ohm, the kit's V1 to V3 have 17.2 ohm) and one per net. On the routed wire, M4, M6
and M7 carry 8 to 10% more capacitance than the kit gives them, and every layer has 8 to 33% less resistance. The
detours and vias make up the difference, and on global-route lengths the extraction's resistance is close to the
estimate's.

The capacitance per um varies widely from net to net, with the neighbours. On M6, single-layer nets run from 0.129
to 0.249 fF/um between the 10th and 90th percentile, and the worst stage above has 0.28 fF/um. For the 19,326 signal
nets of 20 um or more, the extracted capacitance over the best per-layer prediction from the guide lengths has a
standard deviation of 13.6%. Predicted from the detailed wires and vias, it is still 12.5%. The layer choice and
the detours explain little of it, and no layer setting can remove it.

Cause
-----

There are two parts:

* A bias on the upper layers. The kit's values come from a correlation on other designs. On this block the long
  nets, which run mostly on M4 to M7, carry 10 to 15% more capacitance than those values give on M4, M6 and M7, and
  3% less on M5. The short nets on M2 and M3 are overstated instead, through the pin stubs of the estimate.
* Scatter between nets. After the repair before routing, 1,358 ``core_clk`` endpoints had less than 40 ps of slack
  on the estimate. Their slack in the extraction differs from the estimate by 16.0 ps (standard deviation). The
  worst of them, and paths from further up with one densely coupled long net, end far below the estimate's WNS.

.. list-table:: Extraction minus estimate, core_clk endpoints, by slack on the estimate
   :header-rows: 1

   * - Estimate slack (ps)
     - Endpoints
     - Mean (ps)
     - Standard deviation (ps)
     - Failing in the extraction
   * - -20 to 0
     - 12
     - -17.2
     - 8.5
     - 12
   * - 0 to 10
     - 205
     - -9.9
     - 18.1
     - 119
   * - 10 to 20
     - 319
     - -11.8
     - 15.3
     - 102
   * - 20 to 40
     - 822
     - -11.9
     - 15.7
     - 85
   * - 40 to 80
     - 1,732
     - -16.6
     - 19.9
     - 65
   * - 80 to 160
     - 2,777
     - -21.4
     - 30.7
     - 19
   * - 160 to 400
     - 5,152
     - -27.7
     - 31.2
     - 0

Of the 300 worst paths of the estimate, 188 are the same path in the extraction. On those the slack changes by only
-2.1 ps on average (16 ps standard deviation): their cells are 6.3 ps faster, because their nets are short, and their
wires 8.1 ps slower.

Correction
----------

We scaled the kit's M4 to M7 values by the ratio of extracted to estimated capacitance and resistance, both
regressed on the guide lengths of the 19,326 signal nets with 20 um or more of global route. Regressing both on the
same lengths cancels the estimate's own way of building its wires. M2 and M3 keep the kit's values, because their
short nets want less capacitance and the M2 and M3 parts of long nets want 10 to 13% more.

.. list-table:: Extracted over estimated, nets of 20 um or more, and the new values
   :header-rows: 1

   * - Layer
     - C ratio
     - R ratio
     - New C (fF/um)
     - New R (kohm/um)
   * - M2
     - 1.126
     - 1.019
     - 0.184542 (kit)
     - 0.0462311 (kit)
   * - M3
     - 1.104
     - 1.066
     - 0.153955 (kit)
     - 0.0363251 (kit)
   * - M4
     - 1.121
     - 1.109
     - 0.21236
     - 0.022522
   * - M5
     - 0.966
     - 1.024
     - 0.16576
     - 0.019764
   * - M6
     - 1.106
     - 0.979
     - 0.19482
     - 0.011613
   * - M7
     - 1.154
     - 1.060
     - 0.16967
     - 0.013283

The lines follow ``source setRC.tcl`` in ``flow/scripts/stage_setup.tcl``, which every stage that loads a database
reads. ``5_1_grt.odb`` timed with the edited file itself:

.. list-table:: Setup at SS on 5_1_grt.odb, before and after, against the extraction
   :header-rows: 1

   * - Path group
     - Kit values: WNS (ps)
     - TNS (ps)
     - Endpoints < 0
     - New values: WNS (ps)
     - TNS (ps)
     - Endpoints < 0
     - Extraction: WNS (ps)
     - TNS (ps)
     - Endpoints < 0
   * - ``core_clk``
     - -13.5
     - -46.7
     - 12
     - -33.7
     - -3,295.5
     - 398
     - -65.3
     - -5,719.8
     - 402
   * - ``rx_clk``
     - 292.5
     - 0
     - 0
     - 291.3
     - 0
     - 0
     - 324.0
     - 0
     - 0
   * - ``rec_clk``
     - 207.2
     - 0
     - 0
     - 204.3
     - 0
     - 0
     - 219.8
     - 0
     - 0
   * - ``path delay``
     - 567.1
     - 0
     - 0
     - 547.8
     - 0
     - 0
     - 593.5
     - 0
     - 0

Over all 64,172 ``core_clk`` endpoints the extraction now differs from the estimate by +1.0 ps on average (it was
-3.7 ps) with a standard deviation of 14.1 ps (16.9 ps). 198 of the 398 failing endpoints also fail in the
extraction, and the extraction's 402 failures have a median slack of 0.1 ps on the new estimate (16.6 ps on the
old). WNS is still 31.6 ps better than the extraction's, which is the scatter above. The aim of a WNS within 10 ps
of the extraction is not met.

We tried other sets on the same database. The ones that bring WNS within about 10 ps raise the capacitance of M2
and M3 as well and overstate TNS three to six times:

.. list-table:: Trials on 5_1_grt.odb, core_clk at SS (extraction: -65.3 ps, -5.72 ns, 402 endpoints)
   :header-rows: 1

   * - Values
     - WNS (ps)
     - TNS (ns)
     - Endpoints < 0
     - Also failing in the extraction
     - Mean of extraction minus estimate (ps)
   * - kit
     - -13.5
     - -0.05
     - 12
     - 12
     - -3.7
   * - capacitance fitted to each net's load, all layers (M2 0.147, M4 0.207)
     - -11.3
     - -0.04
     - 7
     - 7
     - -6.2
   * - M4 to M7 capacitance only, ratios as above
     - -32.4
     - -2.89
     - 367
     - 193
     - +0.6
   * - M4 to M7 capacitance and resistance (written)
     - -33.7
     - -3.30
     - 398
     - 198
     - +1.0
   * - M2 to M7 capacitance and resistance, ratios as above
     - -49.1
     - -13.79
     - 985
     - 297
     - +5.5
   * - M2 to M7 capacitance from a fit over nets of 5 um or more with a term per pin, kit resistance
     - -52.8
     - -17.48
     - 1,129
     - 310
     - +6.4
   * - M2 to M7 capacitance and resistance from that fit
     - -66.0
     - -33.96
     - 1,623
     - 329
     - +9.6

The last set matches WNS within 1 ps, but only by making the 3,320 endpoints under 40 ps on it 32.5 ps slower on
average than the extraction. The repair would then chase 1,623 failing endpoints, of which 329 fail in the
extraction. We chose the set that removes the bias and leaves the scatter to a margin. With the new values, a
setup margin of 20 ps in the repair after global route would take in 1,194 endpoints and 316 of the extraction's 402
failures, and 30 ps would take in 1,640 and 347.

Not checked
-----------

* The new values were derived and judged on the same database. No build has run with them, so their effect on the
  repair after global route, on the routed WNS and on another placement is not known.
* The margin of 20 ps for the repair after global route (``GRT_SETUP_MARGIN``, ``flow/scripts/global_route_repair.tcl``)
  has not been tried on a build.
* Every stage reads the same file. The clock trees are built with wires estimated on M5 (``set_wire_rc -clock -layer
  M5``), whose capacitance drops by 3.4% and resistance rises by 2.4%. The effect on the trees and on hold repair was
  not measured. ``set_wire_rc -signal`` for placement estimates is unchanged.
* Whether the resistance-aware global router reads these values, and so assigns layers differently, was not checked.
* Hold, the fast corner and the shift mode were not timed. The ``rx_clk``, ``rec_clk`` and ``path delay`` groups are
  13 to 46 ps better in the extraction than on either estimate, mostly because their short nets and the clock
  trees are lighter there.
* The per-layer lengths of the global route come from the guide boxes, centre to centre of the gcells, and not from
  the router's own segments.
