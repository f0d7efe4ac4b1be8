# ============================================================================
# top.mk : top-level flow to GDS, and its checks
# ============================================================================
TOP_MK := $(lastword $(MAKEFILE_LIST))
include $(dir $(TOP_MK))views.mk

TOP_CORES   ?= 8
TOP_RESULTS  = $(VIEW_ROOT)/mcs_top/results/asap7/mcs_top/base
TOP_SIGNOFF  = $(VIEW_ROOT)/signoff

# The partition flow's stages, run on the top, routing too on TOP_CORES.
# The top reads the partitions' views and GDS from the same root that
# views-partitions writes them to.
TOP_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk LEVEL=mcs_top NUM_CORES=$(TOP_CORES) ROUTE_CORES=$(TOP_CORES) \
           MCS_VIEW_ROOT=$(abspath $(VIEW_ROOT))

# ============================================================================
# Stages
# ============================================================================
# Synthesis needs the partitions' LEFs, which the database takes in, so the
# views come first. top-netlist stops after Yosys and needs no view.
.PHONY: top-netlist top-netlist-stage top-synth top-floorplan top-gpl top-check-gpl top-place \
        top-cts top-grt top-route top-final top-all

top-netlist:
	$(MAKE) --no-print-directory -f flow/flow.mk -f $(TOP_MK) LEVEL=mcs_top NUM_CORES=$(TOP_CORES) top-netlist-stage

# with the partition flow's settings in scope
top-netlist-stage:
	$(STAGE) netlist --orfs-stage synth --outputs $(LEVEL_RESULTS)/1_2_yosys.v -- \
	  $(ORFS) do-yosys-canonicalize do-yosys

top-synth: views-partitions
	$(TOP_FLOW) flow-synth

top-floorplan: top-synth
	$(TOP_FLOW) flow-floorplan

top-gpl: top-floorplan
	$(TOP_FLOW) flow-gpl

top-check-gpl: top-gpl
	$(TOP_FLOW) flow-check-gpl

top-place: top-check-gpl
	$(TOP_FLOW) flow-place

top-cts: top-place
	$(TOP_FLOW) flow-cts

top-grt: top-cts
	$(TOP_FLOW) flow-grt

top-route: top-grt
	$(TOP_FLOW) flow-route

top-final: top-route
	$(TOP_FLOW) flow-final

top-all: top-final

# ============================================================================
# Reports, picture and early sign-off
# ============================================================================
.PHONY: top-report top-picture top-early top-early-netlist

top-report:
	$(TOP_FLOW) flow-report

# drawn at 6,000 pixels and scaled to 1,600, which stays well under 200 kB
TOP_PICTURE_STAGE ?= 3_place

top-picture:
	$(TOP_FLOW) flow-vars
	env PICTURE_ODB=$(TOP_RESULTS)/$(TOP_PICTURE_STAGE).odb PICTURE_PNG=$(VIEW_ROOT)/mcs_top/mcs_top_$(TOP_PICTURE_STAGE)_full.png QT_QPA_PLATFORM=offscreen \
	  bash -c 'source $(VIEW_ROOT)/mcs_top/objects/asap7/mcs_top/base/vars.sh && exec openroad -no_splash -threads $(TOP_CORES) -exit "$$0"' flow/mcs_top/picture.tcl
	convert $(VIEW_ROOT)/mcs_top/mcs_top_$(TOP_PICTURE_STAGE)_full.png -resize 1600x -colors 64 png8:$(VIEW_ROOT)/mcs_top/mcs_top_$(TOP_PICTURE_STAGE).png
	test $$(stat -c %s $(VIEW_ROOT)/mcs_top/mcs_top_$(TOP_PICTURE_STAGE).png) -lt 200000

top-early:
	signoff run signoff/mcs_top.toml --early $(TOP_RESULTS)/3_place.odb --out $(TOP_SIGNOFF)/top-early -j 4

top-early-netlist:
	signoff run signoff/mcs_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(TOP_SIGNOFF)/top-early-netlist -j 4
