# ============================================================================
# flat.mk : flat timing and clock report across the levels
# ============================================================================
FLAT_MK := $(lastword $(MAKEFILE_LIST))
include $(dir $(FLAT_MK))mcs_top/config.mk

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
include $(PLATFORM_DIR)/config.mk

FLAT_THREADS ?= 2
FLAT_REPORTS ?= build/flat
FLAT_MODES   ?= func bist shift
FLAT_CORNERS ?= SS FF

# Sign-off run folders of each level
FLAT_TOP_RUN      ?= build/signoff/mcs_top
FLAT_FRONTEND_RUN ?= build/signoff/mcs_frontend
FLAT_QSCHED_RUN   ?= build/signoff/mcs_qsched

FLAT_TOP    ?= mcs_top
FLAT_SDC    ?= constraints/mcs_top/mcs_top.sdc
FLAT_BLOCKS ?= mcs_frontend $(FLAT_FRONTEND_RUN) mcs_qsched $(FLAT_QSCHED_RUN)

# top: the top's port delays count from the register that its own sign-off
# chose. all lets every level's registers into the choice, which must fail.
FLAT_PORT_REFERENCE ?= top

# ============================================================================
# Liberty
# ============================================================================
# The flow's slow and fast lists, with the SRAMs' typical views at both
# corners. OpenSTA passes no clock edge through an ICG whose ENA or SE is
# held high under the arc's when condition, so the gated registers would go
# untimed in shift mode. Run-time copies of the sequential libraries drop
# that condition.
FLAT_LIBERTY_DIR = $(FLAT_REPORTS)/liberty
flat_liberty     = $(call flat_unique,$(foreach file,$(1),$(if $(findstring _SEQ_,$(file)),$(FLAT_LIBERTY_DIR)/$(notdir $(file)),$(file))) $(ADDITIONAL_LIBS))

# The platform's lists name the second threshold voltage's files twice.
flat_unique = $(if $(1),$(firstword $(1)) $(call flat_unique,$(filter-out $(firstword $(1)),$(1))))

FLAT_LIBERTY_SS = $(call flat_liberty,$(WC_NLDM_LIB_FILES))
FLAT_LIBERTY_FF = $(call flat_liberty,$(BC_NLDM_LIB_FILES))

$(FLAT_LIBERTY_DIR)/%.lib: $(LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@
	test $$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $<) -gt $$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $@)

# ============================================================================
# Development inputs
# ============================================================================
# A netlist and placement-estimated parasitics of an unrouted top, for runs
# with FLAT_DEVELOPMENT = 1 until the top has a sign-off run of its own.
FLAT_DEVELOPMENT_ODB ?= build/mcs_top/results/asap7/mcs_top/base/4_cts.odb
FLAT_DEVELOPMENT_DIR ?= $(FLAT_REPORTS)/development

.PHONY: flat-development-inputs

flat-development-inputs:
	mkdir -p $(FLAT_DEVELOPMENT_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) FLAT_ODB=$(FLAT_DEVELOPMENT_ODB) FLAT_LIBERTY='$(SLOW_LIB_FILES)' \
	    FLAT_NETLIST=$(FLAT_DEVELOPMENT_DIR)/mcs_top.v \
	    FLAT_ESTIMATE_SPEF=$(FLAT_DEVELOPMENT_DIR)/mcs_top_estimate.spef \
	  openroad -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_netlist.tcl

# ============================================================================
# Flat timing
# ============================================================================
# One session for each mode and corner. FLAT_EXTRA_SDC names files read
# after the top's constraints. FLAT_DEVELOPMENT = 1 accepts a missing top
# SPEF, or FLAT_TOP_SPEF and FLAT_TOP_NETLIST from elsewhere, and its result
# lines never read FLAT PASS.
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

.PHONY: flat $(addprefix flat-,$(FLAT_RUNS))

# Every mode and corner runs even after a failure, and any failure fails.
flat: $(FLAT_LIBERTY_SS) $(FLAT_LIBERTY_FF)
	status=0; \
	for run in $(FLAT_RUNS); do \
	  $(MAKE) --no-print-directory -f $(FLAT_MK) flat-$$run || status=1; \
	done; \
	cat $(foreach run,$(FLAT_RUNS),$(FLAT_REPORTS)/$(run).result) > $(FLAT_REPORTS)/result.txt; \
	cat $(FLAT_REPORTS)/clocks_*.txt > $(FLAT_REPORTS)/clocks.txt; \
	exit $$status

# A run passes only on its own PASS line and a zero exit.
$(addprefix flat-,$(FLAT_RUNS)): flat-%: $(FLAT_LIBERTY_SS) $(FLAT_LIBERTY_FF)
	mkdir -p $(FLAT_REPORTS)
	rm -f $(FLAT_REPORTS)/$*.result
	env FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	    FLAT_LIBERTY='$(FLAT_LIBERTY_$(word 2,$(subst _, ,$*)))' \
	    FLAT_REPORTS=$(FLAT_REPORTS) FLAT_TOP=$(FLAT_TOP) FLAT_SDC=$(FLAT_SDC) \
	    FLAT_TOP_RUN=$(FLAT_TOP_RUN) FLAT_BLOCKS='$(FLAT_BLOCKS)' FLAT_CLOCK_REPORT=1 \
	    FLAT_PORT_REFERENCE=$(FLAT_PORT_REFERENCE) \
	  sta -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl > $(FLAT_REPORTS)/$*.log 2>&1; \
	  status=$$?; \
	  grep -h '^FLAT' $(FLAT_REPORTS)/$*.log > $(FLAT_REPORTS)/$*.result \
	    || echo "FLAT FAIL $*: no result line, see $(FLAT_REPORTS)/$*.log" > $(FLAT_REPORTS)/$*.result; \
	  cat $(FLAT_REPORTS)/$*.result; \
	  test $$status -eq 0 && grep -q '^FLAT \(DEVELOPMENT \)\?PASS' $(FLAT_REPORTS)/$*.result

# A setup uncertainty of 600 ps must fail the functional mode at SS, and a
# port reference chosen among every level's registers must fail at FF.
.PHONY: flat-bad

flat-bad:
	! $(MAKE) --no-print-directory -f $(FLAT_MK) FLAT_EXTRA_SDC=tests/cases/flat_tight_clock.sdc \
	  FLAT_REPORTS=$(FLAT_REPORTS)/bad flat-func_SS
	grep "^FLAT FAIL func SS" $(FLAT_REPORTS)/bad/func_SS.result
	! $(MAKE) --no-print-directory -f $(FLAT_MK) FLAT_PORT_REFERENCE=all \
	  FLAT_REPORTS=$(FLAT_REPORTS)/bad flat-func_FF
	grep "^FLAT FAIL func FF.*clk port reference .*the top's own sign-off used" $(FLAT_REPORTS)/bad/func_FF.result
