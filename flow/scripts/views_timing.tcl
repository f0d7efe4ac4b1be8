# ============================================================================
# views_timing.tcl : Liberty view of a partition at one corner
# ============================================================================
# Run once a corner, each in a session of its own: with several corners
# loaded, write_timing_model gives every view the slow clock-to-output.

set corner $::env(VIEW_CORNER)
set stage  $::env(VIEW_STAGE)
set design $::env(DESIGN_NAME)

# ---------------------------------------------------------------- design
source $::env(PLATFORM_TCL)
read_db $::env(VIEW_ODB)
foreach library $::env([string toupper $corner]_LIB_FILES) {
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
if {[regexp {^[4-6]_} $stage]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# ---------------------------------------------------------------- view
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_LIB)
utl::info FLW 931 "views_timing.tcl: $design at $corner from $stage written to $::env(VIEW_LIB)"
