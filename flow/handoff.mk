# ============================================================================
# handoff.mk : hand-off views, SDC by mode and manifest
# ============================================================================
HANDOFF_MK := $(lastword $(MAKEFILE_LIST))
SHELL      := /bin/bash
.DEFAULT_GOAL := handoff

HANDOFF_DIR     ?= build/handoff
HANDOFF_LOGS    ?= $(HANDOFF_DIR)-logs
HANDOFF_THREADS ?= 1
HANDOFF_LEVELS   = mcs_qsched mcs_frontend mcs_top
HANDOFF_MODES    = func bist shift
RUN             ?=

# The ports' reference register is chosen at both timing corners at once, so
# one SDC of each mode serves SS and FF.
HANDOFF_CORNERS  = SS FF

# ============================================================================
# Settings of one level
# ============================================================================
# The level's flow settings give its Liberty lists, the top's with the
# partitions' views.
ifdef HANDOFF_LEVEL
include $(dir $(HANDOFF_MK))$(HANDOFF_LEVEL)/config.mk
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
include $(PLATFORM_DIR)/config.mk
endif

HANDOFF_NETLIST = $(HANDOFF_DIR)/$(HANDOFF_LEVEL)/$(HANDOFF_LEVEL).v

# OpenSTA passes no clock edge through an ICG whose SE is held high under the
# arc's when condition, so in shift mode the gated registers would drop out
# of the mean clock arrival. The sequential libraries are read from the
# copies that flat.mk writes without that condition, as sign-off does.
HANDOFF_LIBERTY_DIR = $(HANDOFF_LOGS)/liberty
handoff_liberty     = $(foreach file,$(1),$(if $(findstring _SEQ_,$(file)),$(HANDOFF_LIBERTY_DIR)/$(notdir $(file)),$(file)))
HANDOFF_LIBERTY_SS  = $(call handoff_liberty,$(SLOW_LIB_FILES))
HANDOFF_LIBERTY_FF  = $(call handoff_liberty,$(FAST_LIB_FILES))

# ============================================================================
# Hand-off
# ============================================================================
.PHONY: handoff handoff-sdc-level handoff-sdc-read handoff-bad

handoff:
	$(if $(RUN),,$(error RUN is not set: name the run of runs/runs.rst that the views come from, as in make handoff RUN=13))
	test -f build/mcs_top/results/asap7/mcs_top/base/6_final.odb \
	  || { echo "handoff: mcs_top 6_final.odb has not been built"; exit 1; }
	$(MAKE) --no-print-directory -f flow/views.mk VIEW_STAGE=6_final views-mcs_top
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	python3 scripts/handoff.py gather --out $(HANDOFF_DIR)
	set -o pipefail; python3 scripts/handoff.py gds --top $(HANDOFF_DIR)/mcs_top/mcs_top.gds \
	  mcs_qsched=$(HANDOFF_DIR)/mcs_qsched/mcs_qsched.gds mcs_frontend=$(HANDOFF_DIR)/mcs_frontend/mcs_frontend.gds \
	  | tee $(HANDOFF_LOGS)/gds.log
	for level in $(HANDOFF_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(HANDOFF_MK) HANDOFF_LEVEL=$$level handoff-sdc-level || exit 1; \
	done
	$(MAKE) --no-print-directory -f $(HANDOFF_MK) handoff-bad
	python3 scripts/handoff.py manifest --out $(HANDOFF_DIR) --run '$(RUN)' --generator scripts/handoff_sdc.tcl \
	  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(level)/$(level).$(mode).sdc))
	du -sh $(HANDOFF_DIR)

