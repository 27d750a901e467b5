export TBS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export TBS_FLOW := $(TBS_ROOT)/flow
export TBS_BUILD := $(TBS_ROOT)/build/flow
TBS_SRAM := RM_IHPSG13_1P_256x48_c2_bm_bist
TBS_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# DESIGN

export PLATFORM = ihp-sg13g2
export DESIGN_NAME := $(shell python3 -c 'import json; print(json.load(open("$(TBS_ROOT)/design.json"))["top"])')
export DESIGN_NICKNAME = tbs
export VERILOG_FILES := $(shell python3 -c 'import json; print(" ".join("$(TBS_ROOT)/" + f for f in json.load(open("$(TBS_ROOT)/design.json"))["files"]))')
export VERILOG_INCLUDE_DIRS := $(shell python3 -c 'import json; print(" ".join("$(TBS_ROOT)/" + f for f in json.load(open("$(TBS_ROOT)/design.json")).get("inc", [])))')
export SYNTH_HDL_FRONTEND = slang

export NUM_CORES = 8
export OR_SEED = 7

# CONSTRAINTS

# The flow reads the functional SDC with scan_enable free, so that repair sees
# the shift paths too. test_mode stays at 0 there as in every view.
# POST_CTS_TCL sources the SDC again by this name, since SDC_FILE is unset by
# then.
export SDC_FILE = $(TBS_ROOT)/constraints/tbs_func.sdc
export TBS_FLOW_SDC = $(SDC_FILE)
export TBS_SCAN_FREE = 1

# LIBRARIES

export ADDITIONAL_LEFS = $(TBS_SRAM_DIR)/lef/$(TBS_SRAM).lef
export ADDITIONAL_LIBS = $(TBS_SRAM_DIR)/lib/$(TBS_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(TBS_SRAM_DIR)/lib/$(TBS_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS = $(TBS_SRAM_DIR)/lib/$(TBS_SRAM)_typ_1p20V_25C.lib
# the SRAM's fast view is characterized at -55 C, the cells' at -40 C
export ADDITIONAL_FAST_LIBS = $(TBS_SRAM_DIR)/lib/$(TBS_SRAM)_fast_1p32V_m55C.lib
export CORNERS = slow fast
# Synthesis maps against the slow corner, which is the one that binds setup.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export LOAD_ADDITIONAL_FILES = 0

# SYNTHESIS

# ABC's area script turned the Kogge-Stone adders back into ripple chains (a
# 32-bit carry of 30 gate levels in the framer, run 008), so the speed script
# maps the design.
export ABC_AREA = 0
# Yosys's own generic ABC pass, which runs ahead of the flow's, flattened the
# carry trees: the ratio divider's step mapped to 4.7 ns with it and 4.1 ns
# without, at the slow corner with no wires.
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 7140
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0

# FLOORPLAN

-include $(TBS_BUILD)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(TBS_BUILD)/floorplan/floorplan.tcl
export MAKE_TRACKS = $(TBS_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(TBS_FLOW)/fastroute.tcl
export TAPCELL_TCL = $(TBS_FLOW)/tapcell.tcl
export PDN_TCL = $(TBS_FLOW)/pdn.tcl
export POST_FLOORPLAN_TCL = $(TBS_FLOW)/post_floorplan.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT

export PLACE_DENSITY = 0.55
# Without timing-driven placement, run 015a put channel 3's filter adders in
# the lower arm and their partial-sum registers 650 um away in the upper arm,
# and its routed database read -0.972 ns at maximum RC. Run 015c, the same
# design with timing-driven placement, read -0.175 ns at the same point.
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Margins of every repair_design (placement, the tree, global routing) against
# the Liberty limits: run 015c met 300 fF on the history capture registers
# with the flow's estimates, and sign-off read 355 fF at maximum RC. The slew
# margin takes the 2.51 ns limit to 1.0 ns. At 20% run 016b's routed database
# had 1,697 pins over 1.0 ns at maximum RC, and its worst path at sign-off ran
# through a nor2_1 at 1.76 ns slew on a 0.14 pF net, 0.67 ns slower than its
# placement estimate.
export CAP_MARGIN = 20
export SLEW_MARGIN = 60
export POST_GLOBAL_PLACE_TCL = $(TBS_FLOW)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TBS_FLOW)/post_detail_place.tcl

# CLOCK TREE

# The kit's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TBS_FLOW)/post_cts.tcl
# How far ahead of the mean register arrival the SRAM clock pins are taken
# (flow/sram_early.tcl). Run 015c's worst input setup slack at the SRAMs was
# 3.41 ns, and the read path held the worst slack after the tree.
export TBS_SRAM_CLOCK_EARLY = 0.8
# Setup margin of the repair after the tree (flow/post_cts.tcl).
export TBS_CTS_SETUP_MARGIN = 0.2
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# ROUTING AND FILL

export PRE_GLOBAL_ROUTE_TCL = $(TBS_FLOW)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TBS_FLOW)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(TBS_FLOW)/pre_detail_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# The first full passes allow congestion, so that detailed routing runs and
# shows what is left however the global route ends (run 011 overflowed over
# the SRAMs and in the notch).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 10 -allow_congestion -verbose
export ADDITIONAL_GDS = $(TBS_SRAM_DIR)/gds/$(TBS_SRAM).gds

# ECO

# Setup margin of the repair on the routed database, whose parasitics are
# scaled to sign-off's maximum RC. Run 015c's stages spread over 0.838 ns
# (the filter stage s1 at +0.173 ns, s7 at +1.011 ns) against the
# stage-balance target of 0.8 ns, so the margin lifts the filter stage well
# past the sign-off limit. The repair sizes cells and takes the changed nets'
# parasitics from placement, which came out optimistic: on run 016b a margin
# of 0.2 ns read +0.221 ns on that estimate and -0.037 ns once routed and
# extracted, and 0.4 ns read +0.332 ns and +0.243 ns (run 016b2).
export TBS_ECO_SETUP_MARGIN = 0.4
# Hold margin of both ECO rounds. The new hold buffers' wires are estimated
# from placement until they are routed: run 016b2's rounds met 0.05 ns on that
# estimate and read +0.043 ns (functional) and +0.033 ns (shift) once
# extracted, and sign-off read +0.030 ns at the fast corner.
export TBS_ECO_HOLD_MARGIN = 0.1

# FINAL

export PRE_FINAL_REPORT_TCL = $(TBS_FLOW)/pre_final_report.tcl
