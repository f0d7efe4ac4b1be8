# ============================================================================
# plan.tcl : pin and macro plan of the front-end partition
# ============================================================================

# ---------------------------------------------------------------- pins
# Spans are fractions of the edge, from its south or west end. A port takes
# the first group that names it.
set pin_groups {
  north 0.49 0.51 {clk}
  north 0.01 0.99 {*}
}

# scan_in[k] and scan_out[k] side by side over this span, chain 0 first
set scan_pins {north 0.02 0.98}

# pins on M4 along the west and east edges, on M5 along the north and south
set pin_layers {M4 M5}

# About 880 ports share the north edge, so pins may take adjacent M5 tracks.
set pin_min_tracks 1

# no output with a budget under half the period
set pinned_ports {}

# ---------------------------------------------------------------- macros
# master, corner of the east edge, orientation (pins on the west edge)
set macro_plan {
  fakeram_256x64  north R0
  fakeram7_256x32 south R0
}
