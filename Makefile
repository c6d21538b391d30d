# Daphnis-CU build targets

SIGNOFF_CONFIG := signoff/daphnis_cu.toml
SIGNOFF_OUT := build/signoff-runs
SIGNOFF_THREADS := 4

.PHONY: all bench function ci model clean layout-image signoff own-checks reset-check scan-shift rule-report design-figures

all: bench

# Sign-off function checks on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

include flow/flow.mk

# Sign-off of the final layout in every mode, then the project's own checks
# Every check runs even when an earlier one fails, and the target fails if any did.
# The flow has ended when sign-off starts, so its checks run side by side on most of the
# machine, and the own checks that do not read its bench logs run beside it.
SIGNOFF_RUN_THREADS := 12

signoff: $(FLOW_BUILD)/final.gds
	@mkdir -p $(FLOW_BUILD)/logs
	status=0; \
	$(MAKE) --no-print-directory -k reset-check scan-shift rule-report > $(FLOW_BUILD)/logs/own_checks.log 2>&1 & \
	checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_RUN_THREADS) --record --out $(SIGNOFF_OUT)/signoff || status=1; \
	wait $$checks || status=1; \
	cat $(FLOW_BUILD)/logs/own_checks.log; \
	$(MAKE) --no-print-directory design-figures || status=1; \
	exit $$status

own-checks: reset-check scan-shift rule-report design-figures

# Four-state reset check in Icarus
reset-check:
	scripts/reset_check/run --out build/reset_check

# Scan shift through every chain of a stitched netlist
SCAN_NETLIST ?= $(FLOW_BUILD)/final.v

scan-shift:
	scripts/scan_shift/run $(SCAN_NETLIST)

# Rule report and design figures of the final database
# FIGURES_BENCH names a sign-off run folder whose bench logs give the bench figures.
RULE_ODB ?= $(call FLOW_ODB,final)
FIGURES_ODB ?= $(call FLOW_ODB,final)
FIGURES_BENCH ?= $(SIGNOFF_OUT)/signoff

rule-report:
	@mkdir -p $(FLOW_BUILD)/logs
	RULE_ODB=$(RULE_ODB) openroad -exit -no_init -no_splash -threads $(SIGNOFF_THREADS) scripts/rule_report.tcl > $(FLOW_BUILD)/logs/rule_report.log 2>&1 || { tail -32 $(FLOW_BUILD)/logs/rule_report.log; exit 1; }
	@tail -n 17 $(FLOW_BUILD)/logs/rule_report.log

design-figures:
	@mkdir -p $(FLOW_BUILD)/logs
	FIGURES_ODB=$(FIGURES_ODB) FIGURES_BENCH=$(FIGURES_BENCH) openroad -exit -no_init -no_splash -threads $(SIGNOFF_THREADS) scripts/design_figures.tcl > $(FLOW_BUILD)/logs/design_figures.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/design_figures.log; exit 1; }
	@tail -n 17 $(FLOW_BUILD)/logs/design_figures.log
-include model/murphi/model.mk

# Layout picture for the README and the run records (generated, committed with this rule)
LAYOUT_ODB ?= build/flow/detail_place.odb
LAYOUT_IMAGE ?= runs/images/placed.png

layout-image:
	@mkdir -p build/images $(dir $(LAYOUT_IMAGE))
	DUMP_ODB=$(LAYOUT_ODB) DUMP_OUT=build/images/layout.boxes \
	  openroad -exit -no_init -no_splash scripts/layout_dump.tcl > build/images/layout.log 2>&1
	klayout -zz -r scripts/layout_image.py -rd boxes=build/images/layout.boxes -rd png=$(LAYOUT_IMAGE)

# Continuous integration
# The function checks run beside the flow. Synthesis keeps one core busy, so they end before
# global placement takes its threads. The checks of the placed design then run side by side.
CI_LOGS := build/ci
CI_CHECK_JOBS := 4

ci:
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); status=0; \
	( $(MAKE) --no-print-directory function > $(CI_LOGS)/function.log 2>&1; result=$$?; \
	  echo "function checks: exit $$result after $$(( $$(date +%s) - start )) s"; \
	  cat $(CI_LOGS)/function.log; exit $$result ) & \
	function=$$!; \
	$(MAKE) --no-print-directory global_place || status=1; \
	if [ $$status -eq 0 ]; then $(MAKE) --no-print-directory -k -j $(CI_CHECK_JOBS) --output-sync=target ci-flow || status=1; fi; \
	echo "flow and placed-design checks: exit $$status after $$(( $$(date +%s) - start )) s"; \
	wait $$function || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff-runs
