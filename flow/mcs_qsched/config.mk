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
# The partition row is 102.6 um tall (380 rows of 0.27 um), which leaves
# 372 rows of core inside the 1.08 um margins. Synthesis at a queue depth of
# 48 gives 33,900 cells and 5,961 flops. Placed with scan flops, the cells
# take 5,163 um2, the macros 1,790 um2 and the taps 42 um2. The clock tree
# and hold repair add 5% to the cells and routing about 2% more, so about
# 7,370 um2 are used at the end. At 52% that needs 14,170 um2 of core,
# which is 141.1 um beside the 100.44 um of rows. The placed level then
# stands at about 49.5%.
export DIE_AREA               = 0 0 143.3 102.6
export CORE_AREA              = 1.08 1.08 142.22 101.52
export MCS_UTILIZATION        = 52
export MCS_PLACED_UTILIZATION = 49.5

# Keep-out around each macro: rows stop there and a placement blockage
# covers it, which keeps cells off the pin edge.
export MACRO_ROWS_HALO_X      = 3
export MACRO_ROWS_HALO_Y      = 2

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY          = 0.62

# ============================================================================
# Clock tree
# ============================================================================
# The hook of every level, followed by the split of the entries' gated
# leaves (flow/mcs_qsched/cts_post.tcl).
export POST_CTS_TCL = $(FLOW_DIR)/mcs_qsched/cts_post.tcl
