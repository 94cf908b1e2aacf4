Taconite-DDP integration notes
==============================

Taconite-DDP is one flat ASAP7 hard block, ``taconite_ddp``, that attributes the iWARP traffic of one 200 Gb/s capture
stream. The chip carries eight copies. Each copy takes its capture stream from the splitter on the west edge and
writes attribution records towards the capture-memory writer on the east edge. It holds 22 SRAM macros and runs on
three mutually asynchronous functional clocks, with a fourth clock for scan shift. What the ports do is given in the
Taconite-DDP interface, and the internal design in the Taconite-DDP specification. The block is not signed off yet
(see Status below).

Hand-off views
--------------

``make handoff`` writes the views of the block from the final database of ``make finish`` (``6_final.odb`` with its
GDS and SPEF) and then reads every view back without the database. It does not rebuild the database, so it runs
after ``make finish`` or ``make signoff``, and the views carry whatever the sign-off found on that database. The views
are written into ``build/handoff/``:

==================================  ==================================================================================
File                                Contents
==================================  ==================================================================================
``taconite_ddp.gds``                layout, with the memory macros as empty cells (see Memory macros in the GDS)
``taconite_ddp.lef``                abstract with the die outline, the signal pins on the edges, VDD and VSS on the M7
                                    straps, and M1 to M7 blocked over the whole block
``taconite_ddp.v``                  netlist without fill, decap and tap cells, for timing and simulation
``taconite_ddp_physical.v``         netlist with every cell and its supply connections, for LVS
``taconite_ddp.spef``               parasitics of the final database
``taconite_ddp_MODE_CORNER.lib``    timing model of ``func`` or ``shift`` at ``ss``, ``tt`` or ``ff``
``taconite_ddp_MODE_CORNER.sdc``    constraints of the mode at that corner, which refer to no other file
``hold_buffers.rpt``                hold buffers by cell and their share of standard-cell area, hold slack by corner
                                    and mode, and every endpoint with less than 10 ps of hold slack
==================================  ==================================================================================

The flow extracts with the kit's one set of rules, so the one SPEF serves SS, TT and FF. The SRAM and regfile
Liberty views are typical only and serve every corner, so all timing through a macro, in the models, the SDCs and the
hold report, is an estimate. The SDCs derate the macro arcs by 10%, twice the cell derate, to cover this. On build 15
the smallest hold slack in ``func``, +2.97 ps at FF, is such an estimate, because it ends on a data input of a reorder
store macro (``u_reorder_store.u_bank_7.u_macro/wd_in[90]``). The power and the IR drop rest on the same views and
are estimates as well (see Power grid and routing layers).

Timing models
~~~~~~~~~~~~~

Each model is written in an OpenROAD session that holds only its corner, because with several corners loaded the
fast model took the slow clock-to-output. The clock trees are propagated, so the setup, hold and clock-to-output arcs
count from our clock pins and include our insertion delay, and each clock pin carries its range of insertion as
``min_clock_tree_path`` and ``max_clock_tree_path``. The models carry no on-chip variation derate
(``write_timing_model`` leaves the derates of the SDC out), and the chip applies its own. The SDC behind a model has
no ``set_driving_cell``, because ``write_timing_model`` would count our assumed ``BUFx4_ASAP7_75t_R`` into every arc
from an input and, through the clock pin, into every arc of its clock, and the chip adds its own driver. VDD and VSS
are given as ``pg_pin`` groups, as in the kit's cells, and not as inputs.

The model session reads the SDC as before the tree, without the reference pins of the port delays (see Port delays
and clock arrival), which the model leaves out anyway. This was found on build 14, where a model written after reading
them gave ``rec_tvalid`` a clock-to-output of 388.2 ps at SS and 1.44 fF, against the 336.1 ps that OpenSTA timed on
the netlist and SPEF without derate or driver, and the model written as above gave 334.8 ps. Build 15 has no such
comparison.

