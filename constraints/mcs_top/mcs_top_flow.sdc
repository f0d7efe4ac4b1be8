# ============================================================================
# mcs_top_flow.sdc : flow-only hold margin at the fabric inputs
# ============================================================================
# The sign-off constraints, then a tighter minimum delay on the fabric
# inputs. Sign-off keeps its own minimum of 0 ps, so hold repair in the flow
# leaves these ports' registers that much more margin than the flow's own
# hold margin. Times in ps.
source [file join [file dirname [info script]] mcs_top.sdc]

set fabric_hold_margin 20
set_input_delay {*}$outside -min [expr {-$fabric_hold_margin}] \
  [get_ports {fab_req_valid fab_req_cmd[*] fab_wdat_valid fab_wdat_data[*]}]
