# ============================================================================
# views_timing.tcl : Liberty view of a partition at one corner
# ============================================================================
# Run once a corner, each in a session of its own: with several corners
# loaded, write_timing_model gives every view the slow clock-to-output.

set corner $::env(VIEW_CORNER)
set stage  $::env(VIEW_STAGE)
set design $::env(DESIGN_NAME)

# ---------------------------------------------------------------- design
# The flow's corners are slow and fast. The typical view, which sign-off's
# typical corner and power analysis read, takes the kit's typical libraries
# and the same typical SRAM views.
source $::env(PLATFORM_TCL)
read_db $::env(VIEW_ODB)
if {$corner eq "typical"} {
  set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
} else {
  set libraries $::env([string toupper $corner]_LIB_FILES)
}
foreach library $libraries {
  read_liberty $library
}

# ---------------------------------------------------------------- constraints
# The partition's own constraints, in the flow's mode with every test input
# free, so one view holds the arcs of every mode. The driving cells are left
# out, because write_timing_model would count the clock port's driver into
# every arc.
rename ::set_driving_cell ::view_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename ::set_driving_cell {}
rename ::view_set_driving_cell ::set_driving_cell

# ---------------------------------------------------------------- parasitics
set spef [file join [file dirname $::env(VIEW_ODB)] $stage.spef]
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
}

# A built tree counts into the arcs, an ideal one does not.
set tree_built [regexp {^[4-6]_} $stage]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# ---------------------------------------------------------------- view
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_LIB)

# write_timing_model measures the clock tree path through the clock gates
# even when the clock is ideal, and before the tree the gates drive their
# registers unbuffered (about 680 ps at SS). The top, timing the view with
# an ideal clock, takes that path off every arc, so it is set to zero to
# match arcs that were timed with an ideal clock.
if {!$tree_built} {
  set handle [open $::env(VIEW_LIB)]
  set text [read $handle]
  close $handle
  set tree_path {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")}
  set count [regsub -all $tree_path $text {\10.0\20.0\3} text]
  set handle [open $::env(VIEW_LIB) w]
  puts -nonewline $handle $text
  close $handle
  utl::info FLW 935 "views_timing.tcl: $count clock tree paths set to zero for the ideal clock"
}
utl::info FLW 931 "views_timing.tcl: $design at $corner from $stage written to $::env(VIEW_LIB)"