We write models for ``shift`` as well, because the chip strings our ``scan_in`` and ``scan_out`` into its own chains
and must time them on ``scan_clk``. A chip that times our netlist flat in ``shift`` must read the kit's sequential
libraries without the condition ``(ENA) + (!ENA * SE)`` on the clock gates' clock arcs, as our flow does
(Taconite-DDP specification, section Routing and hold). With ``scan_en`` held at 1 OpenSTA otherwise passes no clock
through the gates, and the registers behind them go untimed. The models already carry those registers.

Port delays and clock arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Our mode SDCs take every port budget against the mean clock arrival at our registers of the port's clock (see Port
timing below). They find that arrival with ``at_mean_arrival`` from the sign-off tool, which measures the built trees
and names the register nearest the mean as ``-reference_pin``. A hand-off SDC must not depend on that helper or on a
register inside the block, so the hand-off SDCs carry the arrival as numbers, one SDC for each mode and corner, taken
from the final database with its SPEF:

* an input delay is the budget plus the clock arrival at that register,
* an output delay is the budget less the clock arrival at that register,
* ``-min`` takes the early arrival and ``-max`` the late one, both with the 5% derate, as OpenSTA times a reference
  pin.

The head of each SDC names the register and gives its early and late arrival. Each hand-off SDC is read back in
OpenSTA against the mode SDC on the database, and they must agree within 0.05 ps on the worst and total setup and
hold slack, the failing endpoints and the worst slack of the port paths. The hand-off SDCs of build 15's final
database carry these arrivals (ps, early and late):

============  ===========  ================  ================  ================
Clock         Mode         SS                TT                FF
============  ===========  ================  ================  ================
``rx_clk``    ``func``     189.89, 223.59    146.85, 171.60    122.91, 142.40
``core_clk``  ``func``     238.28, 277.42    187.84, 218.13    162.21, 187.09
``rec_clk``   ``func``     157.79, 186.37    121.29, 142.47    101.31, 118.49
``scan_clk``  ``shift``    245.86, 288.99    193.14, 224.89    166.17, 191.85
============  ===========  ================  ================  ================

In ``func`` the ``core_clk`` arrival serves only ``core_rst_n``.

The numbers say when our port registers are clocked after an edge at our clock pin. The budgets assume that the chip
clocks its own register at the far end of each port at that same moment. When the chip balances the splitter tree
against ``rx_clk`` and the writer tree against ``rec_clk``, its registers must therefore be clocked this much later
than our clock pin (223.59 ps for ``rx_clk`` at SS on build 15, for example), and the scan logic that drives
``scan_in`` and takes ``scan_out`` likewise against ``scan_clk``. In the chip's own timing with our models the
insertion is already in the arcs, so the numbers serve as the target of the tree balance and for timing the block
alone on its netlist and SPEF. They change with every database and must be taken from the SDCs of the views that the
chip uses.

Memory macros in the GDS
~~~~~~~~~~~~~~~~~~~~~~~~

The kit's ``fakeram`` and ``fakeregfile`` macros come with a LEF abstract and a typical Liberty view but with an empty
GDS cell, and the flow accepts them as empty cells. In build 15's GDS the four memory cells (``fakeram_256x128``,
``fakeram_256x64``, ``fakeregfile_128x64``, ``fakeregfile_64x64``) hold no shapes and are placed 22 times, and they
are the only empty cells. The sign-off's DRC and LVS took them as their LEF pins. A DRC or LVS of the GDS therefore
sees nothing in the memory areas, and the memory layouts must be merged by cell name before any mask data is written.
The kit has none, so the memory areas stay empty in every check that we can run.

Read-back
~~~~~~~~~

``make handoff`` ends by reading the views back, and fails if any check below fails:

