PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
MACRO_VIEWS := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME = taconite_ddp
export DESIGN_NICKNAME = taconite_ddp
export PLATFORM = asap7

# SYNTHESIS
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/taconite_pkg.sv \
                        $(filter-out $(PROJECT_DIR)/rtl/taconite_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FUNC_SDC = $(PROJECT_DIR)/constraints/func.sdc
export SHIFT_SDC = $(PROJECT_DIR)/constraints/shift.sdc
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/stage_setup.tcl
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC

# LVT carries the flops and the clock tree. SLVT is kept out of synthesis by DONT_USE_CELLS and enters
# only through the resizer's Vt swap, which holds it well under the 28% cap. RVT is loaded because the
# clock mux, clock gate and port driver are RVT cells. DONT_USE_CELLS keeps the resizer off it, and only
# the hold swaps on the final route (route_vt_hold.tcl) place further RVT cells, by name.
export ASAP7_USE_VT = LVT SLVT RVT

# The stock full- and half-adder map gives slow ripple chains at this period.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
# Unpacked arrays become flops before synthesis widens them (synth_memories.tcl).
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_memories.tcl
export POST_SYNTH_TCL = $(FLOW_SCRIPTS)/synth_finish.tcl

# MACROS
MACRO_NAMES = fakeregfile_64x64 fakeregfile_128x64 fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(MACRO_VIEWS)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(MACRO_VIEWS)/lib/NLDM/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The repair after routing and its reports add the typical corner (CORNERS given on their command line).
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The outline is fixed at RTL freeze: 1.6:1 at 53% of the frozen netlist's cells and macros
# (about 26,370 and 18,820 um2 at the floorplan), with a margin of 2 um rounded up to whole sites and
# rows. It no longer follows the netlist, so the abstract's outline stays the same through closure
# and any ECO.
export DIE_AREA = 0 0 373.464 235.170
export CORE_AREA = 2.052 2.160 371.412 233.010
export PLANNED_UTILIZATION = 53
export PLANNED_ASPECT_RATIO = 1.6
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan_netlist.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# At the floorplan there are no wires yet, and setup repair of the 7,900 failing endpoints there
# ran past 30 minutes, even with TNS_END_PERCENT at 5. This setting skips that repair. The synthesis
# buffers that it would remove are already gone (synth_finish.tcl), and timing is repaired once the
# cells are placed.
export REMOVE_ABC_BUFFERS = 1

# No row under 14 um next to a macro gets a tap, so short rows are cut and the pair channels are
# kept at 14 um with no side halo.
export MACRO_ROWS_HALO_X = 0
export MACRO_ROWS_HALO_Y = 1.08
export ROW_MIN_WIDTH = 13
export PAIR_CHANNEL = 14
export WEST_STRIP = 20
export EAST_STRIP = 14

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_insert.tcl
# The final global placement starts over, so the chains are ordered again on it (96.5 mm of chain
# wire from the first order, 57.2 mm ordered again).
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
# After detailed placement the flow's checks run, the chains are ordered again on the legal
# placement with their scan nets repaired (scan_order.tcl), and then the setup repair of the
# placement runs (place_repair.tcl), so that the clock tree starts from a repaired placement.
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_repair.tcl
# Longest wire between scan cells, in um. An SDFHx1 drives 40 um and three inverter inputs at about
# 125 ps at SS on placement estimates, well inside the 320 ps limit.
export SCAN_HOP_LIMIT = 40
export PLACE_DENSITY = 0.62

# With timing-driven placement the resizer's repair_design runs inside each of the placer's two
# timing passes. On the full netlist (188,000 nets, scan_en on 31,000 SE pins) the first pass had
# not finished after 20 minutes, so it runs once, in the resize step after placement.
export GPL_TIMING_DRIVEN = 0

# High-fanout nets get location-clustered buffer trees, flops keep their size and the test ports are
# released from case analysis for repair_design.
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/resize_setup.tcl
export POST_RESIZE_TCL = $(FLOW_SCRIPTS)/resize_finish.tcl

# CLOCK TREES
# Macro clock pins are hung on the register trees after the build, and timing is repaired only once
# the SDC has been read again with the trees in place.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_setup.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/clock_tree_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# core_clk gets its own tree before the tree builder runs (clock_tree_core.tcl), so the builder
# makes only the rx_clk and rec_clk trees.
export CTS_ARGS = -sink_clustering_enable -buf_list BUFx12_ASAP7_75t_L -clk_nets {rx_clk_root rec_clk_root}
export HOLD_SLACK_MARGIN = 10

# TIMING REPAIR
# The first placements start over a nanosecond short on 11,700 endpoints. The repair works on the
# worst tenth, which moves WNS, and leaves the rest to the RTL. The stock metrics reports redo the
# full timing at every stage (about five minutes each here); the flow's own reports replace them.
export TNS_END_PERCENT = 10
export SKIP_REPORT_METRICS = 1

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/fastroute.tcl
# Resistance-aware global routing moves long nets to the upper layers. On run8's tree it gave -82.1 ps
# and -32.2 ns of setup on global-route parasitics before repair, against -329.4 ps and -86.9 ns, with
# no overflow either way.
export ENABLE_RESISTANCE_AWARE = 1

# The stock repair after global route takes setup and hold together with no bound on its moves, and
# ran for over an hour on run5c. global_route_repair.tcl replaces it with the bounded calls of the
# earlier stages.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/global_route_repair.tcl
# With the layer RC of stage_setup.tcl, a 20 ps margin takes in 316 of the 402 endpoints that failed on
# the extraction of build 15's detailed route.
export GRT_SETUP_MARGIN = 20

# DETAILED ROUTING
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/detail_route_grid.tcl
export DETAIL_ROUTE_GCELL_UM = 0.285

# REPAIR AFTER ROUTING
# The route after the repair starts again from the guides and lays every wire anew. On build 15 the
# func round met setup on its parasitics (+0.1 ps) and the extraction of that route gave -59.7 ps, so
# the round repairs setup to the same margin as the repair after global route.
export ECO_SETUP_MARGIN = 20
# Every endpoint under the margin is repaired, not the worst tenth as before the route. On build 17
# the round repaired 8 of the 80 endpoints under the margin and ended at +7.4 ps, short of it.
export ECO_TNS_END_PERCENT = 100

# HOLD BY THRESHOLD SWAP
# The extraction after the swaps is the one that the sign-off makes, so the target needs no margin
# beyond rounding. A func swap keeps every path through the cell 5 ps inside setup. The shift session
# cannot see func, and a flop swapped there may be slowed at both ends of a func path (clock to
# output and setup), so it takes only cells with 40 ps of func setup slack or none timed.
export VT_HOLD_TARGET = 1.0
export VT_HOLD_SETUP_MARGIN = 5
export VT_HOLD_FUNC_GUARD = 40
