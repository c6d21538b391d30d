# Implementation flow: synthesis through the flow scripts, then our own OpenROAD stages

FLOW_BUILD ?= build/flow
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/daphnis_cu.toml

# Runs repeat exactly only at a fixed thread count.
FLOW_THREADS := 8
# Detailed routing is most of a run from an empty folder and the only stage that uses
# every thread, so it runs alone at a thread count of its own, with a core left free.
DETAIL_ROUTE_THREADS := 14
# The resistance-aware global route was judged on four threads, and a route repeats
# exactly only at a fixed thread count.
GLOBAL_ROUTE_THREADS := 4
# Route repair with its hold repair was judged on six threads.
ROUTE_REPAIR_THREADS := 6

FLOW_ODB = $(FLOW_BUILD)/$(1).odb

ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
  WORK_HOME=$(abspath $(FLOW_BUILD)) \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(ORFS_DONT_USE)"
ORFS_RESULTS = $(FLOW_BUILD)/results/asap7/daphnis_cu/base

OPENROAD_STAGE = FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) FLOW_DONT_USE="$(ORFS_DONT_USE)" \
  openroad -exit -no_init -no_splash -threads $(FLOW_THREADS)

FLOW_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)
FLOW_SDC := constraints/daphnis_cu.flow.sdc constraints/daphnis_cu.func.sdc
FLOW_COMMON := flow/setup.tcl flow/stage_procs.tcl flow/kit_rules.tcl $(FLOW_SDC)
FLOW_LATE_COMMON := flow/setup.tcl flow/setup_corners.tcl flow/late_procs.tcl flow/stage_procs.tcl flow/kit_rules.tcl $(FLOW_SDC)

.PHONY: synth floorplan pdn scan global_place detail_place place scan_stitch clock_tree clock_repair hold_repair route_repair route_repair_2 global_route detail_route eco eco_route_repair eco_route_detail eco_route final gds views ci-flow check-constraints check-floorplan channel-cut flow-early clean-flow

# Synthesis
synth: $(FLOW_BUILD)/synth.odb

# Stages depend on stamps that change only when the content of their inputs changes, so a
# fresh checkout with an older build folder redoes nothing that its files would not change.
FLOW_STAMP = $(FLOW_BUILD)/stamps/$(1).stamp

$(call FLOW_STAMP,synth): STAMP_INPUTS = $(DESIGN_JSON) $(FLOW_SOURCES) flow/config.mk flow/synth.tcl $(FLOW_SDC)
$(call FLOW_STAMP,floorplan): STAMP_INPUTS = flow/floorplan.tcl $(FLOW_COMMON)
$(call FLOW_STAMP,pdn): STAMP_INPUTS = flow/pdn.tcl $(FLOW_COMMON)
$(call FLOW_STAMP,scan): STAMP_INPUTS = flow/scan.tcl $(FLOW_COMMON)
$(call FLOW_STAMP,global_place): STAMP_INPUTS = flow/global_place.tcl flow/late_procs.tcl $(FLOW_COMMON)
$(call FLOW_STAMP,detail_place): STAMP_INPUTS = flow/detail_place.tcl $(FLOW_COMMON)
$(call FLOW_STAMP,scan_stitch): STAMP_INPUTS = flow/scan_stitch.tcl $(FLOW_COMMON)
$(call FLOW_STAMP,clock_tree): STAMP_INPUTS = flow/clock_tree.tcl flow/repair_procs.tcl $(FLOW_LATE_COMMON)
$(call FLOW_STAMP,clock_repair): STAMP_INPUTS = flow/clock_repair.tcl flow/repair_procs.tcl $(FLOW_LATE_COMMON)
$(call FLOW_STAMP,hold_repair): STAMP_INPUTS = flow/hold_repair.tcl flow/repair_procs.tcl $(FLOW_LATE_COMMON)
$(call FLOW_STAMP,route_repair): STAMP_INPUTS = flow/route_repair.tcl flow/repair_procs.tcl flow/legalize_procs.tcl $(FLOW_LATE_COMMON)
$(call FLOW_STAMP,route_repair_2): STAMP_INPUTS = flow/route_repair_2.tcl flow/route_repair.tcl flow/repair_procs.tcl flow/legalize_procs.tcl $(FLOW_LATE_COMMON)
$(call FLOW_STAMP,global_route): STAMP_INPUTS = flow/global_route.tcl flow/legalize_procs.tcl $(FLOW_LATE_COMMON)
$(call FLOW_STAMP,detail_route): STAMP_INPUTS = flow/detail_route.tcl $(FLOW_LATE_COMMON)
$(call FLOW_STAMP,eco): STAMP_INPUTS = flow/eco_extract.tcl flow/eco.tcl flow/eco_procs.tcl flow/repair_procs.tcl $(FLOW_LATE_COMMON)
$(call FLOW_STAMP,eco_route_repair): STAMP_INPUTS = flow/eco_route_repair.tcl flow/eco_procs.tcl flow/repair_procs.tcl $(FLOW_LATE_COMMON)
$(call FLOW_STAMP,eco_route_detail): STAMP_INPUTS = flow/eco_route_detail.tcl flow/eco_procs.tcl flow/kit_rules.tcl
$(call FLOW_STAMP,eco_route): STAMP_INPUTS = flow/eco_route.tcl flow/eco_procs.tcl $(FLOW_LATE_COMMON)
$(call FLOW_STAMP,final): STAMP_INPUTS = flow/final.tcl $(FLOW_LATE_COMMON)

