SHELL := /bin/bash
.DEFAULT_GOAL := help

# RELEASES
# Release 1.1 is release 1.0 with the modules of release/1.1/rtl in place of
# their 1.0 versions, and is the default. `make RELEASE=1.0 ...` builds release
# 1.0 from its own files. Both use the same build folder, and the stamps of
# each stage rebuild what a change of release touches. Release 1.1's final
# database also takes a metal-only round on the clock tree
# (release/1.1/clock_eco.tcl).
RELEASE ?= 1.1
ifeq ($(RELEASE),1.0)
FLOW_DESIGN_JSON := design.json
FLOW_CONFIG := flow/config.mk
SIGNOFF_CONFIG := signoff/tbs.toml
CASES_DIR := tests/cases
STAGE_TABLE := flow/stages.txt
FLOW_FINAL_ECO :=
else ifeq ($(RELEASE),1.1)
FLOW_DESIGN_JSON := release/1.1/design.json
FLOW_CONFIG := release/1.1/config.mk
SIGNOFF_CONFIG := signoff/tbs-1.1.toml
CASES_DIR := tests/cases-1.1
STAGE_TABLE := release/1.1/stages.txt
FLOW_FINAL_ECO := release/1.1/clock_eco.tcl
else
$(error RELEASE must be 1.0 or 1.1)
endif

SCAN_CHAINS := build/dft/scan_chains.txt
CHECK_CPUS ?= 8-14
CHECK_PIN := taskset -c $(CHECK_CPUS)

include model/rules.mk
include tb/rules.mk
include flow/rules.mk

.PHONY: help test formal four-state interp checks early signoff-ci signoff handoff final-checks \
	readin readin-bad

help:
	@echo "make test        what CI runs: model tests, formal, four-state and interpolation"
	@echo "                 checks, bench and mutants, the flow to placement with its checks,"
	@echo "                 side by side (the flow on FLOW_CPUS, 0-7, the rest on CHECK_CPUS, 8-14)"
	@echo "make cases       regenerate the bench vectors from the reference model"
	@echo "make bench       run every bench case"
	@echo "make place       synthesis, floorplan and placement with scan and clones"
	@echo "make route       clock trees, global and detailed routing"
	@echo "make handoff     GDS, LEF, Liberty (func and shift, slow and fast), netlist, chains,"
	@echo "                 SPEF, SDC and the figures of the integration notes"
	@echo "make readin      the chip's first read-in of the hand-off views: floorplan with the ADC"
	@echo "                 keep-out, pins, TopMetal2 grid, global route, and STA of each model"
	@echo "make readin-bad  the read-in on a LEF with a pin off its edge and one with a shape in"
	@echo "                 the notch, which must both fail"
	@echo "make signoff     everything to GDS, the whole sign-off run, the own checks, the"
	@echo "                 hand-off views and the read-in"

# OWN CHECKS

formal:
	$(CHECK_PIN) tests/formal/run.sh

four-state:
	$(CHECK_PIN) tests/fourstate/run.sh $(FLOW_DESIGN_JSON)

interp:
	$(CHECK_PIN) tests/interp/run.sh

checks: place-check
	$(CHECK_PIN) python3 scripts/checks/floorplan.py $(PLACED_ODB) --chains $(SCAN_CHAINS)
	$(CHECK_PIN) python3 scripts/checks/fanout.py $(PLACED_ODB)

# SIGN-OFF

signoff-ci:
	$(CHECK_PIN) signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci

early: $(FLOW_RESULTS)/3_place.odb
	$(CHECK_PIN) signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) --out build/signoff/early

# The command runs in full, and the own checks, the hand-off views and the
# read-in run on the final database whatever its verdict, so that every miss
# is seen in one pass.
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
FINAL_REPORT := $(FLOW_REPORTS)/6_final_tbs.rpt

signoff: final
	status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) final-checks || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) readin || status=1; \
	exit $$status

final-checks: final
	status=0; \
	python3 scripts/checks/stage_balance.py $(FINAL_REPORT) --table $(STAGE_TABLE) || status=1; \
	python3 scripts/checks/floorplan.py $(FINAL_ODB) --chains $(SCAN_CHAINS) --final || status=1; \
	python3 scripts/checks/fanout.py $(FINAL_ODB) || status=1; \
	scripts/checks/scan_shift.sh $(FINAL_ODB) $(SCAN_CHAINS) || status=1; \
	exit $$status

