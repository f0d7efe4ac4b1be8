# ============================================================================
# cells.mk : cell counts by unit and by placement step
# ============================================================================
.PHONY: cells

# The routed runs whose databases stand in the build folders, in level order
# mcs_qsched, mcs_frontend, mcs_top. They name the runs in the table only.
CELLS_RUNS      ?= 11 10 13
CELLS_DATABASES ?= build/LEVEL/results/asap7/LEVEL/base

cells:
	python3 scripts/cell_table.py --databases '$(CELLS_DATABASES)' --runs $(CELLS_RUNS) \
	  --work build/cells --output doc/cells.rst
