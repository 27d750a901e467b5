FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_DESIGN_JSON ?= design.json
FLOW_CONFIG ?= flow/config.mk
STAGE_TABLE ?= flow/stages.txt
FLOW_WORK := $(FLOW_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/tbs/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/tbs/base
FLOW_STAMPS := $(FLOW_WORK)/stamps
PLACED_ODB := build/flow/results/ihp-sg13g2/tbs/base/3_place.odb
FLOW_CPUS ?= 0-7
FLOW_SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

# The flow runs from the installed ORFS, with its work area under build/flow.
# Make's own flags stay out of it, so that a variable given to the top level
# does not leak into the flow's variables. FLOW_REPORTING is empty but for
# `make test`, which sets SKIP_REPORT_METRICS=1 there: the flow's own metric
# reports (ORFS report_metrics) only write reports that no check reads, and
# the databases are the same without them.
FLOW_REPORTING ?=
FLOW_ORFS = MAKEFLAGS= taskset -c $(FLOW_CPUS) make --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) $(FLOW_REPORTING)

# STAGE INPUTS

FLOW_RTL := $(shell python3 -c 'import json; d = json.load(open("$(FLOW_ROOT)/$(FLOW_DESIGN_JSON)")); print(" ".join(d["files"]))' 2>/dev/null)
FLOW_SYNTH_INPUTS = $(FLOW_ROOT)/$(FLOW_DESIGN_JSON) $(addprefix $(FLOW_ROOT)/,$(FLOW_RTL)) \
	$(FLOW_ROOT)/constraints/tbs_func.sdc $(filter-out $(FLOW_ROOT)/flow/config.mk,$(FLOW_ROOT)/$(FLOW_CONFIG))
