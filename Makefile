SHELL := /bin/bash
export PROJECT_DIR := $(CURDIR)
export WORK_HOME := $(CURDIR)/build/flow
RESULTS = $(WORK_HOME)/results/asap7/taconite_ddp/base
REPORTS = $(WORK_HOME)/reports/asap7/taconite_ddp/base
LOGS = $(WORK_HOME)/logs/asap7/taconite_ddp/base
OBJECTS = $(WORK_HOME)/objects/asap7/taconite_ddp/base
NUM_CORES := 4

# The platform's own list with DFFHQx4 added, which has no scan twin. It must be given on make's
# command line because the platform config overwrites DONT_USE_CELLS. RVT serves the cells that the
# RTL instantiates and the hold swaps on the final route. Synthesis also leaves SLVT out, so that
# only the resizer brings it in.
# After the scan swap SDF* is allowed again, so that the resizer can size the scan flops.
DONT_USE_SYNTH := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R *_ASAP7_75t_SL
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place place-flow scan-shift cts global-route route eco finish global-place \
	global-place-checks early early-global check-floorplan check-floorplan-global ci-flow model signoff own-checks \
	$(OWN_CHECKS) feed-points handoff picture clean-flow

synth:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE_SYNTH)" synth

# The floorplan is the first stage that reads the SDC onto the scan netlist. OpenSTA only warns
# about a name that matches nothing, so such a warning stops the flow here.
floorplan: synth
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" floorplan
	@if grep -E 'STA-0(366|471|472|473)' $(LOGS)/2_1_floorplan.log; then \
	  echo "constraints/func.sdc names an object that the netlist does not have"; exit 1; fi

place: place-flow
	$(MAKE) --no-print-directory check-floorplan

place-flow: floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" place

cts: place
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" cts
	$(MAKE) --no-print-directory $(RESULTS)/4_2_shift_hold.done

# Hold in shift mode is repaired in a session of its own on the database after the tree, which it
# rewrites. The stamp follows the tree builder's own output, so the step runs once for each tree.
$(RESULTS)/4_2_shift_hold.done: $(RESULTS)/4_1_cts.odb
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/scripts/shift_hold.tcl \
	  RUN_LOG_NAME_STEM=4_2_shift_hold
	touch $@

global-route: cts
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" grt

# The detailed router holds the workers of a batch until the batch ends. Under glibc's allocator the
# process kept what they freed, and jemalloc hands it back between batches. With the finer routing
# grid of detail_route_grid.tcl the first iteration of run8 peaked at 40.2 GB.
JEMALLOC = /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_ENV = LD_PRELOAD=$(JEMALLOC) MALLOC_CONF=background_thread:true,dirty_decay_ms:2000,muzzy_decay_ms:0

route: cts
	@test -f $(JEMALLOC) || { echo "$(JEMALLOC) is missing (Debian package libjemalloc2)"; exit 1; }
	$(ROUTE_ENV) $(ORFS) DONT_USE_CELLS="$(DONT_USE)" route

# REPAIR AFTER DETAILED ROUTING
# The routed database is extracted in a session that writes no database (eco_extract.tcl). Two repair
# rounds then work on that extraction (eco_repair.tcl): func first (slew, capacitance, setup, hold),
# then shift (slew, capacitance, hold), whose buffers sit on scan and port paths that func does not
# time. Each legalizes its cells and gives the touched nets new guides. One detailed route follows
# (eco_route.tcl), then the extraction and reports in both modes at SS, TT and FF (eco_report.tcl).
# The threshold swap stage below follows, and its result replaces 5_route.odb, which the finish stage
# reads. 5_3_fillcell.odb keeps the routed database from before the repair.
ECO_RUN = $(ROUTE_ENV) $(ORFS) DONT_USE_CELLS="$(DONT_USE)" CORNERS="slow typical fast" run
ECO_SCRIPTS = $(CURDIR)/flow/scripts