# ============================================================================
# SDC of each mode
# ============================================================================
# One session writes each mode, read back on its own by a second session.
handoff-sdc-level:
	$(MAKE) --no-print-directory -f flow/flat.mk FLAT_REPORTS=$(HANDOFF_LOGS) \
	  $(filter $(HANDOFF_LIBERTY_DIR)/%,$(HANDOFF_LIBERTY_SS) $(HANDOFF_LIBERTY_FF))
	for mode in $(HANDOFF_MODES); do \
	  sdc=$(HANDOFF_DIR)/$(HANDOFF_LEVEL)/$(HANDOFF_LEVEL).$$mode.sdc; \
	  env HANDOFF_LEVEL=$(HANDOFF_LEVEL) HANDOFF_MODE=$$mode HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
	      HANDOFF_LIBERTY_SS='$(HANDOFF_LIBERTY_SS)' HANDOFF_LIBERTY_FF='$(HANDOFF_LIBERTY_FF)' \
	      HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
	      HANDOFF_SPEF_SS=$(HANDOFF_DIR)/$(HANDOFF_LEVEL)/$(HANDOFF_LEVEL)_SS.spef \
	      HANDOFF_SPEF_FF=$(HANDOFF_DIR)/$(HANDOFF_LEVEL)/$(HANDOFF_LEVEL)_FF.spef \
	      HANDOFF_SOURCE_SDC=constraints/$(HANDOFF_LEVEL)/$(HANDOFF_LEVEL).sdc HANDOFF_SDC=$$sdc \
	    sta -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl \
	    > $(HANDOFF_LOGS)/$(HANDOFF_LEVEL).$$mode.write.log 2>&1; \
	  grep -q '^handoff_sdc: ' $(HANDOFF_LOGS)/$(HANDOFF_LEVEL).$$mode.write.log \
	    || { echo "handoff: $(HANDOFF_LEVEL) $$mode SDC not written, see $(HANDOFF_LOGS)/$(HANDOFF_LEVEL).$$mode.write.log"; exit 1; }; \
	  $(MAKE) --no-print-directory -f $(HANDOFF_MK) HANDOFF_LEVEL=$(HANDOFF_LEVEL) HANDOFF_SDC_FILES=$$sdc \
	    HANDOFF_READ_LOG=$(HANDOFF_LOGS)/$(HANDOFF_LEVEL).$$mode.read.log handoff-sdc-read || exit 1; \
	  echo "handoff: $(HANDOFF_LEVEL) $$mode SDC written and read back cleanly"; \
	done

# Fails on a warning or an error while the files are read, on a read that
# does not end, and on a file that still reads the environment or sources
# another file.
handoff-sdc-read:
	env -u SIGNOFF_MODE HANDOFF_LEVEL=$(HANDOFF_LEVEL) HANDOFF_LIBERTY='$(HANDOFF_LIBERTY_SS)' \
	    HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_SDC_FILES='$(HANDOFF_SDC_FILES)' \
	  sta -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc_read.tcl > $(HANDOFF_READ_LOG) 2>&1
	! sed -n '/^handoff_sdc_read: reading/,$$p' $(HANDOFF_READ_LOG) | grep -E '^(Warning|Error)'
	grep -q '^handoff_sdc_read: read,' $(HANDOFF_READ_LOG)
	! grep -nE '::env|SIGNOFF_|^ *source ' $(HANDOFF_SDC_FILES)

# ============================================================================
# Failing cases
# ============================================================================
# The read check must fail on an SDC that names an absent port, and the GDS
# check on a top whose partitions are bare outlines.
handoff-bad:
	! $(MAKE) --no-print-directory -f $(HANDOFF_MK) HANDOFF_LEVEL=mcs_frontend \
	  HANDOFF_SDC_FILES='$(HANDOFF_DIR)/mcs_frontend/mcs_frontend.func.sdc tests/cases/handoff_sdc_missing_port.sdc' \
	  HANDOFF_READ_LOG=$(HANDOFF_LOGS)/bad_sdc.log handoff-sdc-read
	grep -q "port 'no_such_port' not found" $(HANDOFF_LOGS)/bad_sdc.log
	python3 tests/cases/handoff_unmerged_top.py $(HANDOFF_LOGS)/unmerged_top.gds
	! python3 scripts/handoff.py gds --top $(HANDOFF_LOGS)/unmerged_top.gds \
	  mcs_qsched=$(HANDOFF_DIR)/mcs_qsched/mcs_qsched.gds mcs_frontend=$(HANDOFF_DIR)/mcs_frontend/mcs_frontend.gds \
	  > $(HANDOFF_LOGS)/bad_gds.log
	grep -q '^HANDOFF GDS FAIL mcs_qsched' $(HANDOFF_LOGS)/bad_gds.log
	grep -q '^HANDOFF GDS FAIL mcs_frontend' $(HANDOFF_LOGS)/bad_gds.log
	echo "handoff: both failing cases fail"
