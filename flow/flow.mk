# ============================================================================
# flow.mk : partition flow from synthesis to GDS
# ============================================================================
FLOW_MK := $(lastword $(MAKEFILE_LIST))

LEVEL       ?= mcs_qsched
NUM_CORES   ?= 4
ROUTE_CORES ?= 8
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME

BUILD_ROOT ?= build

LEVEL_BUILD   = $(BUILD_ROOT)/$(LEVEL)
LEVEL_RESULTS = $(LEVEL_BUILD)/results/asap7/$(LEVEL)/base
LEVEL_OBJECTS = $(LEVEL_BUILD)/objects/asap7/$(LEVEL)/base
LEVEL_SDC     = constraints/$(LEVEL)/$(LEVEL).sdc

# a level's flow-only additions to its constraints, where it has any
LEVEL_FLOW_SDC = $(wildcard constraints/$(LEVEL)/$(LEVEL)_flow.sdc)

# The platform sets DONT_USE_CELLS itself, so its list goes on the command
# line with DFFHQx4 added, which has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
       WORK_HOME=$(abspath $(LEVEL_BUILD)) \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(DONT_USE)' \
       $(if $(RTL_FILES),VERILOG_FILES='$(RTL_FILES)')

# Routing runs on more threads; the thread count is no input of a stage.
ORFS_ROUTE = $(subst NUM_CORES=$(NUM_CORES),NUM_CORES=$(ROUTE_CORES),$(ORFS))

# The clock-tree stage runs on one thread at every level. On four threads
# the queue scheduler's stage wrote one of two databases from the same
# placement (4 of 6 trials the second, with address randomization on or off),
# on one thread the first in 9 of 9; the front end's was the same on one
# and on four threads (record r19).
CTS_CORES ?= 1
ORFS_CTS = $(subst NUM_CORES=$(NUM_CORES),NUM_CORES=$(CTS_CORES),$(ORFS))

STAGE = python3 flow/stage.py --work $(LEVEL_BUILD) --objects $(LEVEL_OBJECTS) --orfs "$(ORFS)"

# OpenROAD with the level's resolved flow settings in its environment
OPENROAD_IN_FLOW = bash -c 'source $(LEVEL_OBJECTS)/vars.sh && exec openroad -no_splash -threads $(NUM_CORES) -exit "$$0"'

# ============================================================================
# Stages
# ============================================================================
.PHONY: flow-synth flow-floorplan flow-gpl flow-check-gpl flow-place flow-cts flow-grt flow-route flow-final flow-all

flow-synth:
	$(STAGE) synth --orfs-stage synth --outputs $(LEVEL_RESULTS)/1_synth.odb -- \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

flow-floorplan: flow-synth
	$(STAGE) floorplan --after synth --orfs-stage floorplan --files flow/$(LEVEL)/plan.tcl flow/scripts/macros.tcl flow/scripts/pins.tcl --outputs $(LEVEL_RESULTS)/2_floorplan.odb -- \
	  $(ORFS) do-floorplan

flow-gpl: flow-floorplan
	$(STAGE) gpl --after floorplan --orfs-stage place --files flow/scripts/port_registers.tcl flow/scripts/scan_stitch.tcl --outputs $(LEVEL_RESULTS)/3_3_place_gp.odb -- \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Fails on an unconstrained endpoint, an SDC name that matches nothing, an
# illegal macro or an unconnected supply.
flow-check-gpl: flow-gpl
	$(STAGE) check-gpl --after gpl --files flow/scripts/check_gpl.tcl $(LEVEL_SDC) -- \
	  env CHECK_ODB=$(LEVEL_RESULTS)/3_3_place_gp.odb $(OPENROAD_IN_FLOW) flow/scripts/check_gpl.tcl

