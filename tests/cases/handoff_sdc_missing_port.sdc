# ============================================================================
# handoff_sdc_missing_port.sdc : hand-off SDC naming a port that is absent
# ============================================================================
# Read after a level's hand-off SDC, it must fail the read check.
set_input_delay 100 -clock clk [get_ports no_such_port]