* In OpenSTA alone, for each mode and corner: the kit's Liberty of the corner with the four macro views, the netlist,
  the SPEF and the hand-off SDC, then the timing model. Every net that has a load must have parasitics (drivers
  without a load, such as the tree builder's dummy loads and unused macro outputs, have none), the SDC must name no
  object that the netlist lacks, no endpoint may be unconstrained, the slack figures must agree with the mode SDC on
  the database, and the model's pins must be the netlist's ports, with VDD and VSS as supply pins.
* The clock-to-output of each mode's models must fall from SS over TT to FF.
* In OpenROAD: the physical netlist links on the kit's LEF, and without its fill, decap and tap cells it has as many
  instances as the netlist. The abstract has the die outline and the netlist's ports as its signal pins, every signal
  pin reaches an edge, and VDD and VSS lie on M7.
* In KLayout: the GDS has ``taconite_ddp`` as its one top cell, its box is the die, the only empty cells are the
  memory macros, and they are placed as often as the netlist has macros.

``make handoff-test`` shows the read-back refusing broken copies of the views: a SPEF with one net taken out, and a
``func`` SDC that constrains ``cap_tready``, a port that the capture stream does not have.

Results on build 15
~~~~~~~~~~~~~~~~~~~

Build 15 is a clean checkout of 4b72c67 whose first route was repaired, routed again from its guides and finished
with the scripts of 567785c and the threshold swaps of 52fa80b. ``make handoff`` ran with the hand-off scripts of
eb23e51 on its final database, wrote every view and passed its read-back: the six mode and corner sets in OpenSTA,
the LEF and the physical netlist in OpenROAD and the GDS in KLayout. Every hand-off SDC thus gave the same slack
figures as its mode SDC on the database.

The hold-buffer report reads the hold slack with the sign-off's view of the clock gates (since 5144b1a), and on
build 15 it equals the sign-off's figure at every corner in both modes:

======  =========  ==========  ==========  ==================  ==========================
Corner  Mode       Worst (ps)  Total (ps)  Failing endpoints   Endpoints under 10 ps
======  =========  ==========  ==========  ==================  ==========================
SS      ``func``   23.13       0.00        0                   0
TT      ``func``   12.07       0.00        0                   0
FF      ``func``   2.97        0.00        0                   158
SS      ``shift``  -22.92      -27.54      2                   2
TT      ``shift``  -15.21      -17.27      2                   2
FF      ``shift``  -13.50      -16.77      2                   161
======  =========  ==========  ==========  ==================  ==========================

The 9,850 hold buffers (9,848 ``HB4xp67`` and 2 ``BUFx2``) take 1,005.23 um2, 3.74% of the 26,900.47 um2 of standard
cells, within the 10% bar. The two failing endpoints in ``shift`` are described under Status. The
slowest clock-to-output of the models at the smallest load falls from 331.3 over 239.2 to 187.8 ps from SS to FF in
``func``, and from 744.3 over 575.6 to 479.4 ps in ``shift``.

Outline and pins
----------------

The outline is a rectangle of 1.6:1, wider than tall, and is fixed at RTL freeze. It is sized from the mended
netlist and the 18,820 um2 of macros for 53% utilization at the floorplan (specification, Outline), and it does not
change with the netlist after the freeze. The die adds a margin of 2 um on each side, rounded up to whole sites and rows (2.052 um east and west,
2.160 um north and south).

=====  ==================  ====================  ===================  ==========
Box    Lower left (um)     Upper right (um)      Size (um)            Area (um2)
=====  ==================  ====================  ===================  ==========
die    0, 0                373.464, 235.170      373.464 x 235.170    87,828
core   2.052, 2.160        371.412, 233.010      369.360 x 230.850    85,267
=====  ==================  ====================  ===================  ==========

The core is 1.600:1, and build 29 filled 52.86% of it at the floorplan. The LEF carries the die box as its outline.

The 84 um tall store and region macros form one row along the north edge. The six ingress regfiles stand in a column
near the west edge and the two egress regfiles in a column at mid height near the east edge. The four context macros
lie on the south edge as two facing pairs, the reorder half under the first store pair and the framing half under the
fourth. Every macro is R0 or MY and lies flush with the core edge where
it meets it.

============  =================================================================  ======================================
Edge          Ports                                                              Span allowed along the edge
============  =================================================================  ======================================
west          ``cap_tvalid``, ``cap_tlast``, ``cap_tkeep[31:0]``,                whole edge
              ``cap_tuser[63:0]``, ``cap_tdata[255:0]``
east          ``rec_tvalid``, ``rec_tready``, ``rec_tdata[127:0]``               whole edge
south-west    ``rx_rst_n``, ``rx_clk``                                           2 to 20 um from the west corner
south centre  ``scan_in[7:0]``, ``scan_mode``, ``core_rst_n``, ``core_clk``,     40 um, starting 30 um west of the die
              ``scan_clk``, ``scan_en``, ``scan_out[7:0]``                       centre, or 4 um east of the context
                                                                                 macros where they reach farther
south-east    ``rec_clk``, ``rec_rst_n``                                         2 to 14 um from the east corner
============  =================================================================  ======================================

The three south groups are placed in the order listed, from west to east, on M5. The capture and record ports may take
any position on their edge and are placed on M4 in no fixed order. In build 15's LEF the capture ports lie between
63.0 and 211.1 um above the south edge and the record ports between 77.8 and 125.4 um.

Power grid and routing layers
-----------------------------

The block has one supply domain, VDD and VSS. M1 and M2 rails follow the rows, and M5 and M6 straps at a pitch of 5.4
um carry the core. Over each macro, M5 straps at 2.7 um cross the macro's M4 supply rails and join the core M6 straps.
The block's supply pins are vertical M7 straps, 0.544 um wide, with VSS and VDD 0.128 um apart and a pitch of 10.8 um
for each net. They run to the block boundary.

For the static drop analysis we assume that the chip's M8 straps cross the block horizontally at a pitch of 21.6 um
for each rail (two of our M7 pitches), VDD at 5.4 um above the die's lower edge and VSS at 16.2 um. Each crossing of
an M8 strap with an M7 strap of the same net is a feed point, 363 for VDD and 330 for VSS on build 15. The points
stand in the sign-off configuration. ``make feed-points`` writes them from the final database, and ``make signoff``
fails while they do not match it. If the chip places its M8 straps elsewhere, the drop analysis must be repeated with
the real crossings.

The limit is 3% static drop on each rail within the block. The drop of the chip's grid up to the feed points adds to
ours, so the chip must allow for both levels when it shares out its limit. The analysis assumes 4.0 mW per
``fakeram_256x128``, 2.5 mW per ``fakeram_256x64`` and 1.5 mW per regfile, 62 mW in all. On build 15 the sign-off
measured 202.2 mW in ``func`` at TT with the activity of the sustained workload run (``test=workload``), and a static
drop of 1.75% on VSS and 1.67% on VDD. Both figures are estimates. The macros' power is only what their typical
Liberty views and the assumed figures give, and the activity comes from a run without cell delays, which leaves out
glitch power.

Signals are routed on M2 to M7, within the M1 to M7 that the specification allows, and M7 also carries the supply
pins. The chip therefore routes over the block only above M7.

Clocks
------

============  ============  =======================  =========  =====================================  ===========
Clock         Pin           Period                   Mode       Logic clocked                          Setup
                                                                                                       uncertainty
============  ============  =======================  =========  =====================================  ===========
``core_clk``  south centre  1.024 ns (976.5625 MHz)  ``func``   parser to record builder, ingress      30.72 ps
                                                                FIFO read, egress FIFO write
``rx_clk``    south-west    1.28 ns (781.25 MHz)     ``func``   capture input, ingress FIFO write      38.4 ps
``rec_clk``   south-east    1.0 ns                   ``func``   egress FIFO read, record output        30 ps
``scan_clk``  south centre  10 ns (100 MHz)          ``shift``  every flop and macro, through the      300 ps
                                                                three root muxes
============  ============  =======================  =========  =====================================  ===========

Hold uncertainty is 10 ps on all four clocks. The three functional clocks are asynchronous to each other, and every
crossing between them lies inside the block behind synchronizers, so the chip needs no timing between them. In
``func`` the SDC creates only the three functional clocks. In ``shift`` a clock mux at the root of each functional
tree selects ``scan_clk``, and the SDC creates only ``scan_clk``.

Insertion delay is limited to 350 ps from the clock pin to every flop and macro clock pin, and skew to 80 ps within a
domain, in both modes and at every corner. These are targets. We plan about 300 ps for the ``core_clk`` tree at the
slow corner, with the SRAM clock pins about 45 ps early there (25 ps at the fast corner). The chip balances the
splitter tree against ``rx_clk`` and the writer tree against ``rec_clk``, using the timing models, which carry the
built trees.

Measured insertion
~~~~~~~~~~~~~~~~~~

The figures below are from build 15's final database with its SPEF, taken by our clock tree check
(``tests/signoff/clock_tree.tcl`` in ``make own-checks``). It reads the late arrival of the rising edge at every flop
and macro clock pin, with the SDC's 5% derate, at SS, TT and FF. In ``shift`` each sink is counted under the
functional tree that it hangs from. The check ran at SS and FF in build 15's own checks; the TT sessions were run on
the same database afterwards, when the check gained that corner.

============  =========  ======  ================  ================  ================  ==================
Tree          Mode       Sinks   SS (ps)           TT (ps)           FF (ps)           Skew SS, TT, FF
============  =========  ======  ================  ================  ================  ==================
``core_clk``  ``func``   30,324  244.2 to 316.0    190.9 to 249.2    162.6 to 215.2    71.9, 58.2, 52.6
``rx_clk``    ``func``   507     161.3 to 229.5    126.2 to 176.8    106.7 to 147.5    68.2, 50.6, 40.9
``rec_clk``   ``func``   560     146.3 to 192.4    113.5 to 147.6    94.5 to 122.9     46.1, 34.1, 28.4
``core_clk``  ``shift``  30,324  256.0 to 327.8    198.3 to 256.5    167.9 to 220.5    71.9, 58.2, 52.6
``rx_clk``    ``shift``  507     234.4 to 302.6    186.0 to 236.7    159.5 to 200.4    68.2, 50.6, 40.9
``rec_clk``   ``shift``  560     206.8 to 252.9    161.6 to 195.7    136.2 to 164.6    46.1, 34.1, 28.4
============  =========  ======  ================  ================  ================  ==================

Every tree meets the 350 ps insertion and the 80 ps skew in both modes at every corner. In ``shift`` the three trees
together span 206.8 to 327.8 ps at SS (121.0 ps), 161.6 to 256.5 ps at TT (94.9 ps) and 136.2 to 220.5 ps at FF
(84.3 ps). That spread is not judged, because no chain crosses from one tree to another. The sign-off measured the
slew at every clock pin at TT, at most 42.9 ps, with none of the 31,361 pins over its 60 ps bar.

The timing models carry a range of insertion on each clock pin at every corner, the smallest
``min_clock_tree_path`` to the largest ``max_clock_tree_path`` over rising and falling edges (ps):

============  =========  ==================  ==================  ==================
Clock pin     Model      SS                  TT                  FF
============  =========  ==================  ==================  ==================
``core_clk``  ``func``   217.2 to 312.1      171.4 to 251.5      147.3 to 219.3
``rx_clk``    ``func``   192.7 to 235.1      149.1 to 177.7      124.2 to 146.4
``rec_clk``   ``func``   129.9 to 197.6      101.0 to 147.0      84.6 to 119.9
``scan_clk``  ``shift``  170.9 to 312.1      136.0 to 251.7      116.3 to 219.5
============  =========  ==================  ==================  ==================

These are the model writer's figures, without derate. They do not agree with our check at either end (``rx_clk`` at
SS reads 192.7 to 235.1 ps in the model and 161.3 to 229.5 ps in our check), and the records do not yet account for
the difference. The chip's timing with our models uses the models' figures.

