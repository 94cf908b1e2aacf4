SHELL := /bin/bash
export PROJECT_DIR := $(CURDIR)
export WORK_HOME := $(CURDIR)/build/flow
RESULTS = $(WORK_HOME)/results/asap7/taconite_ddp/base
REPORTS = $(WORK_HOME)/reports/asap7/taconite_ddp/base
LOGS = $(WORK_HOME)/logs/asap7/taconite_ddp/base
OBJECTS = $(WORK_HOME)/objects/asap7/taconite_ddp/base
NUM_CORES := 4

# The platform's own list with DFFHQx4 added, which has no scan twin. It must be given on make's
# command line because the platform config overwrites DONT_USE_CELLS. RVT serves only the cells
# that the RTL instantiates. Synthesis also leaves SLVT out, so that only the resizer brings it in.
# After the scan swap SDF* is allowed again, so that the resizer can size the scan flops.
DONT_USE_SYNTH := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R *_ASAP7_75t_SL
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place place-flow scan-shift cts global-route route eco finish global-place \
	global-place-checks early early-global check-floorplan check-floorplan-global ci-flow model signoff own-checks \
	$(OWN_CHECKS) feed-points handoff clean-flow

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
# One round for each mode: func first, then shift, whose hold buffers sit on scan and port paths that
# func does not time. A round extracts the routed database in a session that writes no database
# (eco_extract.tcl), repairs on that extraction and gives the touched nets new guides
# (eco_repair.tcl), routes those nets around the kept wires (eco_route.tcl), and extracts and reports
# the result in both modes at SS, TT and FF (eco_report.tcl). The threshold swap stage below follows,
# and its result replaces 5_route.odb, which the finish stage reads. 5_3_fillcell.odb keeps the
# routed database from before the repair.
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

$(OBJECTS)/eco_func_before.spef: $(RESULTS)/5_3_fillcell.odb
	$(call eco_extract_and_report,5_3_fillcell.odb,eco_func_before.spef,5_4_eco_before)

$(RESULTS)/5_4_eco_func_placed.odb: $(OBJECTS)/eco_func_before.spef
	$(ECO_RUN) RUN_SCRIPT=$(ECO_SCRIPTS)/eco_repair.tcl ECO_MODE=func ECO_INPUT=5_3_fillcell.odb \
	  ECO_SPEF=eco_func_before.spef ECO_OUTPUT=5_4_eco_func_placed.odb RUN_LOG_NAME_STEM=5_4_eco_func_repair

$(RESULTS)/5_4_eco_func.odb: $(RESULTS)/5_4_eco_func_placed.odb
	$(ECO_RUN) RUN_SCRIPT=$(ECO_SCRIPTS)/eco_route.tcl ECO_INPUT=5_4_eco_func_placed.odb \
	  ECO_OUTPUT=5_4_eco_func.odb RUN_LOG_NAME_STEM=5_4_eco_func_route

$(OBJECTS)/eco_func_after.spef: $(RESULTS)/5_4_eco_func.odb
	$(call eco_extract_and_report,5_4_eco_func.odb,eco_func_after.spef,5_4_eco_func_after)

$(RESULTS)/5_5_eco_shift_placed.odb: $(OBJECTS)/eco_func_after.spef
	$(ECO_RUN) RUN_SCRIPT=$(ECO_SCRIPTS)/eco_repair.tcl ECO_MODE=shift ECO_INPUT=5_4_eco_func.odb \
	  ECO_SPEF=eco_func_after.spef ECO_OUTPUT=5_5_eco_shift_placed.odb RUN_LOG_NAME_STEM=5_5_eco_shift_repair

$(RESULTS)/5_5_eco_shift.odb: $(RESULTS)/5_5_eco_shift_placed.odb
	$(ECO_RUN) RUN_SCRIPT=$(ECO_SCRIPTS)/eco_route.tcl ECO_INPUT=5_5_eco_shift_placed.odb \
	  ECO_OUTPUT=5_5_eco_shift.odb RUN_LOG_NAME_STEM=5_5_eco_shift_route

$(OBJECTS)/eco_shift_after.spef: $(RESULTS)/5_5_eco_shift.odb
	$(call eco_extract_and_report,5_5_eco_shift.odb,eco_shift_after.spef,5_5_eco_shift_after)

# Setup is repaired once more on the final route's own extraction, by threshold swaps alone, which
# change no footprint and no wire. The swaps are chosen in a timing session and made in a session
# without the router, since the router's incremental session takes the wires off the swapped cells.
$(RESULTS)/5_6_eco_vt.odb: $(OBJECTS)/eco_shift_after.spef
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_vt_swap.tcl \
	  VT_INPUT=5_5_eco_shift.odb VT_SPEF=eco_shift_after.spef VT_SWAPS=vt_swaps.txt \
	  RUN_LOG_NAME_STEM=5_6_eco_vt
	openroad -python -exit flow/scripts/apply_vt_swaps.py $(RESULTS)/5_5_eco_shift.odb $(OBJECTS)/vt_swaps.txt $@

$(RESULTS)/5_6_eco.done: $(RESULTS)/5_6_eco_vt.odb
	cp $< $(RESULTS)/5_route.odb
	touch $@

eco: route
	$(MAKE) --no-print-directory $(RESULTS)/5_6_eco.done

finish: eco
	$(ROUTE_ENV) $(ORFS) DONT_USE_CELLS="$(DONT_USE)" finish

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
# Each corner's timing view is written in a session of its own (flow/scripts/handoff_views.tcl). The
# hold-buffer report per corner goes with them.
HANDOFF = build/handoff

handoff: finish
	mkdir -p $(HANDOFF)
	for corner in slow fast; do \
	  $(ORFS) DONT_USE_CELLS="$(DONT_USE)" CORNERS=$$corner HANDOFF_CORNER=$$corner run \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_$$corner || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.spef $(RESULTS)/6_final.sdc \
	  $(RESULTS)/taconite_ddp.lef $(RESULTS)/taconite_ddp_slow.lib $(RESULTS)/taconite_ddp_fast.lib \
	  constraints/func.sdc constraints/shift.sdc $(HANDOFF)/
	openroad -exit -no_init tests/signoff/hold_buffers.tcl > $(HANDOFF)/hold_buffers.txt

clean-flow:
	rm -rf $(WORK_HOME)