$(FLOW_BUILD)/stamps/%.stamp: FORCE
	@scripts/stamp $@ $(STAMP_INPUTS)

.PHONY: FORCE
FORCE:

$(FLOW_BUILD)/synth.odb: $(call FLOW_STAMP,synth)
	@mkdir -p $(FLOW_BUILD)/logs
	rm -f $(ORFS_RESULTS)/1_*
	$(ORFS) synth > $(FLOW_BUILD)/logs/synth.log 2>&1 || { tail -40 $(FLOW_BUILD)/logs/synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/synth.v
	cp $(FLOW_BUILD)/reports/asap7/daphnis_cu/base/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

# Own stages, each restartable from the database of the one before
floorplan: $(call FLOW_ODB,floorplan)
pdn: $(call FLOW_ODB,pdn)
scan: $(call FLOW_ODB,scan)
global_place: $(call FLOW_ODB,global_place)
detail_place: $(call FLOW_ODB,detail_place)
place: detail_place
scan_stitch: $(call FLOW_ODB,scan_stitch)
clock_tree: $(call FLOW_ODB,clock_tree)
clock_repair: $(call FLOW_ODB,clock_repair)
hold_repair: $(call FLOW_ODB,hold_repair)
route_repair: $(call FLOW_ODB,route_repair)
route_repair_2: $(call FLOW_ODB,route_repair_2)
global_route: $(call FLOW_ODB,global_route)
detail_route: $(call FLOW_ODB,detail_route)
eco: $(call FLOW_ODB,eco)
eco_route_repair: $(call FLOW_ODB,eco_route_repair)
eco_route_detail: $(call FLOW_ODB,eco_route_detail)
eco_route: $(call FLOW_ODB,eco_route)
final: $(call FLOW_ODB,final)

$(call FLOW_ODB,floorplan): $(FLOW_BUILD)/synth.odb $(call FLOW_STAMP,floorplan)
$(call FLOW_ODB,pdn): $(call FLOW_ODB,floorplan) $(call FLOW_STAMP,pdn)
$(call FLOW_ODB,scan): $(call FLOW_ODB,pdn) $(call FLOW_STAMP,scan)
$(call FLOW_ODB,global_place): $(call FLOW_ODB,scan) $(call FLOW_STAMP,global_place)
$(call FLOW_ODB,detail_place): $(call FLOW_ODB,global_place) $(call FLOW_STAMP,detail_place)
$(call FLOW_ODB,scan_stitch): $(call FLOW_ODB,detail_place) $(call FLOW_STAMP,scan_stitch)
$(call FLOW_ODB,clock_tree): $(call FLOW_ODB,scan_stitch) $(call FLOW_STAMP,clock_tree)
$(call FLOW_ODB,clock_repair): $(call FLOW_ODB,clock_tree) $(call FLOW_STAMP,clock_repair)
$(call FLOW_ODB,hold_repair): $(call FLOW_ODB,clock_repair) $(call FLOW_STAMP,hold_repair)
$(call FLOW_ODB,route_repair): $(call FLOW_ODB,hold_repair) $(call FLOW_STAMP,route_repair)
$(call FLOW_ODB,route_repair): private FLOW_THREADS = $(ROUTE_REPAIR_THREADS)
$(call FLOW_ODB,route_repair_2): $(call FLOW_ODB,route_repair) $(call FLOW_STAMP,route_repair_2)
# Stage route_repair_2 is a trial outside the chain: a second round of route repair gained
# about 100 ps at the fresh global route (route study), but it runs the route_repair script
# again, which took 88 minutes in run clean-pass, and with it a run from an empty folder does
# not reach a sign-off verdict within a working session.
$(call FLOW_ODB,global_route): $(call FLOW_ODB,route_repair) $(call FLOW_STAMP,global_route)
$(call FLOW_ODB,global_route): private FLOW_THREADS = $(GLOBAL_ROUTE_THREADS)
$(call FLOW_ODB,detail_route): $(call FLOW_ODB,global_route) $(call FLOW_STAMP,detail_route)
$(call FLOW_ODB,detail_route): private FLOW_THREADS = $(DETAIL_ROUTE_THREADS)
$(call FLOW_ODB,eco): $(call FLOW_ODB,detail_route) $(call FLOW_STAMP,eco)
$(call FLOW_ODB,eco_route_repair): $(call FLOW_ODB,eco) $(call FLOW_STAMP,eco_route_repair)
$(call FLOW_ODB,eco_route_detail): $(call FLOW_ODB,eco_route_repair) $(call FLOW_STAMP,eco_route_detail)
$(call FLOW_ODB,eco_route_detail): private FLOW_THREADS = $(DETAIL_ROUTE_THREADS)
$(call FLOW_ODB,eco_route): $(call FLOW_ODB,eco_route_detail) $(call FLOW_STAMP,eco_route)
# Stage eco_route is a trial outside the chain. On run bank-pass its incremental detailed
# route left 3,072 markers against the 775 of its input and took 62 minutes, so the stage
# kept the swap-only database, and a run from an empty folder did not reach a sign-off
# verdict within a working session with it.
$(call FLOW_ODB,final): $(call FLOW_ODB,eco) $(call FLOW_STAMP,final)

# ECO on the routed database
# Stage eco swaps threshold voltages, which keeps every wire, and stage eco_route then
# sizes, buffers and routes its changes. eco_route.odb is the routed result only if its
# extraction is no worse than eco.odb in any figure, and a copy of eco.odb otherwise.
# Extraction drops the router's patches from the wires of the session that runs it, so it
# runs in sessions that write no database, and the ECO reads the SPEF. Detailed routing
# of the changes needs about 24 GB, as the main detailed route does.
$(call FLOW_ODB,eco):
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	rm -f $@ $(FLOW_BUILD)/detail_route.spef $(FLOW_BUILD)/reports/eco_figures.txt
	$(OPENROAD_STAGE) flow/eco_extract.tcl > $(FLOW_BUILD)/logs/eco_extract.log 2>&1 || { tail -30 $(FLOW_BUILD)/logs/eco_extract.log; exit 1; }
	$(OPENROAD_STAGE) flow/eco.tcl > $(FLOW_BUILD)/logs/eco.log 2>&1 || { tail -30 $(FLOW_BUILD)/logs/eco.log; exit 1; }
	@test -f $@

$(FLOW_BUILD)/%.odb:
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	rm -f $@
	$(OPENROAD_STAGE) flow/$*.tcl > $(FLOW_BUILD)/logs/$*.log 2>&1 || { tail -30 $(FLOW_BUILD)/logs/$*.log; exit 1; }
	@test -f $@

# Stream
# The platform's own stream step merges the cells' layouts under its layer map. The
# register-file macro is an abstract with no layout, so its cell may stay empty.
gds: $(FLOW_BUILD)/final.gds

# The platform's stream step writes its log under the flow scripts' log folder, which only
# their synthesis makes, so a build folder that took its synthesis from elsewhere lacks it.
$(FLOW_BUILD)/final.gds: $(call FLOW_ODB,final)
	@mkdir -p $(ORFS_RESULTS) $(FLOW_BUILD)/logs/asap7/daphnis_cu/base
	cp $(FLOW_BUILD)/final.def $(ORFS_RESULTS)/6_final.def
	rm -f $(ORFS_RESULTS)/6_1_merged.gds $(ORFS_RESULTS)/6_final.gds
	$(ORFS) GDS_ALLOW_EMPTY='fakeregfile_.*' do-gds > $(FLOW_BUILD)/logs/gds.log 2>&1 || { tail -30 $(FLOW_BUILD)/logs/gds.log; exit 1; }
	cp $(ORFS_RESULTS)/6_final.gds $@

# Hand-off views: abstract, timing models and parasitics by corner, netlists, constraints,
# GDS and the rule report
# The abstract is read back and checked, and each corner's timing model is compared with
# the block's own port timing from the same session.
VIEW_CORNERS := SS TT FF

views: $(FLOW_BUILD)/final.gds
	@mkdir -p $(FLOW_BUILD)/views $(FLOW_BUILD)/logs
	$(OPENROAD_STAGE) flow/abstract.tcl > $(FLOW_BUILD)/logs/abstract.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/abstract.log; exit 1; }
	ABSTRACT_LEF=$(FLOW_BUILD)/views/daphnis_cu.lef $(OPENROAD_STAGE) scripts/abstract_check.tcl > $(FLOW_BUILD)/logs/abstract_check.log 2>&1 || { tail -10 $(FLOW_BUILD)/logs/abstract_check.log; exit 1; }
	@tail -n 7 $(FLOW_BUILD)/logs/abstract_check.log
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(OPENROAD_STAGE) flow/views.tcl > $(FLOW_BUILD)/logs/views_$$corner.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/views_$$corner.log; exit 1; }; \
	done
	python3 scripts/liberty_compare.py $(FLOW_BUILD) $(VIEW_CORNERS) > $(FLOW_BUILD)/logs/liberty_compare.log 2>&1 || { cat $(FLOW_BUILD)/logs/liberty_compare.log; exit 1; }
	@cat $(FLOW_BUILD)/logs/liberty_compare.log
	cp $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/views/daphnis_cu.gds
	cp $(FLOW_BUILD)/final.v $(FLOW_BUILD)/views/daphnis_cu.v
	cp $(FLOW_BUILD)/final_pg.v $(FLOW_BUILD)/views/daphnis_cu.pg.v
	cp constraints/daphnis_cu.func.sdc constraints/daphnis_cu.shift.sdc constraints/daphnis_cu.flow.sdc $(FLOW_BUILD)/views/
	status=0; $(MAKE) --no-print-directory rule-report RULE_ODB=$(call FLOW_ODB,final) || status=1; \
	grep -v '^\[INFO ' $(FLOW_BUILD)/logs/rule_report.log > $(FLOW_BUILD)/views/daphnis_cu.rule_report.txt; \
	exit $$status

