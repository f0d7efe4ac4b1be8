# ============================================================================
# picture.tcl : small picture of a placed or routed level
# ============================================================================
# The layout view exists only inside gui::show, which runs offscreen here.
# Signal wires are drawn once the level is routed, supply wires never.
read_db $::env(PICTURE_ODB)

gui::show {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  if {[regexp {^(5_route|6_)} [file tail $::env(PICTURE_ODB)]]} {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width 1200 $::env(PICTURE_PNG)
} false