flow-place: flow-check-gpl
	$(STAGE) place --after check-gpl --orfs-stage place --outputs $(LEVEL_RESULTS)/3_place.odb -- \
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# MCS_TREE_ORIENT_<level> names a file of instance orientations that the
# tree stage sets after its mirroring step (cts_post.tcl), to build the
# level on a chosen one of the stage's outcomes; none is set in the flow
# (record r20). The file counts in the tree stage's hash alone, and the
# MCS_ name keeps the setting out of every other stage's.
TREE_ORIENT = $(MCS_TREE_ORIENT_$(LEVEL))

flow-cts: flow-place
	$(STAGE) cts --after place --orfs-stage cts --files $(LEVEL_SDC) $(LEVEL_FLOW_SDC) $(LEVEL_TCL_LIBS) $(TREE_ORIENT) --outputs $(LEVEL_RESULTS)/4_cts.odb -- \
	  env MCS_TREE_ORIENT=$(if $(TREE_ORIENT),$(abspath $(TREE_ORIENT))) $(ORFS_CTS) do-4_1_cts do-4_cts

# The tree stage alone on a level's placement, outside the stage chain and
# its stamps, for trials on one placement (flow/tree_trial.sh, record r20).
.PHONY: flow-cts-trial
flow-cts-trial:
	env MCS_TREE_ORIENT=$(if $(TREE_ORIENT),$(abspath $(TREE_ORIENT))) $(ORFS_CTS) do-4_1_cts

# Judged here: overflow and slack on the global routes.
flow-grt: flow-cts
	$(STAGE) grt --after cts --orfs-stage grt --files $(LEVEL_TCL_LIBS) --outputs $(LEVEL_RESULTS)/5_1_grt.odb -- \
	  $(ORFS_ROUTE) do-5_1_grt