# 1 routed database, 2 its SPEF, 3 log stem
define eco_extract_and_report
	$(ECO_RUN) RUN_SCRIPT=$(ECO_SCRIPTS)/eco_extract.tcl ECO_INPUT=$(1) ECO_SPEF=$(2) RUN_LOG_NAME_STEM=$(3)_extract
	$(ECO_RUN) RUN_SCRIPT=$(ECO_SCRIPTS)/eco_report.tcl ECO_MODE=func ECO_INPUT=$(1) ECO_SPEF=$(2) \
	  RUN_LOG_NAME_STEM=$(3)_func & func_report=$$!; \
	$(ECO_RUN) RUN_SCRIPT=$(ECO_SCRIPTS)/eco_report.tcl ECO_MODE=shift ECO_INPUT=$(1) ECO_SPEF=$(2) \
	  RUN_LOG_NAME_STEM=$(3)_shift; shift_status=$$?; \
	wait $$func_report && test $$shift_status -eq 0
endef

$(OBJECTS)/eco_before.spef: $(RESULTS)/5_3_fillcell.odb
	$(call eco_extract_and_report,5_3_fillcell.odb,eco_before.spef,5_4_eco_before)

$(RESULTS)/5_4_eco_func.odb: $(OBJECTS)/eco_before.spef
	$(ECO_RUN) RUN_SCRIPT=$(ECO_SCRIPTS)/eco_repair.tcl ECO_MODE=func ECO_INPUT=5_3_fillcell.odb \
	  ECO_SPEF=eco_before.spef ECO_OUTPUT=5_4_eco_func.odb RUN_LOG_NAME_STEM=5_4_eco_func

$(RESULTS)/5_5_eco_shift.odb: $(RESULTS)/5_4_eco_func.odb
	$(ECO_RUN) RUN_SCRIPT=$(ECO_SCRIPTS)/eco_repair.tcl ECO_MODE=shift ECO_INPUT=5_4_eco_func.odb \
	  ECO_SPEF=eco_before.spef ECO_OUTPUT=5_5_eco_shift.odb RUN_LOG_NAME_STEM=5_5_eco_shift

# The block is routed again from its guides. The incremental route, which keeps the untouched wires
# (ECO_ROUTE_FROM_GUIDES=0), stalled on build 16 at 45,198 violations from its 9th to its 64th pass,
# with passes that took no time (eco_route.tcl says more).
ECO_ROUTE_FROM_GUIDES ?= 1
$(RESULTS)/5_5_eco_route.odb: $(RESULTS)/5_5_eco_shift.odb
	$(ECO_RUN) RUN_SCRIPT=$(ECO_SCRIPTS)/eco_route.tcl ECO_INPUT=5_5_eco_shift.odb \
	  ECO_ROUTE_FROM_GUIDES=$(ECO_ROUTE_FROM_GUIDES) ECO_OUTPUT=5_5_eco_route.odb RUN_LOG_NAME_STEM=5_5_eco_route

$(OBJECTS)/eco_after.spef: $(RESULTS)/5_5_eco_route.odb
	$(call eco_extract_and_report,5_5_eco_route.odb,eco_after.spef,5_5_eco_after)

# Setup is repaired once more on the final route's own extraction, by threshold swaps alone, which
# change no footprint and no wire. The swaps are chosen in a timing session and made in a session
# without the router, since the router's incremental session takes the wires off the swapped cells.
$(RESULTS)/5_6_eco_vt.odb: $(OBJECTS)/eco_after.spef
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_vt_swap.tcl \
	  VT_INPUT=5_5_eco_route.odb VT_SPEF=eco_after.spef VT_SWAPS=vt_swaps.txt \
	  RUN_LOG_NAME_STEM=5_6_eco_vt
	openroad -python -exit flow/scripts/apply_vt_swaps.py $(RESULTS)/5_5_eco_route.odb $(OBJECTS)/vt_swaps.txt $@

# Hold left on the final route is repaired by slower thresholds, in func and then in shift, whose
# guard is the func setup slack that the func session writes. The reports in both modes at SS, TT and
# FF follow on the final route's extraction, which the swaps leave valid.
VT_HOLD_RUN = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" CORNERS="slow typical fast" run \
	RUN_SCRIPT=$(CURDIR)/flow/scripts/route_vt_hold.tcl VT_SPEF=eco_after.spef VT_FUNC_SLACKS=vt_hold_func_slacks.txt