Port timing
-----------

Every port delay is written against the mean clock arrival at the block's port registers (``at_mean_arrival``), not
against the clock pin. The budgets therefore hold between the chip's registers and ours when both are clocked at the
same moment, which is what balancing the trees provides. The chip's share is 512 ps on the capture ports, where the
splitter abuts the block, and 500 ps on the record ports, whose writer sits across the slice column.

===========================================  ============  =================================  =====  ==============
Ports in ``func``                            Clock         Constraint                         Min    Max (ps)
===========================================  ============  =================================  =====  ==============
capture ports (``cap_*``)                    ``rx_clk``    input delay                        0      512
``rec_tready``                               ``rec_clk``   input delay                        0      500
``rec_tvalid``, ``rec_tdata``                ``rec_clk``   output delay                       0      500
``core_rst_n``, ``rx_rst_n``, ``rec_rst_n``  own domain    max delay to the first                    1,024, 1,280,
                                                           synchronizer stage, no hold check         1,000
``scan_mode``, ``scan_en``, ``scan_in``                    held at 0
===========================================  ============  =================================  =====  ==============

===========================================  ============  =================================  =====  ==============
Ports in ``shift``                           Clock         Constraint                         Min    Max (ps)
===========================================  ============  =================================  =====  ==============
``scan_in[7:0]``, ``cap_*``, ``rec_tready``  ``scan_clk``  input delay                        0      4,000
``scan_out[7:0]``, record outputs            ``scan_clk``  output delay                       0      4,000
reset inputs                                 ``scan_clk``  max delay to the first                    as in ``func``
                                                           synchronizer stage, no hold check
