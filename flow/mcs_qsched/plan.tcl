# ============================================================================
# plan.tcl : pin and macro plan of the queue-scheduler partition
# ============================================================================

# ---------------------------------------------------------------- pins
# Spans are fractions of the edge, from its south or west end. A port takes
# the first group that names it.
set pin_groups {
  west  0.01 0.20 {nom_valid nom_type* nom_bank* nom_row* nom_col* grant}
  north 0.49 0.51 {clk}
  south 0.01 0.99 {wr_valid wr_data* scan_en test_mode}
  north 0.01 0.99 {*}
}

# scan_in[k] and scan_out[k] side by side over this span, chain 0 first
set scan_pins {south 0.02 0.98}

# pins on M4 along the west and east edges, on M5 along the north and south
set pin_layers {M4 M5}
set pin_min_tracks 2

# The nominate outputs leave their registers with 15% of the period, so
# their registers and port buffers are kept beside the pins.
set pinned_ports {nom_*}

# ---------------------------------------------------------------- macros
# master, corner of the east edge, orientation (pins on the west edge)
set macro_plan {
  fakeram7_64x256   south R0
  fakeregfile_64x64 north R0
}
