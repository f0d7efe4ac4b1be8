# ============================================================================
# config.mk : ORFS settings of the front-end partition
# ============================================================================
export DESIGN_NAME = mcs_frontend
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# ============================================================================
# Macros
# ============================================================================
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# ============================================================================
# Floorplan
# ============================================================================
# Sized from synthesis (18,554 cells, 5,310 flops) for 53% of the core.
# Placed, the cells, taps and macros take about 4,230 um2, so the core needs
# 7,980 um2, which is 91.0 um beside the 87.75 um of rows.
export DIE_AREA          = 0 0 93.2 90
export CORE_AREA         = 1.08 1.08 92.12 88.92
export MCS_UTILIZATION   = 53

# Keep-out around each macro: rows stop there and a placement blockage
# covers it, which keeps cells off the pin edge.
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 2

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY     = 0.62