# Checks
# They read the stage databases as they are and rebuild nothing, so a damaged database
# is judged as it stands. A missing one fails the check.
check-constraints:
	@mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD_STAGE) scripts/check_constraints.tcl > $(FLOW_BUILD)/logs/check_constraints.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/check_constraints.log; exit 1; }
	@tail -n 1 $(FLOW_BUILD)/logs/check_constraints.log

check-floorplan:
	@mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD_STAGE) scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan.log 2>&1 || { grep -v STA-1212 $(FLOW_BUILD)/logs/check_floorplan.log | tail -40; exit 1; }
	@grep -v STA-1212 $(FLOW_BUILD)/logs/check_floorplan.log | tail -n 16

channel-cut:
	@mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD_STAGE) scripts/channel_cut.tcl > $(FLOW_BUILD)/logs/channel_cut.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/channel_cut.log; exit 1; }
	@tail -n 11 $(FLOW_BUILD)/logs/channel_cut.log

flow-early:
	signoff run $(SIGNOFF_CONFIG) --early $(call FLOW_ODB,global_place) --out $(FLOW_BUILD)/early

# Synthesis through global placement, then every check of the placed design
ci-flow: $(call FLOW_ODB,global_place)
	$(MAKE) --no-print-directory check-constraints check-floorplan channel-cut flow-early

clean-flow:
	rm -rf $(FLOW_BUILD)
