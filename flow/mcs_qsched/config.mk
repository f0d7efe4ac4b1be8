# ============================================================================
# config.mk : ORFS settings of the queue-scheduler partition
# ============================================================================
export DESIGN_NAME = mcs_qsched
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# ============================================================================
# Macros
# ============================================================================
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# ============================================================================
# Floorplan
# ============================================================================
# Sized from the synthesis at a queue depth of 48 (33,714 cells, 5,874
# flops) for 52% of the core. Placed, the cells, taps and macros take about
# 6,955 um2, so the core needs 13,375 um2, which is 152.4 um beside the
# 87.75 um of rows.
export DIE_AREA          = 0 0 154.6 90
export CORE_AREA         = 1.08 1.08 153.52 88.92
export MCS_UTILIZATION   = 52

# Keep-out around each macro: rows stop there and a placement blockage
# covers it, which keeps cells off the pin edge.
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 2

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY     = 0.62