FLOW_FLOORPLAN_INPUTS = $(addprefix $(FLOW_ROOT)/flow/,floorplan.toml floorplan.py make_tracks.tcl \
	fastroute.tcl tapcell.tcl pdn.tcl post_floorplan.tcl) $(wildcard $(FLOW_ROOT)/flow/dft/*.tcl)
FLOW_PLACE_INPUTS = $(FLOW_ROOT)/flow/post_global_place.tcl $(FLOW_ROOT)/flow/place_captures.tcl \
	$(FLOW_ROOT)/flow/post_detail_place.tcl $(FLOW_ROOT)/flow/reset_tree.tcl \
	$(wildcard $(FLOW_ROOT)/flow/dft/*.tcl)
FLOW_CTS_INPUTS = $(FLOW_ROOT)/flow/post_cts.tcl $(FLOW_ROOT)/flow/corner_rc.tcl $(FLOW_ROOT)/flow/clock_sides.tcl $(FLOW_ROOT)/flow/gate_balance.tcl $(FLOW_ROOT)/flow/sram_early.tcl \
	$(FLOW_ROOT)/flow/shift_hold.tcl \
	$(FLOW_ROOT)/constraints/tbs_shift.sdc
FLOW_ROUTE_INPUTS = $(FLOW_ROOT)/flow/pre_global_route.tcl $(FLOW_ROOT)/flow/post_global_route.tcl \
	$(FLOW_ROOT)/flow/pre_detail_route.tcl
FLOW_ECO_INPUTS = $(FLOW_ROOT)/flow/eco_extract.tcl $(FLOW_ROOT)/flow/eco.tcl
FLOW_FINAL_INPUTS = $(FLOW_ROOT)/flow/pre_final_report.tcl $(addprefix $(FLOW_ROOT)/,$(FLOW_FINAL_ECO))

# A stamp holds the hash of its stage's inputs and is rewritten only when that
# hash changes, so a stage reruns on a change of content, not of file times.
# The stamps are brought up to date while make reads this file, because a
# stamp rule that ran would count as remade and rebuild every later stage.
# config.mk is arranged by stage, and each stamp takes its own sections of it:
# everything ahead of FLOORPLAN for synthesis, and so on.
# Each make writes its own temporary file, so that two makes started at once
# in one work area cannot remove each other's stamps (seen in run 016b2).
define flow_stamp
$(shell mkdir -p $(FLOW_STAMPS) && new=$(FLOW_STAMPS)/$(1).sha.$$$$ && \
	{ cat $(2); sed -n '$(3)' $(FLOW_ROOT)/flow/config.mk; } | sha1sum > $$new && \
	{ cmp -s $$new $(FLOW_STAMPS)/$(1).sha && rm $$new || mv $$new $(FLOW_STAMPS)/$(1).sha; })
endef
FLOW_SYNTH_SETTINGS := 1,/^\# FLOORPLAN/p
FLOW_FLOORPLAN_SETTINGS := /^\# FLOORPLAN/,/^\# PLACEMENT/p
FLOW_PLACE_SETTINGS := /^\# PLACEMENT/,/^\# CLOCK TREE/p
FLOW_CTS_SETTINGS := /^\# CLOCK TREE/,/^\# ROUTING AND FILL/p
FLOW_ROUTE_SETTINGS := /^\# ROUTING AND FILL/,/^\# ECO/p
FLOW_ECO_SETTINGS := /^\# ECO/,/^\# FINAL/p
FLOW_FINAL_SETTINGS := /^\# FINAL/,$$p
$(call flow_stamp,synth,$(FLOW_SYNTH_INPUTS),$(FLOW_SYNTH_SETTINGS))
$(call flow_stamp,floorplan,$(FLOW_FLOORPLAN_INPUTS),$(FLOW_FLOORPLAN_SETTINGS))
$(call flow_stamp,place,$(FLOW_PLACE_INPUTS),$(FLOW_PLACE_SETTINGS))
$(call flow_stamp,cts,$(FLOW_CTS_INPUTS),$(FLOW_CTS_SETTINGS))
$(call flow_stamp,route,$(FLOW_ROUTE_INPUTS),$(FLOW_ROUTE_SETTINGS))
$(call flow_stamp,eco,$(FLOW_ECO_INPUTS),$(FLOW_ECO_SETTINGS))
$(call flow_stamp,final,$(FLOW_FINAL_INPUTS),$(FLOW_FINAL_SETTINGS))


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

# Each stage's own report: slack by clock and by pipeline stage, area and the
# density of each arm, as FIGURE lines.
$(FLOW_REPORTS)/%_tbs.rpt: $(FLOW_RESULTS)/%.odb $(FLOW_ROOT)/flow/stage_report.tcl $(FLOW_ROOT)/flow/corner_rc.tcl \
		$(FLOW_ROOT)/$(STAGE_TABLE)
	TBS_STAGE_TABLE=$(FLOW_ROOT)/$(STAGE_TABLE) TBS_STAGE=$* $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/stage_report.tcl RUN_LOG_NAME_STEM=$*_report_tbs

.PHONY: place
place: $(FLOW_REPORTS)/3_place_tbs.rpt

# CLOCK TREE

# The tree is repaired for hold in the shift view too, in a session of its
# own, since a session cannot drop the functional constraints once read.
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts.sha
	$(FLOW_ORFS) do-cts
	rm -f $@
	cp $(FLOW_ROOT)/constraints/tbs_shift.sdc $(FLOW_RESULTS)/4_shift.sdc
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	test -f $@

.PHONY: cts
cts: $(FLOW_REPORTS)/4_cts_tbs.rpt

# ROUTING

# Global routing is a stage of its own, so that congestion and timing can be
# judged before the long detailed route starts.
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route.sha
	$(FLOW_ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(FLOW_ORFS) do-5_2_route do-5_3_fillcell

# The last setup and hold misses are repaired on the routed database, with
# extracted parasitics, by flow/eco.tcl: in the functional view (5_4_eco.odb)
# and then in the shift view, each in a session of its own. The second round
# writes 5_route.odb, the database that the final stage reads. A round copies
# its input unchanged when nothing fails.
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_STAMPS)/eco.sha
	rm -f $@ $(FLOW_RESULTS)/5_4_eco.odb
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	TBS_ECO_VIEW=func $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(FLOW_RESULTS)/5_4_eco.odb
	TBS_ECO_VIEW=shift $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco_shift
	test -f $@
	$(FLOW_ORFS) do-5_route.sdc

.PHONY: grt route
grt: $(FLOW_REPORTS)/5_1_grt_tbs.rpt
route: $(FLOW_RESULTS)/5_route.odb

# FINAL DATABASE AND GDS

# A release may name a metal-only round of its own (FLOW_FINAL_ECO), which
# reads 5_route.odb and writes 6_1_fill.odb in place of the stock fill step's
# copy of it.
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/final.sha
ifeq ($(FLOW_FINAL_ECO),)
	$(FLOW_ORFS) do-finish
else
	rm -f $(FLOW_RESULTS)/6_1_fill.odb
	$(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/$(FLOW_FINAL_ECO) RUN_LOG_NAME_STEM=5_6_clock_eco
	test -f $(FLOW_RESULTS)/6_1_fill.odb
	$(FLOW_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed
endif

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(FLOW_ORFS) do-gds

.PHONY: final
final: $(FLOW_RESULTS)/6_final.gds $(FLOW_REPORTS)/6_final_tbs.rpt

# CI CHECK

# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply pin. Each SDC is checked in its own
# session, since OpenSTA cannot drop constraints once read. The sessions and
# the stage report need only the placed database, so make -j runs them side by
# side.
PLACE_CHECK_VIEWS := $(addprefix place-check-,flow func shift)

.PHONY: place-check $(PLACE_CHECK_VIEWS)
place-check: $(FLOW_REPORTS)/3_place_tbs.rpt $(PLACE_CHECK_VIEWS)

$(PLACE_CHECK_VIEWS): place-check-%: $(FLOW_RESULTS)/3_place.odb
	TBS_CHECK_VIEW=$* $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/place_check.tcl RUN_LOG_NAME_STEM=3_check_$*

# PICTURE

# Draws a database as it stands, without bringing it up to date
# (IMAGE_STAGE=6_final for the routed one).
IMAGE_STAGE ?= 3_place
.PHONY: place-image
place-image:
	@test -f $(FLOW_RESULTS)/$(IMAGE_STAGE).odb || { echo "place-image: run the flow to $(IMAGE_STAGE) first"; exit 1; }
	TBS_STAGE=$(IMAGE_STAGE) QT_QPA_PLATFORM=offscreen $(FLOW_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/place_image.tcl RUN_LOG_NAME_STEM=$(IMAGE_STAGE)_image_tbs

