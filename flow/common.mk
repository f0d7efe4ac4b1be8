# ============================================================================
# common.mk : ORFS settings shared by every level
# ============================================================================
FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM        = asap7
export DESIGN_NICKNAME = $(DESIGN_NAME)

# ============================================================================
# Synthesis
# ============================================================================
# A partition reads the files of its own sign-off design, so that a change
# elsewhere in the RTL does not synthesize it again.
LEVEL_DESIGN = $(wildcard $(PROJECT_DIR)/designs/$(DESIGN_NAME).json)
LEVEL_FILES  = $(if $(LEVEL_DESIGN),$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(LEVEL_DESIGN)))

export VERILOG_FILES ?= $(if $(LEVEL_FILES),$(addprefix $(PROJECT_DIR)/,$(LEVEL_FILES)), \
                        $(PROJECT_DIR)/rtl/mcs_pkg.sv \
                        $(filter-out %/mcs_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))))
export SDC_FILE       = $(PROJECT_DIR)/constraints/$(DESIGN_NAME)/$(DESIGN_NAME).sdc

export SYNTH_HDL_FRONTEND     = slang
# The age matrix loops run 64 by 64, above slang's default unroll limit.
export SYNTH_SLANG_ARGS       = --unroll-limit=100000
export ASAP7_USE_VT           = LVT SLVT
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1111

# No full-adder map and no ABC pass inside 'synth', so that the flow's own
# ABC run maps every gate for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# ============================================================================
# Corners
# ============================================================================
# The fakeram views are typical only and serve both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ============================================================================
# Floorplan
# ============================================================================
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

export MCS_PLAN            = $(FLOW_DIR)/$(DESIGN_NAME)/plan.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/scripts/footprint.tcl
export PDN_TCL             = $(FLOW_DIR)/scripts/pdn.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scripts/scan_swap.tcl

# ============================================================================
# Placement
# ============================================================================
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scripts/post_gpl.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/scripts/place_repair.tcl
export SETUP_SLACK_MARGIN     = 0
export TNS_END_PERCENT        = 100

# ============================================================================
# Clock tree
# ============================================================================
# The tree is built without repair. The hook hangs the SRAMs on it, reads the
# constraints again with the tree built, and repairs setup and hold at both
# corners. SDC_FILE is not set in that stage, so the path goes under a name
# of its own.
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/cts_post.tcl
export MCS_SDC_FILE           = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1

# The top's flat timing reads hold inside a partition 4 to 6 ps worse than
# the partition alone, and detailed routing took another 4 ps from the
# margin that repair left at global routing. A margin of 6 ps ended at
# 1.8 ps in the routed queue scheduler.
export HOLD_SLACK_MARGIN      = 10

# Leaves of up to 20 registers within 30 um take a third fewer buffers
# than the automatic clustering, at the same insertion delay. Leaves of 40
# within 40 um took fewer still, but their routed clock-pin slew reached
# 72 ps at the typical corner, over the 60 ps limit. The tree builder's
# dummy loads are left out: each took a full leaf past the fanout limit.
# CTS_ARGS replaces the flow's own arguments, so they are repeated here.
#
# Clock gates are sinks of the tree's macro net, whose default clusters
# reach 94 um across. Their feeds were then cut into 25 um pieces after the
# tree was balanced, which set port registers up to 66 ps from the mean
# arrival in the queue scheduler (run 11). Clusters of four gates within
# 25 um need no cutting, and the balanced tree is left as built.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -buf_list BUFx12_ASAP7_75t_L \
                  -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
                  -macro_clustering_size 4 -macro_clustering_max_diameter 25 \
                  -dont_use_dummy_load

# ============================================================================
# Electrical repair
# ============================================================================
# Routed wires are longer than their estimates: with no margin, a routed
# queue scheduler had four pins at 373 ps against the 320 ps limit.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ============================================================================
# Routing
# ============================================================================
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_post.tcl

# Decap cells carry M1 shapes and are placed after detailed routing, where
# they can break spacing to the wires, so the rows get plain filler.
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

# ============================================================================
# Final stage
# ============================================================================
export GDS_ALLOW_EMPTY     = fake.*
export SKIP_REPORT_METRICS = 1