$(RESULTS)/5_7_vt_hold_func.odb: $(RESULTS)/5_6_eco_vt.odb
	$(VT_HOLD_RUN) VT_MODE=func VT_INPUT=5_6_eco_vt.odb VT_SWAPS=vt_hold_func.txt RUN_LOG_NAME_STEM=5_7_vt_hold_func
	openroad -python -exit flow/scripts/apply_vt_swaps.py $< $(OBJECTS)/vt_hold_func.txt $@

$(RESULTS)/5_7_vt_hold.odb: $(RESULTS)/5_7_vt_hold_func.odb
	$(VT_HOLD_RUN) VT_MODE=shift VT_INPUT=5_7_vt_hold_func.odb VT_SWAPS=vt_hold_shift.txt RUN_LOG_NAME_STEM=5_7_vt_hold_shift
	openroad -python -exit flow/scripts/apply_vt_swaps.py $< $(OBJECTS)/vt_hold_shift.txt $@

$(RESULTS)/5_6_eco.done: $(RESULTS)/5_7_vt_hold.odb
	$(ECO_RUN) RUN_SCRIPT=$(ECO_SCRIPTS)/eco_report.tcl ECO_MODE=func ECO_INPUT=5_7_vt_hold.odb ECO_SPEF=eco_after.spef \
	  RUN_LOG_NAME_STEM=5_7_eco_final_func & func_report=$$!; \
	$(ECO_RUN) RUN_SCRIPT=$(ECO_SCRIPTS)/eco_report.tcl ECO_MODE=shift ECO_INPUT=5_7_vt_hold.odb ECO_SPEF=eco_after.spef \
	  RUN_LOG_NAME_STEM=5_7_eco_final_shift; shift_status=$$?; \
	wait $$func_report && test $$shift_status -eq 0
	cp $< $(RESULTS)/5_route.odb
	touch $@

eco: route
	$(MAKE) --no-print-directory $(RESULTS)/5_6_eco.done

# KLayout's DEF reader joins an end segment shorter than half the wire width onto the segment before
# it, and the joined path ends without that segment's extension, with only a warning. The router
# writes every segment as a path of its own. Only wires that an extraction has ordered into chains,
# which also lose their patch wires, give such warnings, so one stops the flow here.
finish: eco
	$(ROUTE_ENV) $(ORFS) DONT_USE_CELLS="$(DONT_USE)" finish
	@if grep -m 5 'Joining path' $(LOGS)/6_1_merge.log; then \
	  echo "the GDS lost wire ends: 6_final.odb has wires ordered by an extraction"; exit 1; fi

# CI stops at global placement: the timing repair of the resize step takes over half an hour at this
# size. The placed checks then run on the global placement in a session of their own.
global-place: floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" $(RESULTS)/3_3_place_gp.odb

global-place-checks: global-place
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/scripts/global_place_checks.tcl \
	  RUN_LOG_NAME_STEM=3_3_place_checks

# Shift simulation through every chain of the placed database.
scan-shift: global-place
	python3 tests/scan/run.py $(RESULTS)/3_3_place_gp.odb $(REPORTS)/scan_chains.txt

check-floorplan-global:
	openroad -python -exit tests/check_floorplan.py --config flow/config.mk --chains 8 \
	  --floorplan $(RESULTS)/2_1_floorplan.odb --placed $(RESULTS)/3_3_place_gp.odb

early-global:
	signoff run signoff/taconite_ddp.toml --early $(RESULTS)/3_3_place_gp.odb

check-floorplan:
	openroad -python -exit tests/check_floorplan.py --config flow/config.mk --chains 8 \
	  --floorplan $(RESULTS)/2_1_floorplan.odb --placed $(RESULTS)/3_place.odb

early:
	signoff run signoff/taconite_ddp.toml --early $(RESULTS)/3_place.odb

ci-flow: global-place-checks early-global check-floorplan-global

model:
	bash model/run_models.sh

