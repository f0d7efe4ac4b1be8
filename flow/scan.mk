# ============================================================================
# scan.mk : scan shift and off-chain listing of the final netlists
# ============================================================================
SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
SCAN_OUT  ?= build/scansim
SCAN_SIM  ?= icarus

SCAN_QSCHED_NETLIST   ?= build/mcs_qsched/results/asap7/mcs_qsched/base/6_final.v
SCAN_FRONTEND_NETLIST ?= build/mcs_frontend/results/asap7/mcs_frontend/base/6_final.v
SCAN_TOP_NETLIST      ?= build/mcs_top/results/asap7/mcs_top/base/6_final.v

# ============================================================================
# Cell models
# ============================================================================
# read_liberty skips the clock gate, whose model is among SRAM_MODELS.
SCAN_LIBERTY = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT, \
                 $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))
SCAN_CELLS   = $(SCAN_OUT)/asap7_cells.v

$(SCAN_CELLS):
	test -n "$(SCAN_LIBERTY)"
	mkdir -p $(SCAN_OUT)
	yosys -q -p "$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# ============================================================================
# Shift simulation
# ============================================================================
.PHONY: scan scan-qsched scan-frontend scan-top scan-bad

SCAN_REASONS ?= flow/scan_exempt.txt
SCAN_RUN = python3 scripts/scan_shift.py --simulator $(SCAN_SIM) --jobs 3 \
             --testbench tests/scan/scan_tb.sv --library $(SCAN_CELLS) $(SRAM_MODELS) \
             --reasons $(SCAN_REASONS)

# Every level runs even after a failure, and any failure fails. Each level's
# off_chain.rpt lists the cells on no chain with their reasons.
SCAN_LEVELS = qsched frontend top

scan:
	status=0; \
	for level in $(SCAN_LEVELS); do \
	  $(MAKE) --no-print-directory scan-$$level || status=1; \
	done; \
	cat $(foreach level,$(SCAN_LEVELS),$(SCAN_OUT)/mcs_$(level)/off_chain.rpt) > $(SCAN_OUT)/off_chain.rpt || status=1; \
	grep -h "^SCAN LIST\|^SCAN \(PASS\|FAIL\) mcs_[a-z]*:" $(foreach level,$(SCAN_LEVELS),$(SCAN_OUT)/mcs_$(level).log); \
	exit $$status

scan-qsched: $(SCAN_CELLS)
	set -o pipefail; $(SCAN_RUN) --level mcs_qsched --netlists $(SCAN_QSCHED_NETLIST) \
	  --out $(SCAN_OUT)/mcs_qsched | tee $(SCAN_OUT)/mcs_qsched.log

scan-frontend: $(SCAN_CELLS)
	set -o pipefail; $(SCAN_RUN) --level mcs_frontend --netlists $(SCAN_FRONTEND_NETLIST) \
	  --out $(SCAN_OUT)/mcs_frontend | tee $(SCAN_OUT)/mcs_frontend.log

# flat over both levels
scan-top: $(SCAN_CELLS)
	set -o pipefail; $(SCAN_RUN) --level mcs_top \
	  --netlists $(SCAN_TOP_NETLIST) $(SCAN_QSCHED_NETLIST) $(SCAN_FRONTEND_NETLIST) \
	  --out $(SCAN_OUT)/mcs_top | tee $(SCAN_OUT)/mcs_top.log

# A front-end netlist with two scan inputs swapped must fail, and so must one
# with a flop taken off its chain that still shifts cleanly.
scan-bad: $(SCAN_CELLS)
	mkdir -p $(SCAN_OUT)/bad
	python3 tests/cases/scan_swapped_si.py $(SCAN_FRONTEND_NETLIST) $(SCAN_OUT)/bad/mcs_frontend.v
	! $(SCAN_RUN) --level mcs_frontend --netlists $(SCAN_OUT)/bad/mcs_frontend.v \
	  --out $(SCAN_OUT)/bad > $(SCAN_OUT)/bad.log 2>&1
	grep "^simulated" $(SCAN_OUT)/bad.log
	grep "SCAN FAIL mcs_frontend chain" $(SCAN_OUT)/bad.log
	mkdir -p $(SCAN_OUT)/bad-unstitched
	python3 tests/cases/scan_unstitched_flop.py $(SCAN_FRONTEND_NETLIST) $(SCAN_OUT)/bad-unstitched/mcs_frontend.v
	! $(SCAN_RUN) --level mcs_frontend --netlists $(SCAN_OUT)/bad-unstitched/mcs_frontend.v \
	  --out $(SCAN_OUT)/bad-unstitched > $(SCAN_OUT)/bad-unstitched.log 2>&1
	! grep "SCAN FAIL mcs_frontend chain" $(SCAN_OUT)/bad-unstitched.log
	grep "SCAN FAIL mcs_frontend .* is on no chain, with no known reason" $(SCAN_OUT)/bad-unstitched.log
