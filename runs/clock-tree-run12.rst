Clock tree of run12 and trials on its placement
===============================================

Run12 built its trees with the scripts of ebcf032 (``clock_tree_setup.tcl``, ``clock_tree_core.tcl``,
``clock_tree_finish.tcl``). We measured its ``4_cts.odb`` and every trial the same way: estimated parasitics with
clock wires on M5 (``set_wire_rc -clock -layer M5``), the kit's Liberty files of each corner, the macros' typical
views, the functional or shift SDC with ``clock_tree_built`` set. Slew is the larger of rise and fall at every input
pin of every tree (muxes, buffers, gates, flops and macro pins). Insertion and skew are per domain and include the
macro clock pins, as ``tests/signoff/clock_tree.tcl`` takes them, and the check itself was run on run12 and on the
proposed tree. The trials are ORFS ``do-cts`` on a copy of run12's ``3_place.odb`` with ``CTS_TIMING_REPAIR=0``. A
trial of the unchanged scripts gave the same tree figures as run12's own database, whose repair after the tree
touched no clock net.

Run12
-----

.. code-block:: text

   TT  func   flop clock pins 31,362, over 60 ps: 82, worst 111.5 ps (u_ddp_decoder.region_entry[57])
              macro clock pins over 60 ps: 16 of 30, worst 227.9 ps (u_reorder_store.u_bank_1 clk)
   SS  func   flop clock pins over 60 ps: 819, worst 118.3 ps; macro clock pins over 60 ps: 16, worst 232.8 ps
   SS  func   core_clk 269.7 to 400.3 ps (130.6)   rx_clk 203.5 to 258.2 (54.7)   rec_clk 148.0 to 231.1 (83.1)
   SS  shift  core_clk 281.4 to 412.1 ps (130.6)   rx_clk 278.0 to 332.7 (54.7)   rec_clk 245.3 to 328.4 (83.1)
   FF  func   core_clk 208.0 to 300.6 ps  (92.6)   rx_clk 136.0 to 169.5 (33.5)   rec_clk 100.9 to 147.8 (46.9)
   FF  shift  core_clk 213.3 to 305.9 ps  (92.6)   rx_clk 190.1 to 223.6 (33.5)   rec_clk 175.6 to 222.5 (46.9)

The own check misses ``core_clk`` insertion and skew in both modes at the slow corner, ``core_clk`` skew at the fast
one and ``rec_clk`` skew at the slow one. It judges no clock slew, because neither SDC sets
``set_max_transition -clock_path``.

Along the latest ``core_clk`` path at the slow corner the stages take: mux 25 ps, root buffer and 109 um trunk 46 ps,
top node 75 to 81 ps (four wires of about 150 um, 120 to 135 ps of slew at their ends), node 50 to 78 ps, tap 42 to
65 ps, branch 28 to 40 ps, leaf 25 to 74 ps. Half of the flops arrive after 340 ps.

Causes
------

Slew over 60 ps at the typical corner falls into four classes.

* ``rec_clk`` gates. Each ICGx3 copy drives 32 flops (54 to 61 ps on all 512 record output flops). On run8's
  extracted layout the same gates gave 60 to 93 ps, 193 of its 1,401 failing pins.
* Wide clusters. Location clusters are cut by count only, so a leaf buffer's 32 flops spanned 157 um and 15 ICGx5
  copies spanned 64 to 93 um (up to 111.5 ps). Leaf nets are routed on M2 and M3 (89 to 93% of their wire on run8)
  and detour to their far flops: run8's worst pin, ``rows_q[475]``, sat on a 20-flop net of 78 um estimated at 36 ps and
  extracted at 251 ps, with 187 um of wire. Over the 30,431 flops of run8 the extracted slew was 1.07 times the
  estimate at the median and 1.21 times at the 90th percentile.
* Macro clock pins. Each macro buffer stands beside the buffer that feeds it and drives up to 82 um of wire into a
  25 fF pin. The far end of such a wire is slow whatever drives it.
* The upper ``core_clk`` tree, the ``scan_clk`` spokes (145 and 193 um, 89 and 150 ps at the far mux inputs in
  ``shift``) and the ``rx_clk`` root wire (137 um, 83 ps). These are not register pins, but they slow the stage
  after them.

The ``core_clk`` skew has three causes. The wide clusters above are the latest flops (up to 400 ps). Nine of the 22
core macro buffers hang one level higher than intended, because ``tree_leaves`` counts a buffer that drives clock
gates as a leaf, and those macros are the earliest sinks (269.7 ps). With 16 regions each tap drives 13 to 20 branch buffers
over up to 170 um, and the tap stage widens the spread of arrivals by 23 to 31 ps. The ``rec_clk`` skew is the
slow ICGx3 stage (flops at 224 to 231 ps) against its two macros (148 to 171 ps).

Insertion is stage count and wire. At M5's resistance a repeater on a 110 to 150 um wire costs more than it saves,
so the only lever found was the buffer cell: BUFx12f is faster than BUFx24 at every level of this tree.

Trials
------