flow-route: flow-grt
	$(STAGE) route --after grt --orfs-stage route --outputs $(LEVEL_RESULTS)/5_route.odb -- \
	  $(ORFS_ROUTE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The routed databases of the queue scheduler and the top get
# threshold-voltage swaps on their extracted parasitics, for setup and for
# pins near the slew limit (run 15 ended at -5.9 ps of setup and one pin at
# 325 ps at SS), and the split buffers of global routing their supply
# connections. The routes stay, and the final report and GDS are written
# again from it.
ECO_SCRIPT = $(if $(filter mcs_qsched mcs_top,$(LEVEL)),flow/scripts/eco_vt.tcl)

# The top then moves its delay chains between LVT and SLVT to bring its
# register branches back together on the extracted routes.
ECO_SKEW_SCRIPT = $(if $(filter mcs_top,$(LEVEL)),flow/mcs_top/eco_skew.tcl)

# Last, the top repairs hold on the extracted routes, since the branch step
# moves register branches after the last hold repair (run 36), and routes
# only the new buffers.
ECO_HOLD_SCRIPT = $(if $(filter mcs_top,$(LEVEL)),flow/mcs_top/eco_hold.tcl)

# Tcl that a level's hooks source, which the stages' hashes would miss
LEVEL_TCL_LIBS = $(if $(filter mcs_top,$(LEVEL)),flow/mcs_top/clock_branches.tcl flow/scripts/grt_post.tcl) \
                 $(if $(filter mcs_qsched,$(LEVEL)),flow/scripts/cts_post.tcl)

flow-final: flow-route
	$(STAGE) final --after route --orfs-stage final --files $(ECO_SCRIPT) $(ECO_SKEW_SCRIPT) $(ECO_HOLD_SCRIPT) $(LEVEL_TCL_LIBS) --outputs $(LEVEL_RESULTS)/6_final.odb $(LEVEL_RESULTS)/6_final.gds -- \
	  $(MAKE) --no-print-directory -f $(FLOW_MK) LEVEL=$(LEVEL) BUILD_ROOT=$(BUILD_ROOT) NUM_CORES=$(NUM_CORES) flow-final-steps

.PHONY: flow-final-steps

flow-final-steps:
	$(ORFS) do-finish do-gds
ifneq ($(ECO_SCRIPT),)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco
	grep -q "FLW-0992" $(LEVEL_BUILD)/logs/asap7/$(LEVEL)/base/6_eco.log
ifneq ($(ECO_SKEW_SCRIPT),)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(ECO_SKEW_SCRIPT) RUN_LOG_NAME_STEM=6_eco_skew
	grep -q "FLW-0998" $(LEVEL_BUILD)/logs/asap7/$(LEVEL)/base/6_eco_skew.log
endif
ifneq ($(ECO_HOLD_SCRIPT),)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$(ECO_HOLD_SCRIPT) RUN_LOG_NAME_STEM=6_eco_hold
	grep -q "FLW-098[14]" $(LEVEL_BUILD)/logs/asap7/$(LEVEL)/base/6_eco_hold.log
endif
	$(ORFS) do-6_report do-gds
endif

flow-all: flow-final

# ============================================================================
# Checks, reports and pictures of a level
# ============================================================================
.PHONY: flow-vars flow-check-floorplan flow-check-floorplan-bad flow-report flow-picture

CHECK_STAGE   ?= 3_place
REPORT_STAGE  ?= 3_place
PICTURE_STAGE ?= 3_place

# the level's resolved settings, for OPENROAD_IN_FLOW, written under the
# lock that the stages take for the same file
flow-vars:
	mkdir -p $(LEVEL_OBJECTS)
	flock $(LEVEL_OBJECTS)/vars.lock $(ORFS) vars > /dev/null

flow-check-floorplan: flow-vars
	env CHECK_ODB=$(LEVEL_RESULTS)/$(CHECK_STAGE).odb $(OPENROAD_IN_FLOW) scripts/check_floorplan.tcl

# A settings file with M7 as the top routing layer must fail the check.
flow-check-floorplan-bad: flow-vars
	! env CHECK_ODB=$(LEVEL_RESULTS)/$(CHECK_STAGE).odb CHECK_SETTINGS=tests/cases/floorplan_wrong_layer.tcl \
	  $(OPENROAD_IN_FLOW) scripts/check_floorplan.tcl > $(LEVEL_BUILD)/check_floorplan_bad.log 2>&1
	grep "FLOORPLAN FAIL routing" $(LEVEL_BUILD)/check_floorplan_bad.log

flow-report: flow-vars
	env REPORT_ODB=$(LEVEL_RESULTS)/$(REPORT_STAGE).odb REPORT_STAGE=$(REPORT_STAGE) REPORT_DIR=$(LEVEL_BUILD) \
	  $(OPENROAD_IN_FLOW) flow/scripts/report_stage.tcl | tee $(LEVEL_BUILD)/report_$(REPORT_STAGE).txt

# The layout view skips cells under a pixel, so the picture is drawn large,
# then scaled and cut to 32 colours to stay well under 200 kB.
flow-picture: flow-vars
	env PICTURE_ODB=$(LEVEL_RESULTS)/$(PICTURE_STAGE).odb PICTURE_PNG=$(LEVEL_BUILD)/$(LEVEL)_$(PICTURE_STAGE)_full.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD_IN_FLOW) flow/scripts/picture.tcl
	convert $(LEVEL_BUILD)/$(LEVEL)_$(PICTURE_STAGE)_full.png -resize 600x -colors 32 png8:$(LEVEL_BUILD)/$(LEVEL)_$(PICTURE_STAGE).png
	test $$(stat -c %s $(LEVEL_BUILD)/$(LEVEL)_$(PICTURE_STAGE).png) -lt 200000

# ============================================================================
# Continuous integration
# ============================================================================
# The flow through global placement and its checks, then the floorplan check
# on the globally placed database, which it legalises in memory.
.PHONY: flow-ci

flow-ci: flow-check-gpl
	$(MAKE) -f $(FLOW_MK) LEVEL=$(LEVEL) CHECK_STAGE=3_3_place_gp flow-check-floorplan flow-check-floorplan-bad

# ============================================================================
# Named targets
# ============================================================================
qsched-%:
	$(MAKE) -f $(FLOW_MK) LEVEL=mcs_qsched flow-$*

frontend-%:
	$(MAKE) -f $(FLOW_MK) LEVEL=mcs_frontend flow-$*