``scan_mode``, ``scan_en``                                 held at 1
===========================================  ============  =================================  =====  ==============

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R``. Every output carries 10 fF, except ``rec_tvalid`` and
``rec_tdata``, which carry 20 fF.

The budgets hold only as far as the port registers are clocked together. On build 15 the sign-off found every
``rx_clk`` port register within 5.2 ps of the mean arrival at SS, and every ``rec_clk`` port register within 34.0 ps
(the ``rec_tvalid`` register, clocked early), within its limits of 64 and 50 ps. At SS in ``func`` the record outputs
kept 252.3 ps of setup slack and 114.6 ps of hold slack against their budgets.

Resets
------

Each domain has an active-low reset input, asynchronous to all clocks. A three-flop ``reset_sync`` samples it
in the domain's clock, so assertion as well as release reaches the logic two to three cycles after the input edge.
Every flop has a synchronous reset or none. The minimum lengths count clock cycles, so the named clocks must run while
a reset is held. A shorter pulse may be lost.

==============  ===============================================  =======================================================
Reset           Minimum length                                   After release
==============  ===============================================  =======================================================
``rx_rst_n``    8 ``rx_clk`` and 8 ``core_clk`` cycles           beats are taken from the 12th rising edge of ``rx_clk``
``core_rst_n``  8 cycles each of ``core_clk``, ``rx_clk`` and    the core clears its tables for 256 ``core_clk``
                ``rec_clk``                                      cycles, and frames that start meanwhile are dropped
                                                                 and counted in ``sweep_drops``
