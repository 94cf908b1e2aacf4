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
Liberty views are typical only and serve every corner, so all timing through a macro, in the models and in the hold
report, is an estimate. The SDCs derate the macro arcs by 10%, twice the cell derate, to cover this.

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
and clock arrival), which the model leaves out anyway. On build 14 a model written after reading them gave
``rec_tvalid`` a clock-to-output of 388.2 ps at SS and 1.44 fF, against the 336.1 ps that OpenSTA times on the
netlist and SPEF without derate or driver. The model written as above gives 334.8 ps.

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
hold slack, the failing endpoints and the worst slack of the port paths. Build 14's final database gives these
arrivals (ps, early and late):

============  ===========  ================  ================  ================
Clock         Mode         SS                TT                FF
============  ===========  ================  ================  ================
``rx_clk``    ``func``     183.86, 215.29    141.66, 165.24    117.99, 136.79
``core_clk``  ``func``     250.08, 292.01    203.23, 236.81    179.78, 208.31
``rec_clk``   ``func``     167.52, 200.04    127.72, 151.35    106.04, 125.00
``scan_clk``  ``shift``    257.89, 302.89    208.18, 242.98    183.45, 212.11
============  ===========  ================  ================  ================

In ``func`` the ``core_clk`` arrival serves only ``core_rst_n``.

The numbers say when our port registers are clocked after an edge at our clock pin. The budgets assume that the chip
clocks its own register at the far end of each port at that same moment. When the chip balances the splitter tree
against ``rx_clk`` and the writer tree against ``rec_clk``, its registers must therefore be clocked this much later
than our clock pin (215.29 ps for ``rx_clk`` at SS on build 14, for example), and the scan logic that drives
``scan_in`` and takes ``scan_out`` likewise against ``scan_clk``. In the chip's own timing with our models the
insertion is already in the arcs, so the numbers serve as the target of the tree balance and for timing the block
alone on its netlist and SPEF. They change with every database and must be taken from the SDCs of the views that the
chip uses.

Memory macros in the GDS
~~~~~~~~~~~~~~~~~~~~~~~~

The kit's ``fakeram`` and ``fakeregfile`` macros come with a LEF abstract and a typical Liberty view but with an empty
GDS cell, and the flow accepts them as empty cells. In build 14's GDS the four memory cells (``fakeram_256x128``,
``fakeram_256x64``, ``fakeregfile_128x64``, ``fakeregfile_64x64``) hold no shapes and are placed 22 times, and they
are the only empty cells. A DRC or LVS of the GDS therefore sees nothing in the memory areas, and the memory layouts
must be merged by cell name before any mask data is written. The kit has none, so the memory areas stay empty in
every check that we can run.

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

Results on build 14
~~~~~~~~~~~~~~~~~~~

``make handoff`` ran as a whole on a copy of build 14's final database (``make signoff`` of 34b8625 with the repair
stage of 4b72c67) in 55 minutes, and its read-back passed. Every hand-off SDC gave the same slack figures as its mode
SDC on the database. The hold slack of the report agrees with the sign-off's on build 14, given under Status, at
every corner in both modes (down to -59.19 ps in ``shift`` at SS). The 11,731 hold buffers (11,728 of them
``HB4xp67``) take 1,197.24 um2, 4.47% of the 26,763.57 um2 of standard cells, within the 10% bar. The slowest
clock-to-output of the models at the smallest load falls from 334.8 over 241.9 to 190.0 ps from SS to FF in
``func``, and from 626.9 over 496.3 to 424.7 ps in ``shift``.

Outline and pins
----------------

The outline is a rectangle of 1.6:1, wider than tall, and has been fixed since RTL freeze. It was sized once, from
the frozen netlist and the 18,820 um2 of macros, for 53% utilization at the floorplan, and it no longer changes with
the netlist. The die adds a margin of 2 um on each side, rounded up to whole sites and rows (2.052 um east and west,
2.160 um north and south).

=====  ==================  ====================  ===================  ==========
Box    Lower left (um)     Upper right (um)      Size (um)            Area (um2)
=====  ==================  ====================  ===================  ==========
die    0, 0                361.152, 227.340      361.152 x 227.340    82,104
core   2.052, 2.160        359.100, 225.180      357.048 x 223.020    79,629
=====  ==================  ====================  ===================  ==========

