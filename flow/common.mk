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
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/mcs_pkg.sv \
                        $(filter-out %/mcs_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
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
# Later stages
# ============================================================================
export GDS_ALLOW_EMPTY     = fake.*
export SKIP_REPORT_METRICS = 1
