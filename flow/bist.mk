# ============================================================================
# bist.mk : BIST over the ring on the final netlists of every level
# ============================================================================
BIST_MK := $(lastword $(MAKEFILE_LIST))
.DEFAULT_GOAL := bist-gl

SHELL        := /bin/bash
FLOW_HOME    ?= /opt/orfs/flow
BIST_OUT     ?= build/bist-gl
BIST_THREADS ?= 2

BIST_TOP_NETLIST      ?= build/mcs_top/results/asap7/mcs_top/base/6_final.v
BIST_FRONTEND_NETLIST ?= build/mcs_frontend/results/asap7/mcs_frontend/base/6_final.v
BIST_QSCHED_NETLIST   ?= build/mcs_qsched/results/asap7/mcs_qsched/base/6_final.v
BIST_NETLISTS          = $(BIST_QSCHED_NETLIST) $(BIST_FRONTEND_NETLIST) $(BIST_TOP_NETLIST)

design_list = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join($(1)))")

BIST_RTL_FILES   := $(call design_list,d['files'])
BIST_BENCH_FILES := $(call design_list,d['bench']['files'])
BIST_PERIOD_NS   := $(call design_list,[str(d['clocks'][0]['period_ns'])])

# The fault package goes first, since the SRAM models import it.
BIST_SRAM_MODELS = $(filter %_pkg.sv,$(wildcard tb/models/*.sv)) $(filter-out %_pkg.sv,$(wildcard tb/models/*.sv))
BIST_TESTBENCH   = tests/bist/mcs_bist_gl_tb.sv

# ============================================================================
# Cell models
# ============================================================================
# The kit's Verilog models are RVT alone. The netlists use LVT and SLVT,
# so a run-time file renames each model to both, and the clock gate comes
# from the project's own model.
BIST_KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
BIST_CELLS      = $(BIST_OUT)/cells/asap7_cells.v

$(BIST_CELLS): tests/bist/cell_models.py
	test -n "$(BIST_KIT_MODELS)"
	mkdir -p $(@D)
	python3 tests/bist/cell_models.py --output $@ --skip ICGx1_ASAP7_75t_L $(BIST_KIT_MODELS)

# ============================================================================
# RTL figure
# ============================================================================
# The testbench's bist run on the RTL, built as sign-off builds it. Its
# FIGURE line is the length that every netlist run must repeat.
BIST_RTL_DIR    = $(BIST_OUT)/rtl
BIST_RTL_FIGURE = $(BIST_RTL_DIR)/bist_cycles.txt

$(BIST_RTL_FIGURE): $(BIST_RTL_FILES) $(BIST_BENCH_FILES) $(BIST_SRAM_MODELS)
	mkdir -p $(BIST_RTL_DIR)
	verilator --binary --timing -j $(BIST_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module mcs_tb --Mdir $(BIST_RTL_DIR)/obj -o mcs_tb \
	  $(BIST_SRAM_MODELS) $(BIST_RTL_FILES) $(BIST_BENCH_FILES) > $(BIST_RTL_DIR)/build.log 2>&1
	$(BIST_RTL_DIR)/obj/mcs_tb +test=bist +period_ns=$(BIST_PERIOD_NS) > $(BIST_RTL_DIR)/bist.log 2>&1
	grep -v "^- " $(BIST_RTL_DIR)/bist.log | tail -n 1 | grep -qx "BENCH PASS"
	! grep -q "BENCH FAIL" $(BIST_RTL_DIR)/bist.log
	test $$(grep -c "^FIGURE bist_cycles [0-9]\+$$" $(BIST_RTL_DIR)/bist.log) -eq 1
	sed -n 's/^FIGURE bist_cycles \([0-9]\+\)$$/\1/p' $(BIST_RTL_DIR)/bist.log > $@.new
	mv $@.new $@

# ============================================================================
# Netlist simulation
# ============================================================================
# One mcs_qsched netlist serves all four instances of the top's netlist.
BIST_SIM = $(BIST_OUT)/sim/mcs_bist_gl.vvp

$(BIST_SIM): $(BIST_CELLS) $(BIST_NETLISTS) $(BIST_SRAM_MODELS) $(BIST_TESTBENCH) rtl/mcs_pkg.sv
	mkdir -p $(@D)
	iverilog -g2012 -o $@ -s mcs_bist_gl_tb $(BIST_CELLS) rtl/mcs_pkg.sv $(BIST_SRAM_MODELS) \
	  $(BIST_NETLISTS) $(BIST_TESTBENCH) > $(@D)/compile.log 2>&1 \
	  || { grep -v "ifnone with an edge-sensitive path" $(@D)/compile.log; exit 1; }
	md5sum $(BIST_NETLISTS) > $(@D)/netlists.md5

# Each run is a name and its plusargs. A stuck bit in one word of one macro
# of each partition must fail that macro alone, numbered as in BIST_RESULT.
BIST_RUNS          = clean frontend_fault qsched_fault
BIST_ARGS_clean          =
BIST_ARGS_frontend_fault = +fault_partition=u_frontend +fault_macro=u_meta_tag_ram +fault_bit=19 +fault_address=173 +expect_fail=1
BIST_ARGS_qsched_fault   = +fault_partition=u_qsched3 +fault_macro=u_wdata_ram +fault_bit=201 +fault_address=42 +expect_fail=9

# A run passes on its PASS line with no FAIL line, so a crash fails.
bist_run = { vvp -n $(BIST_SIM) +rtl_cycles=$$(cat $(BIST_RTL_FIGURE)) $(2) > $(BIST_OUT)/$(1).log 2>&1; \
             grep -h "^BIST GL \(PASS\|FAIL\)" $(BIST_OUT)/$(1).log; \
             grep -qx "BIST GL PASS" $(BIST_OUT)/$(1).log && ! grep -q "^BIST GL FAIL" $(BIST_OUT)/$(1).log; }

.PHONY: bist-gl bist-gl-bad $(addprefix bist-gl-,$(BIST_RUNS))

$(addprefix bist-gl-,$(BIST_RUNS)): bist-gl-%: $(BIST_SIM) $(BIST_RTL_FIGURE)
	$(call bist_run,$*,$(BIST_ARGS_$*))

# The runs share the threads, and every run goes on after a failure.
bist-gl: $(BIST_SIM) $(BIST_RTL_FIGURE)
	status=0; \
	$(MAKE) --no-print-directory -f $(BIST_MK) -j $(BIST_THREADS) -k $(addprefix bist-gl-,$(BIST_RUNS)) || status=1; \
	python3 tests/bist/bist_gl_report.py --figure $(BIST_RTL_FIGURE) --netlists $(BIST_NETLISTS) \
	  --checksums $(BIST_OUT)/sim/netlists.md5 \
	  --runs $(foreach run,$(BIST_RUNS),$(run)=$(BIST_OUT)/$(run).log) --output $(BIST_OUT)/report.txt || status=1; \
	exit $$status

# ============================================================================
# Failing case
# ============================================================================
# A fault run that expects the wrong macro of the right partition must fail
# on both macros.
bist-gl-bad: $(BIST_SIM) $(BIST_RTL_FIGURE)
	! $(call bist_run,bad,$(shell grep -v "^#" tests/cases/bist_gl_wrong_macro.args))
	grep "^BIST GL FAIL .*macro 4 u_qsched1 u_payload_rf reads fail" $(BIST_OUT)/bad.log
	grep "^BIST GL FAIL .*macro 5 u_qsched1 u_wdata_ram reads pass" $(BIST_OUT)/bad.log
