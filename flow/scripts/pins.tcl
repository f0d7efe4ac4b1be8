# ============================================================================
# pins.tcl : place every port on its planned edge
# ============================================================================
# Each group spreads its ports evenly over the free tracks of its span, in
# declaration order with every bus in bit order. Narrow spans are served
# first. The macros are placed already, and no pin faces a macro that lies
# against its edge.

source $::env(MCS_PLAN)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

lassign $pin_layers horizontal_layer vertical_layer
set pin_length [expr {round(0.3 * $dbu)}]

# ---------------------------------------------------------------- ports
# declaration order, buses in bit order
set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {![regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
    set bus $name
    set bit 0
  }
  dict lappend buses $bus [list $bit $name]
}
set ports {}
dict for {bus bits} $buses {
  foreach pair [lsort -integer -index 0 $bits] {
    lappend ports [lindex $pair 1]
  }
}

# ---------------------------------------------------------------- groups
# scan ports in pairs, scan_in[k] beside scan_out[k], chain 0 first
lassign $scan_pins scan_edge scan_from scan_to
set chains [llength [lsearch -all -glob $ports {scan_in\[*\]}]]
set claimed {}
for {set k 0} {$k < $chains} {incr k} {
  lappend claimed "scan_in\[$k\]" "scan_out\[$k\]"
}
set groups [list [list $scan_edge $scan_from $scan_to $claimed]]

foreach {edge from to patterns} $pin_groups {
  set names {}
  foreach name $ports {
    if {$name in $claimed} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 901 "pins.tcl: no port matches the $edge group $patterns"
  }
  lappend groups [list $edge $from $to $names]
  lappend claimed {*}$names
}

set unplanned [lmap name $ports {expr {$name in $claimed ? [continue] : $name}}]
if {[llength $unplanned]} {
  utl::error FLW 904 "pins.tcl: no group for [join $unplanned { }]"
}

# ---------------------------------------------------------------- tracks
# every usable track of each edge, a corner margin kept clear, and none in
# front of a macro (with its keep-out) that lies within 5 um of the edge
set corner_margin [expr {round(1.0 * $dbu)}]
set macro_reach   [expr {round(5.0 * $dbu)}]
set keepout_x     [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set keepout_y     [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set facing {north {} south {} west {} east {}}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set across_x [list [expr {[$box xMin] - $keepout_x}] [expr {[$box xMax] + $keepout_x}]]
  set across_y [list [expr {[$box yMin] - $keepout_y}] [expr {[$box yMax] + $keepout_y}]]
  if {[$die yMax] - [$box yMax] < $macro_reach} { dict lappend facing north $across_x }
  if {[$box yMin] - [$die yMin] < $macro_reach} { dict lappend facing south $across_x }
  if {[$box xMin] - [$die xMin] < $macro_reach} { dict lappend facing west  $across_y }
  if {[$die xMax] - [$box xMax] < $macro_reach} { dict lappend facing east  $across_y }
}
foreach edge {north south west east} {
  if {$edge in {north south}} {
    set layer [$tech findLayer $vertical_layer]
    set positions [[$block findTrackGrid $layer] getGridX]
    set low  [expr {[$die xMin] + $corner_margin}]
    set high [expr {[$die xMax] - $corner_margin}]
  } else {
    set layer [$tech findLayer $horizontal_layer]
    set positions [[$block findTrackGrid $layer] getGridY]
    set low  [expr {[$die yMin] + $corner_margin}]
    set high [expr {[$die yMax] - $corner_margin}]
  }
  set inside [lmap position [lsort -integer $positions] {
    expr {$position >= $low && $position <= $high ? $position : [continue]}
  }]
  foreach interval [dict get $facing $edge] {
    lassign $interval from to
    set inside [lmap position $inside {expr {$position >= $from && $position <= $to ? [continue] : $position}}]
  }
  set free {}
  for {set i 0} {$i < [llength $inside]} {incr i $pin_min_tracks} {
    lappend free [lindex $inside $i]
  }
  dict set tracks $edge $free
}

# ---------------------------------------------------------------- placement
set by_width [lsort -real -index 0 [lmap group $groups {
  list [expr {[lindex $group 2] - [lindex $group 1]}] {*}$group
}]]
foreach entry $by_width {
  lassign $entry span edge from to names
  set free [dict get $tracks $edge]
  if {$edge in {north south}} {
    set origin [$die xMin]
    set length [$die dx]
    set layer  [$tech findLayer $vertical_layer]
  } else {
    set origin [$die yMin]
    set length [$die dy]
    set layer  [$tech findLayer $horizontal_layer]
  }
  set low  [expr {$origin + $from * $length}]
  set high [expr {$origin + $to * $length}]
  set available [lmap position $free {
    expr {$position >= $low && $position <= $high ? $position : [continue]}
  }]

  set count [llength $names]
  if {$count > [llength $available]} {
    utl::error FLW 905 "pins.tcl: $count ports need more than the [llength $available] tracks from $from to $to of the $edge edge"
  }
  set width [$layer getWidth]
  set taken {}
  for {set i 0} {$i < $count} {incr i} {
    set position [lindex $available [expr {int(($i + 0.5) * [llength $available] / $count)}]]
    lappend taken $position
    switch $edge {
      north { set center [list $position [expr {[$die yMax] - $pin_length / 2}]] }
      south { set center [list $position [expr {[$die yMin] + $pin_length / 2}]] }
      west  { set center [list [expr {[$die xMin] + $pin_length / 2}] $position] }
      east  { set center [list [expr {[$die xMax] - $pin_length / 2}] $position] }
    }
    if {$edge in {north south}} {
      set size [list $width $pin_length]
    } else {
      set size [list $pin_length $width]
    }
    place_pin -pin_name [lindex $names $i] -layer [$layer getName] -force_to_die_boundary \
      -location [lmap value $center {expr {$value / double($dbu)}}] \
      -pin_size [lmap value $size {expr {$value / double($dbu)}}]
  }
  dict set tracks $edge [lmap position $free {expr {$position in $taken ? [continue] : $position}}]
}