# HAND-OFF VIEWS

# Each timing view is written in a session with only its corner loaded, in the
# functional mode and in the shift mode, and each mode's standalone SDC in a
# session of its own, since the views leave the SDC's driving cells out.
HANDOFF := $(abspath build/handoff)
handoff_view = TBS_HANDOFF=$(HANDOFF) TBS_HANDOFF_MODE=$(1) TBS_HANDOFF_PART=$(3) $(FLOW_ORFS) run \
	RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff_timing.tcl RUN_LOG_NAME_STEM=7_handoff_$(1)_$(2)_$(3) CORNERS=$(2)
HANDOFF_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/tbs/base
handoff_sdc = TBS_HANDOFF=$(HANDOFF) TBS_SDC_MODE=$(1) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	TBS_SRAM_LIB=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
	taskset -c $(FLOW_CPUS) sta -no_init -no_splash -exit flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/7_handoff_sdc_$(1).log 2>&1; \
	status=$$?; grep -E '^(FIGURE|FAIL|PASS|Warning|Error)' $(HANDOFF_LOGS)/7_handoff_sdc_$(1).log; \
	[ $$status -eq 0 ] && grep -q '^PASS handoff_sdc' $(HANDOFF_LOGS)/7_handoff_sdc_$(1).log \
		&& ! grep -qE '^(Warning|Error)' $(HANDOFF_LOGS)/7_handoff_sdc_$(1).log

handoff: final
	mkdir -p $(HANDOFF)
	cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/tbs_top.gds
	cp $(FLOW_RESULTS)/6_final.v $(HANDOFF)/tbs_top.v
	cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF)/tbs_top.spef
	cp $(SCAN_CHAINS) $(HANDOFF)/tbs_top_scan_chains.txt
	$(call handoff_view,func,slow,sdc)
	$(call handoff_view,shift,slow,sdc)
	$(call handoff_view,func,slow,model)
	$(call handoff_view,func,fast,model)
	$(call handoff_view,shift,slow,model)
	$(call handoff_view,shift,fast,model)
	TBS_HANDOFF=$(HANDOFF) $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/handoff_layout.tcl \
		RUN_LOG_NAME_STEM=7_handoff_layout
	python3 flow/handoff_lef.py --def $(FLOW_RESULTS)/6_final.def \
		--lef $(HANDOFF)/tbs_top_abstract.lef --out $(HANDOFF)/tbs_top.lef
	rm $(HANDOFF)/tbs_top_abstract.lef
	$(call handoff_sdc,func)
	$(call handoff_sdc,shift)
	python3 flow/handoff_report.py --handoff $(HANDOFF) --reports $(FLOW_REPORTS) \
		--out $(HANDOFF)/tbs_top_report.txt

# READ-IN TRIAL

# What the chip's owner does first with the views, from the kit's files and
# the hand-off LEF and Liberty only. It does not bring the views up to date.
readin:
	taskset -c $(FLOW_CPUS) flow/readin/run.sh $(HANDOFF) $(abspath build/readin)

readin-bad:
	taskset -c $(FLOW_CPUS) flow/readin/bad_views.sh $(HANDOFF)

# CI

# The parts run side by side, the flow on FLOW_CPUS and the rest on
# CHECK_CPUS. Every part runs to its end even when another has failed, so that
# one pass shows every failure, and each target's output is held back and
# printed in one piece when it ends. The flow skips its own metric reports
# here (FLOW_REPORTING in flow/rules.mk), which no check reads; the placed
# database is the same with and without them.
TEST_PARTS := model-test formal four-state interp signoff-ci checks early

test:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory --keep-going --jobs --output-sync=target \
		FLOW_REPORTING=SKIP_REPORT_METRICS=1 $(TEST_PARTS); \
	status=$$?; \
	verdict=$$([ $$status -eq 0 ] && echo passed || echo FAILED); \
	echo "make test $$verdict in $$(( $$(date +%s) - start )) s (flow on cores $(FLOW_CPUS), the rest on $(CHECK_CPUS))"; \
	exit $$status
