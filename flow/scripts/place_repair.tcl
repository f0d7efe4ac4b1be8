# ============================================================================
# place_repair.tcl : setup repair on the legal placement
# ============================================================================
# Hold is left to the stage after the clock tree, where it can be judged.

# The platform bars SDF* so that synthesis maps no scan flop. Repair may
# size the swapped-in scan flops, which drive the partition's output ports.
unset_dont_use [get_lib_cells */SDFH*]

estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# cells added by repair join the supplies
global_connect
