# ============================================================================
# floorplan_wrong_layer.tcl : settings that route a partition on M7
# ============================================================================
# The floorplan check must refuse this, since partitions stop at M6.
set ::env(MAX_ROUTING_LAYER) M7
