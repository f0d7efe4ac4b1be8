# ============================================================================
# picture.tcl : small picture of a placed level
# ============================================================================
# The layout view exists only inside gui::show, which runs offscreen here.
read_db $::env(PICTURE_ODB)

gui::show {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -width 1200 $::env(PICTURE_PNG)
} false
