# ============================================================================
# macros.tcl : SRAMs against the east edge, pins facing the logic
# ============================================================================
source $::env(MCS_PLAN)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

# The SRAM pins lie on M4 tracks (pitch 48 nm from the origin) when the macro's
# own origin does, so every macro's y is kept on that pitch.
set track_pitch [expr {round(0.048 * $dbu)}]

foreach {master corner orientation} $macro_plan {
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set found 1
    set macro_width  [[$inst getMaster] getWidth]
    set macro_height [[$inst getMaster] getHeight]

    set x [expr {[$core xMax] - $macro_width}]
    if {$corner eq "south"} {
      set y [expr {(([$core yMin] + $track_pitch - 1) / $track_pitch) * $track_pitch}]
    } else {
      set y [expr {(([$core yMax] - $macro_height) / $track_pitch) * $track_pitch}]
    }

    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM

    # The keep-out is a placement blockage, so that global placement already
    # leaves the pin side clear and not only the rows cut by the tap step.
    set keepout_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
    set keepout_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
    odb::dbBlockage_create $block \
      [expr {max($x - $keepout_x, [$core xMin])}] [expr {max($y - $keepout_y, [$core yMin])}] \
      [expr {min($x + $macro_width + $keepout_x, [$core xMax])}] [expr {min($y + $macro_height + $keepout_y, [$core yMax])}]
    utl::info FLW 902 [format "macro %s (%s) at %.3f %.3f %s" [$inst getName] $master \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $orientation]
  }
  if {!$found} {
    utl::error FLW 903 "macros.tcl: no instance of $master"
  }
}