``rec_rst_n``   8 ``rec_clk`` and 8 ``core_clk`` cycles          records are presented from the 12th rising edge of
                                                                 ``rec_clk``
==============  ===============================================  =======================================================

While a domain is in reset, or the FIFO shared with it is being flushed, its ports accept nothing. A reset of one
domain leaves the others alone, apart from emptying the FIFO between them. The Taconite-DDP interface, section Resets,
gives what each reset clears. In ``scan_mode`` the synchronizer outputs are held inactive.

Scan
----

Every flop is an ``SDFH`` scan flop, stitched by location into 8 chains in the layout. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``. Chain 0 holds the ``rx_clk`` flops, chains 1 to 6 the ``core_clk`` flops and chain
7 the ``rec_clk`` flops. No chain crosses a domain, and the chains of one domain differ in length by one flop at most.
``SDFH`` has only a QN output, so a chain of L flops returns the first bit shifted in after L edges, inverted when L
is odd. The chain list is written to ``scan_chains.txt`` in the flow's reports and is not copied to
``build/handoff/``.

Shift is the only test mode besides functional operation. It is set up as follows:

* ``scan_mode`` at 1 turns the three root muxes to ``scan_clk`` and holds the reset synchronizers inactive.
* ``scan_en`` at 1 selects the scan input of every flop and opens every clock gate.
* ``scan_clk`` runs at 100 MHz, the period that the shift SDC times. Our shift simulation runs with the functional
  clocks stopped and the resets released.

In functional operation ``scan_mode`` and ``scan_en`` must be 0, and the chip must hold ``scan_in`` low. Each
``scan_out`` is gated by ``scan_mode`` and stays low.

