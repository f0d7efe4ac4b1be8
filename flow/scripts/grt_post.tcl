# ============================================================================
# grt_post.tcl : slack after global routing and repair
# ============================================================================
# The routes are judged here, before detailed routing: the router's overflow
# stands in the log above, and the slack below is read on the global routes.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
