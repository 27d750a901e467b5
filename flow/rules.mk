FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_WORK := $(FLOW_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/tbs/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/tbs/base
FLOW_STAMPS := $(FLOW_WORK)/stamps
PLACED_ODB := build/flow/results/ihp-sg13g2/tbs/base/3_place.odb
FLOW_CPUS ?= 0-7
FLOW_SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

# The flow runs from the installed ORFS, with its work area under build/flow.
# Make's own flags stay out of it, so that a variable given to the top level
# does not leak into the flow's variables.
FLOW_ORFS = MAKEFLAGS= taskset -c $(FLOW_CPUS) make --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK)

# STAGE INPUTS

FLOW_RTL := $(shell python3 -c 'import json; d = json.load(open("$(FLOW_ROOT)/design.json")); print(" ".join(d["files"]))' 2>/dev/null)
FLOW_SYNTH_INPUTS = $(FLOW_ROOT)/design.json $(addprefix $(FLOW_ROOT)/,$(FLOW_RTL)) \
	$(FLOW_ROOT)/constraints/tbs_func.sdc
FLOW_FLOORPLAN_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,floorplan.toml floorplan.py make_tracks.tcl \
	fastroute.tcl tapcell.tcl pdn.tcl post_floorplan.tcl) $(wildcard $(FLOW_ROOT)/flow/dft/*.tcl)
FLOW_PLACE_INPUTS = $(FLOW_ROOT)/flow/post_global_place.tcl $(FLOW_ROOT)/flow/post_detail_place.tcl \
	$(wildcard $(FLOW_ROOT)/flow/dft/*.tcl)

# A stamp holds the hash of its stage's inputs and is rewritten only when that
# hash changes, so a stage reruns on a change of content, not of file times.
# config.mk is arranged by stage, and each stamp takes its own sections of it:
# everything ahead of FLOORPLAN for synthesis, and so on.
define flow_stamp
$(FLOW_STAMPS)/$(1).sha: FORCE
	@mkdir -p $(FLOW_STAMPS)
	@{ cat $(2); sed -n '$(3)' $(FLOW_ROOT)/flow/config.mk; } | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
FLOW_SYNTH_SETTINGS := 1,/^\# FLOORPLAN/p
FLOW_FLOORPLAN_SETTINGS := /^\# FLOORPLAN/,/^\# PLACEMENT/p
FLOW_PLACE_SETTINGS := /^\# PLACEMENT/,/^\# CLOCK TREE/p
$(eval $(call flow_stamp,synth,$$(FLOW_SYNTH_INPUTS),$$(FLOW_SYNTH_SETTINGS)))
$(eval $(call flow_stamp,floorplan,$$(FLOW_FLOORPLAN_INPUTS),$$(FLOW_FLOORPLAN_SETTINGS)))
$(eval $(call flow_stamp,place,$$(FLOW_PLACE_INPUTS),$$(FLOW_PLACE_SETTINGS)))

.PHONY: FORCE
FORCE:

# SYNTHESIS

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) synth

.PHONY: synth
synth: $(FLOW_RESULTS)/1_synth.odb

# FLOORPLAN

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sha
	python3 $(FLOW_ROOT)/flow/floorplan.py --config $(FLOW_ROOT)/flow/floorplan.toml \
		--sram-lef $(FLOW_SRAM_LEF) --out $(FLOW_WORK)/floorplan
	$(FLOW_ORFS) do-floorplan

.PHONY: floorplan
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# PLACEMENT

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sha
	$(FLOW_ORFS) do-place

$(FLOW_REPORTS)/3_tbs_place.rpt: $(FLOW_RESULTS)/3_place.odb $(FLOW_ROOT)/flow/place_report.tcl
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/place_report.tcl RUN_LOG_NAME_STEM=3_report_tbs

.PHONY: place
place: $(FLOW_REPORTS)/3_tbs_place.rpt

# CI CHECK

# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply pin. Each SDC is checked in its own
# session, since OpenSTA cannot drop constraints once read.
.PHONY: place-check
place-check: $(FLOW_REPORTS)/3_tbs_place.rpt
	TBS_CHECK_VIEW=flow $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/place_check.tcl RUN_LOG_NAME_STEM=3_check_flow
	TBS_CHECK_VIEW=func $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/place_check.tcl RUN_LOG_NAME_STEM=3_check_func
	TBS_CHECK_VIEW=shift $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/place_check.tcl RUN_LOG_NAME_STEM=3_check_shift

# PICTURE

# Draws the placed database as it stands, without bringing it up to date.
.PHONY: place-image
place-image:
	@test -f $(FLOW_RESULTS)/3_place.odb || { echo "place-image: run make place first"; exit 1; }
	QT_QPA_PLATFORM=offscreen $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/place_image.tcl RUN_LOG_NAME_STEM=3_image_tbs

