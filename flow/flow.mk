# ============================================================================
# flow.mk : partition flow from synthesis through placement
# ============================================================================
FLOW_MK := $(lastword $(MAKEFILE_LIST))

LEVEL     ?= mcs_qsched
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD_ROOT ?= build

LEVEL_BUILD   = $(BUILD_ROOT)/$(LEVEL)
LEVEL_RESULTS = $(LEVEL_BUILD)/results/asap7/$(LEVEL)/base
LEVEL_OBJECTS = $(LEVEL_BUILD)/objects/asap7/$(LEVEL)/base
LEVEL_SDC     = constraints/$(LEVEL)/$(LEVEL).sdc

# The platform sets DONT_USE_CELLS itself, so its list goes on the command
# line with DFFHQx4 added, which has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/$(LEVEL)/config.mk \
       WORK_HOME=$(abspath $(LEVEL_BUILD)) \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(DONT_USE)' \
       $(if $(RTL_FILES),VERILOG_FILES='$(RTL_FILES)')

STAGE = python3 flow/stage.py --work $(LEVEL_BUILD) --objects $(LEVEL_OBJECTS) --orfs "$(ORFS)"

# OpenROAD with the level's resolved flow settings in its environment
OPENROAD_IN_FLOW = bash -c 'source $(LEVEL_OBJECTS)/vars.sh && exec openroad -no_splash -threads $(NUM_CORES) -exit "$$0"'

# ============================================================================
# Stages
# ============================================================================
.PHONY: flow-synth flow-floorplan flow-gpl flow-check-gpl flow-place

flow-synth:
	$(STAGE) synth --orfs-stage synth --outputs $(LEVEL_RESULTS)/1_synth.odb -- \
	  $(ORFS) do-yosys-canonicalize do-yosys do-1_synth

flow-floorplan: flow-synth
	$(STAGE) floorplan --after synth --orfs-stage floorplan --files flow/$(LEVEL)/plan.tcl flow/scripts/macros.tcl flow/scripts/pins.tcl --outputs $(LEVEL_RESULTS)/2_floorplan.odb -- \
	  $(ORFS) do-floorplan

flow-gpl: flow-floorplan
	$(STAGE) gpl --after floorplan --orfs-stage place --files flow/scripts/scan_stitch.tcl --outputs $(LEVEL_RESULTS)/3_3_place_gp.odb -- \
	  $(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Fails on an unconstrained endpoint, an SDC name that matches nothing, an
# illegal macro or an unconnected supply.
flow-check-gpl: flow-gpl
	$(STAGE) check-gpl --after gpl --files flow/scripts/check_gpl.tcl $(LEVEL_SDC) -- \
	  env CHECK_ODB=$(LEVEL_RESULTS)/3_3_place_gp.odb $(OPENROAD_IN_FLOW) flow/scripts/check_gpl.tcl

flow-place: flow-check-gpl
	$(STAGE) place --after check-gpl --orfs-stage place --outputs $(LEVEL_RESULTS)/3_place.odb -- \
	  $(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# ============================================================================
# Checks and pictures of the placed level
# ============================================================================
.PHONY: flow-vars flow-check-floorplan flow-check-floorplan-bad flow-report flow-picture

CHECK_STAGE ?= 3_place

# the level's resolved settings, for OPENROAD_IN_FLOW
flow-vars:
	$(ORFS) vars > /dev/null

flow-check-floorplan: flow-vars
	env CHECK_ODB=$(LEVEL_RESULTS)/$(CHECK_STAGE).odb $(OPENROAD_IN_FLOW) scripts/check_floorplan.tcl

# A settings file with M7 as the top routing layer must fail the check.
flow-check-floorplan-bad: flow-vars
	! env CHECK_ODB=$(LEVEL_RESULTS)/$(CHECK_STAGE).odb CHECK_SETTINGS=tests/cases/floorplan_wrong_layer.tcl \
	  $(OPENROAD_IN_FLOW) scripts/check_floorplan.tcl > $(LEVEL_BUILD)/check_floorplan_bad.log 2>&1
	grep "FLOORPLAN FAIL routing" $(LEVEL_BUILD)/check_floorplan_bad.log

flow-report: flow-vars
	env REPORT_ODB=$(LEVEL_RESULTS)/3_place.odb $(OPENROAD_IN_FLOW) flow/scripts/report_placed.tcl \
	  | tee $(LEVEL_BUILD)/placed_report.txt

# The layout view skips cells under a pixel, so the picture is drawn large,
# then scaled and cut to 32 colours to stay well under 200 kB.
flow-picture: flow-vars
	env PICTURE_ODB=$(LEVEL_RESULTS)/3_place.odb PICTURE_PNG=$(LEVEL_BUILD)/$(LEVEL)_placed_full.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_IN_FLOW) flow/scripts/picture.tcl
	convert $(LEVEL_BUILD)/$(LEVEL)_placed_full.png -resize 600x -colors 32 png8:$(LEVEL_BUILD)/$(LEVEL)_placed.png
	test $$(stat -c %s $(LEVEL_BUILD)/$(LEVEL)_placed.png) -lt 200000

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