Our shift simulation on build 15's final database passed through all 8 chains (5,307 shifts). The chains of that
database are:

===========  ============  ======
Chain        Clock tree    Flops
===========  ============  ======
0            ``rx_clk``    501
1, 2, 4, 5   ``core_clk``  5,050
3, 6         ``core_clk``  5,051
7            ``rec_clk``   558
===========  ============  ======

Status
------

The block is not signed off. The sign-off of build 15 (``signoff run --record`` on its final database) passed 22
checks, among them function, equivalence, clock crossings, power, IR drop, placement, grid and parasitics. DRC, the
clock checks and the record check passed every item of their own and failed only on pending rows written before that
build, which have since been removed. The DRC deck ran its 258 rules on 171 of the die's 851 windows. The GDS holds
every wire of the database. Our own checks passed: scan shift, clock trees and the hold-buffer share on the final
database, and the four-state reset check on its synthesized netlist. The hand-off views are written from this database
and carry its misses. Each miss stands in ``signoff/pending`` with its figure and cause, and the README lists the open
work in its section Open. The misses that concern integration are:

* Setup in ``func`` at SS misses by 38.9 ps, on 41 of 66,786 endpoints and -0.70 ns in all. The worst path runs from
  ``u_boundary_tracker.pass_open_field_lo[0]`` to ``u_crc32c_check.c1_open_bytes[3]``, inside ``core_clk``. TT
  (+216.8 ps) and FF (+333.3 ps) are met. The repair before routing aimed at a global-route estimate 52 ps better than
  the extraction. The repair after routing reached -59.7 ps, and threshold swaps alone, which keep every wire, took it
  to -38.9 ps. Build 16 takes layer RC values fitted to the extraction and keeps a 20 ps margin after global route,
  but it has not been routed yet.
* Hold in ``shift`` misses at two chain heads, both paths straight from a scan input: ``scan_in[6]`` into
  ``u_reorder_manager.g_replay[0].data_q[172]`` SI by 22.9, 15.2 and 13.5 ps at SS, TT and FF, and ``scan_in[3]`` into
  ``u_connection_cam.gen_entry[44].tag_entry_q[6]`` SI by 4.6, 2.1 and 3.3 ps. The records trace the ``scan_in[6]``
  miss to the repair rounds after routing. These rounds read the SDC before the parasitics, so ``at_mean_arrival``
  gave their port delays a reference register clocked 12.8 ps later at SS than the sign-off's. The rounds saw -10.1 ps
  at that head where the sign-off sees -22.9 ps, and aimed their hold buffers at the wrong figure. The ``scan_in[3]``
  path counts from the same reference register in the sign-off, and the records give it no cause of its own. The
  rounds now read the SDC after the parasitics, but no build has run with that yet. ``func`` hold is met at every
  corner.
* 14 pins exceed the 320 ps slew limit at SS in both modes, and 5 at TT and FF, none of them at a port. Five are the
  inputs of ``fanout_buffer_574*`` trunk buffers on one net (up to 379.1 ps), behind 40.6 fF and 9.9 kOhm of extracted
  wire. The others are ``u_payload_aligner.hold_data[114]`` SI (354.0 ps), a hold buffer's input and seven logic pins
  under 330 ps. ``repair_design`` judges a net by its Steiner length and buffered none of them. The repair now gives
  such loads a buffer of their own, which cleared all 14 on placement estimates. No route has run with it yet.
* Routing and LVS fail on three shorts to VSS. Three M4 signal wires (``net2906``, ``net13183`` and ``_133391_``) lie
  on the outer M4 VSS rails of three ``fakeram_256x128`` macros (``u_reorder_store.u_bank_3``, ``u_bank_6`` and
  ``u_region_lookup.u_way_1``), over the landings of the grid's vias to those rails. The detailed router laid them
  and reported 0 violations, although its own checker marks them, and why is not known. Two were already in the
  first route. Build 15's GDS carries the shorts. A check of the macros after the repair's route, which routes such
  nets again, has not yet run on a build, and the first route has no such check.
