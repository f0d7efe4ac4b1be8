# ============================================================================
# Makefile : Pontedera-MCS build, checks and sign-off
# ============================================================================
SHELL     := /bin/bash
NUM_CORES ?= 4
FLOW      := $(MAKE) --no-print-directory -f flow/flow.mk NUM_CORES=$(NUM_CORES)

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SRAM_MODELS := tb/models/mcs_sram_fault_pkg.sv tb/models/asap7_icg.sv \
               tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv \
               tb/models/fakeram7_256x32.sv tb/models/fakeregfile_64x64.sv

include flow/scan.mk
include flow/cells.mk

.PHONY: help ci model xcheck proofs proofs-bad signoff place synth handoff checks maps flat bist-gl

help:
	@echo "make ci        checks of every landing (the CI entry)"
	@echo "make place     every partition through placement"
	@echo "make xcheck    four-state check of control outputs after reset (Icarus)"
	@echo "make proofs    proofs that the listed surviving mutants keep the behaviour"
	@echo "make scan      shift simulation through every scan chain of the final netlists"
	@echo "make bist-gl   BIST over the ring on the final netlists of all levels together"
	@echo "make checks    own target checks of every routed level, each with its failing cases"
	@echo "make maps      scan-chain map and map of SRAMs to BIST controllers, under build/maps"
	@echo "make flat      flat timing and clock report of all levels, every mode at SS and FF"
	@echo "make cells     cells of each level by unit and by placement step, into doc/cells.rst"
	@echo "make model     Murphi models of the protocol (outside CI)"
	@echo "make signoff   every level from a clean checkout, then signoff and the own checks"
	@echo "make handoff RUN=N  hand-off views, an SDC of each mode and MANIFEST.csv under build/handoff"

# ============================================================================
# Continuous integration
# ============================================================================
ci:
	scripts/ci.sh

# ============================================================================
# Protocol models
# ============================================================================
model:
	$(MAKE) -C model

# ============================================================================
# Four-state reset check
# ============================================================================
xcheck:
	mkdir -p build/xcheck
	iverilog -g2012 -o build/xcheck/xcheck.vvp -s mcs_xcheck_tb \
	  $(SRAM_MODELS) $(RTL_FILES) tests/xcheck/mcs_xcheck_tb.sv 2> build/xcheck/compile.log
	vvp -n build/xcheck/xcheck.vvp | tee build/xcheck/run.log
	grep -q "^XCHECK PASS" build/xcheck/run.log

# ============================================================================
# Mutant proofs
# ============================================================================
# proofs-bad passes when every change of tests/cases/mutant_proof_cases.json
# is found different from the RTL.
proofs:
	python3 scripts/mutant_proof.py --out build/proofs

proofs-bad:
	python3 scripts/mutant_proof.py --out build/proofs --bad

# ============================================================================
# Own target checks and hand-off maps
# ============================================================================
checks:
	$(MAKE) --no-print-directory -f flow/checks.mk checks

maps:
	$(MAKE) --no-print-directory -f flow/checks.mk maps

# ============================================================================
# BIST on the final netlists
# ============================================================================
bist-gl:
	$(MAKE) --no-print-directory -f flow/bist.mk bist-gl

# ============================================================================
# Flat timing
# ============================================================================
# Reads each level's netlist and parasitics from its sign-off run.
flat:
	$(MAKE) --no-print-directory -f flow/flat.mk flat

# ============================================================================
# Implementation
# ============================================================================
synth:
	$(FLOW) LEVEL=mcs_qsched flow-synth
	$(FLOW) LEVEL=mcs_frontend flow-synth

place:
	$(FLOW) LEVEL=mcs_qsched flow-place
	$(FLOW) LEVEL=mcs_frontend flow-place

# ============================================================================
# Full build and sign-off
# ============================================================================
# Every level from a clean checkout to GDS, the top on the partitions' final
# views, a sign-off run of each level in its own folder, then the project's
# own checks. Every step runs even after a failure, and any failure fails.
LEVELS := mcs_qsched mcs_frontend mcs_top
PARTITIONS := mcs_qsched mcs_frontend

# Each run compares its main figures with runs/signoff.csv, which a run of
# its own with --record writes after a change of the design.
# SIGNOFF_FLAGS=--record makes the three runs of make signoff write it.
SIGNOFF_FLAGS ?=
# Threads of each sign-off run. A partition's run overlaps the top's flow
# (TOP_CORES, 8), so 3 + 3 + 8 fill 15 cores without oversubscribing them.
SIGNOFF_JOBS ?= 3
TOP_SIGNOFF_JOBS ?= 8

OWN_CHECKS := xcheck proofs proofs-bad model scan scan-bad checks maps flat bist-gl

.PHONY: signoff signoff-levels $(addprefix flow-,$(PARTITIONS)) top-build $(addprefix signoff-,$(LEVELS))

# The partitions build side by side. Each one's sign-off run starts when it
# reaches GDS, the top's flow when both have, and the top's sign-off run when
# the top has. The own checks read those runs' parasitics, so they follow.
signoff:
	status=0; \
	$(MAKE) --no-print-directory -j 4 -k signoff-levels || status=1; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	$(MAKE) --no-print-directory -f flow/flat.mk flat-bad || status=1; \
	$(MAKE) --no-print-directory -f flow/bist.mk bist-gl-bad || status=1; \
	exit $$status

signoff-levels: $(addprefix signoff-,$(LEVELS))

# -j1: a flow names several goals in one call, which must run in turn.
$(addprefix flow-,$(PARTITIONS)): flow-%:
	$(FLOW) -j1 LEVEL=$* flow-all

top-build: $(addprefix flow-,$(PARTITIONS))
	$(MAKE) --no-print-directory -j1 -f flow/top.mk VIEW_STAGE=6_final top-final

signoff-mcs_qsched: flow-mcs_qsched
signoff-mcs_frontend: flow-mcs_frontend
$(addprefix signoff-,$(PARTITIONS)):
	signoff run signoff/$(subst signoff-,,$@).toml --out build/signoff/$(subst signoff-,,$@) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-mcs_top: top-build
	signoff run signoff/mcs_top.toml --out build/signoff/mcs_top -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# ============================================================================
# Hand-off views
# ============================================================================
# GDS, LEF, Liberty, netlist, SPEF and IR reports of every level, an SDC of
# each mode, the maps and the flat timing reports under HANDOFF_DIR, with
# MANIFEST.csv. RUN names the run of runs/runs.rst that they come from. A
# view that the build has not made stops this target with its name.
HANDOFF_DIR ?= build/handoff

handoff:
	$(MAKE) --no-print-directory -f flow/handoff.mk HANDOFF_DIR=$(HANDOFF_DIR) RUN=$(RUN) handoff