Slow corner, ``func``. Flop slew is the worst flop clock pin at the typical corner.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - core_clk (ps)
     - skew (ps)
     - flop slew TT (ps)
   * - base
     - scripts of run12
     - 269.7 to 400.3
     - 130.6
     - 111.5
   * - t1
     - clusters within 30 um, ``rx_clk`` and ``rec_clk`` gates as ICGx5 over 16 flops, macro feed fixed
     - 280.6 to 374.0
     - 93.4
     - 29.9
   * - t2
     - t1, repeaters halfway on the trunk and the top node's wires
     - 291.6 to 385.7
     - 94.1
     -
   * - t3
     - t1, 64 regions (one level more)
     - 314.0 to 385.6
     - 71.5
     - 29.9
   * - t4
     - t1, 128 regions, taps drive the items directly
     - 298.5 to 384.8
     - 86.3
     -
   * - t5
     - t1, 64 regions, taps drive the items directly
     - 266.7 to 406.8
     - 140.1
     -
   * - t6, t7
     - t3 and t1 with INVx13 upper nodes
     - 389.9 to 472.6, 341.8 to 435.7
     - 82.7, 93.9
     -
   * - t8
     - t1, branches of 12 items
     - 265.0 to 377.9
     - 112.9
     -
   * - t9
     - t3, first-level nodes pulled a third of the way to the top
     - 288.2 to 377.6
     - 89.4
     -
   * - t10, t11
     - t3, BUFx24 leaves and branches, branches only
     - 312.5 to 391.1, 312.8 to 390.8
     - 78.6, 78.0
     -
   * - t12 to t15
     - t3, BUFx12f for taps, then second-level nodes, first-level nodes, root
     - 310.6 to 379.0 ... 293.6 to 362.4
     - 68.4 ... 68.8
     -
   * - t16
     - t15, BUFx12f top node (every tree buffer BUFx12f)
     - 291.7 to 360.4
     - 68.7
     - 29.9
   * - t17
     - t15, BUFx16f top node
     - 291.0 to 359.8
     - 68.8
     -
   * - t18, t19
     - t15, top node split into one buffer for each wire, and the first-level nodes too
     - 283.8 to 360.1, 278.7 to 366.6
     - 76.3, 87.9
     -

The inverters of t6 and t7 were cloned and moved by ``repair_clock_inverters``, which ORFS runs after
``PRE_CTS_TCL``, and the mux was left driving a 118 um wire. We did not pursue them.

Proposed tree
-------------

``clock_tree.patch`` is t16 with its comments brought up to date (a rebuild from the patched scripts is
``work_proposal``). It adds 705 tree cells (2,647 against 1,942).

* Leaf clusters, core gate copies and ``rx_clk``/``rec_clk`` gate copies are split until none spans more than
  30 um (``split_compact`` in ``location_clusters.tcl``).
* The ``rx_clk`` and ``rec_clk`` gates are ICGx5 over at most 16 flops.
* ``core_clk`` is cut into 64 regions, and every buffer of its tree is a BUFx12f.
* A macro pin within 15 um of the buffer above its nearest leaf keeps one buffer beside that buffer. A farther pin
  gets a buffer at the pin, fed through a relay beside the buffer one level higher. Leaves include clock gates, and a
  buffer that drives only clock gates is no leaf.

.. list-table::
   :header-rows: 1

   * - Figure
     - run12
     - proposed
   * - flop clock pins over 60 ps at TT
     - 82 (worst 111.5 ps)
     - 0 (worst 29.9 ps)
   * - macro clock pins over 60 ps at TT
     - 16 (worst 227.9 ps)
     - 0 (worst 28.8 ps)
   * - flop clock pins over 60 ps at SS
     - 819 (worst 118.3 ps)
     - 0 (worst 41.4 ps)
   * - setup at SS before repair, worst (TNS)
     - -473.6 ps (-129.7 ns)
     - -488.0 ps (-134.0 ns)
   * - core_clk func SS
     - 269.7 to 400.3 (130.6)
     - 291.7 to 360.4 (68.7)
   * - core_clk shift SS
     - 281.4 to 412.1 (130.6)
     - 303.4 to 372.2 (68.7)
   * - core_clk func FF
     - 208.0 to 300.6 (92.6)
     - 202.5 to 260.3 (57.8)
   * - rx_clk func SS, shift SS
     - 203.5 to 258.2, 278.0 to 332.7 (54.7)
     - 192.4 to 265.6, 266.9 to 340.1 (73.2)
   * - rec_clk func SS, shift SS
     - 148.0 to 231.1, 245.3 to 328.4 (83.1)
     - 166.3 to 215.0, 263.6 to 312.2 (48.7)

On t16's database the own check passes at the fast corner in both modes and fails at the slow corner on
``core_clk`` insertion alone:

.. code-block:: text

   mode func, corner slow, 31392 sinks
   core_clk         30325      291.7      360.4      68.7
   miss: core_clk insertion 360.4 ps over 350.0
   mode shift, corner slow, 31392 sinks
   core_clk tree    30325      303.4      372.2      68.7
   miss: core_clk tree insertion 372.2 ps over 350.0

Open
----

* ``core_clk`` insertion still misses 350 ps at the slow corner, by 10.4 ps in ``func`` and 22.2 ps in ``shift``.
* ``rx_clk`` skew rose to 73.2 ps, because its macros now come 40 to 60 ps before its flops.
* Thirteen upper-tree pins stay over 60 ps at TT, the worst the first-level node inputs (129 to 143 ps) and the
  ``scan_clk`` spoke into the ``rec_clk`` mux (150 ps).
* Before repair the worst setup endpoints of both trees are the ``u_reorder_manager.g_row[0]`` row gate enables,
  14.4 ps worse with the proposed tree, which has 400 more gate copies on the enable nets. Run12's repair took the
  worst slack from -473.6 to -22.1 ps. Whether it does as well on the proposed tree is not known.
* Not run on any trial: the timing repair after the tree, hold in either mode, global routing and extraction.
* The estimate puts leaf nets on the platform's signal RC and only the nets above them on M5. Moving the signal RC
  from M5 to M2 took a leaf pin from 29.7 to 32.1 ps, while clock wires on M3 moved no flop pin by more than
  1.2 ps.