# SIGN-OFF
# signoff judges the final database and GDS; the own checks cover the targets that it does not
# measure. Every check runs even after one fails, and the target fails if any did.
OWN_CHECKS = scan-shift-final clock-tree-check hold-buffer-report vt-share-check utilization-check \
	gray-bounds-check xcheck

# The feed points of the drop analysis stand in the sign-off configuration and follow the final
# database's M7 straps: make feed-points writes them, and the sign-off fails while they are stale.
# The sign-off records its main figures in runs/signoff.csv, which is committed after a signing run.
signoff: finish
	status=0; openroad -python -exit flow/scripts/feed_points.py $(RESULTS)/6_final.odb --check \
	  signoff/taconite_ddp.toml || status=1; \
	signoff run signoff/taconite_ddp.toml --record || status=1; \
	$(MAKE) --no-print-directory -k own-checks || status=1; exit $$status

own-checks: $(OWN_CHECKS)

feed-points:
	openroad -python -exit flow/scripts/feed_points.py $(RESULTS)/6_final.odb signoff/taconite_ddp.toml

scan-shift-final:
	python3 tests/scan/run.py $(RESULTS)/6_final.odb $(REPORTS)/scan_chains.txt --work build/scan_shift_final

clock-tree-check:
	openroad -exit -no_init tests/signoff/clock_tree.tcl

hold-buffer-report:
	openroad -exit -no_init tests/signoff/hold_buffers.tcl

vt-share-check:
	openroad -python -exit tests/signoff/vt_share.py

utilization-check:
	openroad -python -exit tests/signoff/utilization.py

gray-bounds-check:
	openroad -exit -no_init tests/signoff/gray_bounds.tcl

xcheck:
	tests/xcheck/run.sh $(RESULTS)/1_3_synth.v

# HAND-OFF VIEWS
# From the final database of make finish, which this target does not rebuild. Each mode and corner
# gets two sessions: one writes its timing model from the SDC without driving cells
# (handoff_views.tcl), the other reads the SDC as the sign-off does and writes the hand-off SDC, with
# the clock arrivals as numbers, and the hold figures (handoff_constraints.tcl). The views are then
# read back without the database.
HANDOFF = build/handoff
HANDOFF_WORK = $(OBJECTS)/handoff
HANDOFF_RUN = $(ORFS) DONT_USE_CELLS="$(DONT_USE)" HANDOFF_DIR=$(abspath $(HANDOFF)) run

handoff:
	@for view in odb gds spef; do test -f $(RESULTS)/6_final.$$view || \
	  { echo "$(RESULTS)/6_final.$$view is missing: make finish comes first"; exit 1; }; done
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF)
	$(HANDOFF_RUN) RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_layout.tcl RUN_LOG_NAME_STEM=handoff_layout
	for mode in func shift; do for corner in slow typical fast; do for step in views constraints; do \
	  $(HANDOFF_RUN) HANDOFF_MODE=$$mode CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_$$step.tcl \
	    RUN_LOG_NAME_STEM=handoff_$${step}_$${mode}_$$corner || exit 1; \
	done; done; done
	cp $(RESULTS)/6_final.gds $(HANDOFF)/taconite_ddp.gds
	cp $(RESULTS)/6_final.spef $(HANDOFF)/taconite_ddp.spef
	python3 flow/scripts/handoff_report.py $(HANDOFF_WORK) > $(HANDOFF)/hold_buffers.rpt
	python3 flow/scripts/handoff_readback.py $(HANDOFF) $(HANDOFF_WORK)

# The read-back must fail on a broken view: one SPEF net taken out, and an SDC that names a port
# the block does not have.
HANDOFF_TEST = build/handoff_test

.PHONY: handoff-test
handoff-test:
	tests/handoff/run.sh $(HANDOFF) $(HANDOFF_WORK) $(HANDOFF_TEST)

# The README picture, from the final DEF and netlist of make finish. The Python needs the klayout
# module.
PYTHON_EXE ?= python3
picture:
	$(PYTHON_EXE) flow/scripts/layout_picture.py $(RESULTS)/6_final.def $(RESULTS)/6_final.v build/layout.png \
	  --size 900x600

clean-flow:
	rm -rf $(WORK_HOME)