The core is 1.601:1, and build 15 filled 53.03% of it at the floorplan. The LEF carries the die box as its outline.

The 84 um tall store and region macros form one row along the north edge. The six ingress regfiles stand in a column
near the west edge and the two egress regfiles in a column at mid height near the east edge. The four context macros
lie on the south edge under the first two store pairs. Every macro is R0 or MY and lies flush with the core edge where
it meets it.

============  =================================================================  ======================================
Edge          Ports, in placement order                                          Span along the edge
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

Power grid and routing layers
-----------------------------

The block has one supply domain, VDD and VSS. M1 and M2 rails follow the rows, and M5 and M6 straps at a pitch of 5.4
um carry the core. Over each macro, M5 straps at 2.7 um cross the macro's M4 supply rails and join the core M6 straps.
The block's supply pins are vertical M7 straps, 0.544 um wide, with VSS and VDD 0.128 um apart and a pitch of 10.8 um
for each net. They run to the block boundary.

For the static drop analysis we assume that the chip's M8 straps cross the block horizontally at a pitch of 21.6 um
for each rail (two of our M7 pitches), VDD at 5.4 um above the die's lower edge and VSS at 16.2 um. Each crossing of
an M8 strap with an M7 strap of the same net is a feed point. The points stand in the sign-off configuration.
``make feed-points`` writes them from the final database, and ``make signoff`` fails while they do not match it. If
the chip places its M8 straps elsewhere, the drop analysis must be repeated with the real crossings.

The limit is 3% static drop on each rail within the block. The drop of the chip's grid up to the feed points adds to
ours, so the chip must allow for both levels when it shares out its limit. The analysis assumes 4.0 mW per
``fakeram_256x128``, 2.5 mW per ``fakeram_256x64`` and 1.5 mW per regfile, 62 mW in all. On build 14 the sign-off
measured 0.199 W from the workload run and an IR drop of 1.82%.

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

The measured figures below are from build 14 (``make signoff`` from a clean checkout of 34b8625, with the repair stage
of 4b72c67), taken by our clock tree check on extracted parasitics at the slow corner unless stated. The final
database carries the older tree scripts of 34b8625. For ``rx_clk`` and ``rec_clk`` the run record gives insertion
only on the routed database before the repair after routing.

============  ======================  ======================  ==================================  ====================
Clock         Insertion ``func``      Insertion ``shift``     Skew (ps)                           Database
              (ps)                    (ps)
============  ======================  ======================  ==================================  ====================
``core_clk``  219.3 to 353.3          231.3 to 365.3          134.0, and 92.9 at the fast corner  final
``rx_clk``    167.8 to 221.2          229.5 to 282.9          53.4 (53.5 on the final one)        routed, before repair
``rec_clk``   122.7 to 208.2          193.1 to 278.6          85.5 (the same on the final one)    routed, before repair
============  ======================  ======================  ==================================  ====================

The ``core_clk`` tree misses both limits on this build. Later tree scripts have not yet been routed, and their state
is kept in ``signoff/pending`` under ``clock_tree``.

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
``scan_out`` is gated by ``scan_mode`` and stays low. On build 14 the shift simulation passed through all 8 chains.

Status
------

The block is not signed off. Build 14 ran ``make signoff`` to the end, and its sign-off failed. Every miss stands in
``signoff/pending`` with its present figure and cause, and the README lists the open work in its section Open. Views
built from build 14's final database would carry those misses. The ones that concern integration are hold in
``shift`` on ``scan_in`` paths, scan ports that meet logic without a buffer, clock insertion, skew and slew, and the
routing, DRC and LVS results, which include shapes of the database missing from the GDS.

The hold slack in the hold-buffer report is read with the sign-off's view of the clock gates since 5144b1a. On
build 14's final database it gives -59.2, -44.7 and -41.2 ps in ``shift`` and -0.7, -10.7 and -16.1 ps in ``func`` at
the slow, typical and fast corners, equal to the sign-off's figures.
