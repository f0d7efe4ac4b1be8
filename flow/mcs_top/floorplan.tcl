# ============================================================================
# floorplan.tcl : partition row and pins of the top level
# ============================================================================
source $::env(MCS_PLAN)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ============================================================================
# Partition row
# ============================================================================
# The partitions stand in one row from the edge margin, their sizes read from
# their abstracts. place_macro moves each one slightly so that its pins lie
# on the top's routing tracks, mirrored ones too.
set channel_width [dict create \
  pair     $::env(MCS_PAIR_CHANNEL) \
  frontend $::env(MCS_FRONTEND_CHANNEL) \
  none     0]
set x $::env(MCS_EDGE_MARGIN)
set y $::env(MCS_SOUTH_STRIP)

foreach {name orientation channel} $partition_row {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 941 "floorplan.tcl: no partition $name"
  }
  set width [microns [[$inst getMaster] getWidth]]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  utl::info FLW 942 [format "partition %s (%s) at %.3f %.3f %s, %.1f um wide" $name \
    [[$inst getMaster] getName] [microns $placed_x] [microns $placed_y] [$inst getOrient] $width]
  set x [expr {$x + $width + [dict get $channel_width $channel]}]
}

# ============================================================================
# Pins
# ============================================================================
# ---------------------------------------------------------------- spans
# Each group's span along its edge, in database units.
set row_bottom [expr {round($::env(MCS_SOUTH_STRIP) * $dbu)}]
set row_top    $row_bottom
foreach {name orientation channel} $partition_row {
  set row_top [expr {max($row_top, [[[$block findInst $name] getBBox] yMax])}]
}

proc span_of {reference from to row_bottom row_top} {
  set die [[ord::get_db_block] getDieArea]
  switch $reference {
    south_strip { set low [$die yMin]; set high $row_bottom }
    north_strip { set low $row_top;    set high [$die yMax] }
    default {
      set box  [[[ord::get_db_block] findInst $reference] getBBox]
      set low  [$box xMin]
      set high [$box xMax]
    }
  }
  set length [expr {$high - $low}]
  return [list [expr {round($low + $from * $length)}] [expr {round($low + $to * $length)}]]
}

# ---------------------------------------------------------------- ports
# Ports in bit order across their buses, which puts chain k's scan_in
# beside its scan_out.
proc port_key {name} {
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
    return [list $bit $bus]
  }
  return [list -1 $name]
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}
set ports [lsort -command {apply {{a b} {
  lassign [port_key $a] bit_a bus_a
  lassign [port_key $b] bit_b bus_b
  if {$bit_a != $bit_b} { return [expr {$bit_a < $bit_b ? -1 : 1}] }
  return [string compare $bus_a $bus_b]
}}} $ports]

set groups {}
set claimed {}
foreach {edge layers span patterns} $pin_groups {
  set names {}
  foreach name $ports {
    if {[dict exists $claimed $name]} continue
    foreach pattern $patterns {
      if {$name eq $pattern || [string match $pattern $name]} {
        lappend names $name
        dict set claimed $name 1
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 943 "floorplan.tcl: no port left for the $edge group $patterns"
  }
  lappend groups [list $edge $layers [span_of {*}$span $row_bottom $row_top] $names]
}

set unplanned [lmap name $ports {expr {[dict exists $claimed $name] ? [continue] : $name}}]
if {[llength $unplanned]} {
  utl::error FLW 944 "floorplan.tcl: no group for [join $unplanned { }]"
}

# ---------------------------------------------------------------- wanted positions
# A follower wants the position of its partition pin, the others are spread
# over the span in their order.
proc wanted_position {edge name index count low high followers} {
  set block [ord::get_db_block]
  regexp {^(.+?)(\[[0-9]+\])?$} $name -> base bit
  foreach {port instance pin} $followers {
    if {$base ne $port} continue
    set iterm [[$block findInst $instance] findITerm "$pin$bit"]
    if {$iterm eq "NULL"} break
    set box [$iterm getBBox]
    if {$edge in {north south}} {
      return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    return [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {round($low + ($index + 0.5) * ($high - $low) / $count)}]
}

# ---------------------------------------------------------------- slots
# Free tracks of the group's layers in its span, merged in edge order.
proc slots_of {edge layers low high step taken} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set slots {}
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set positions [lsort -integer [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]]
    set count 0
    foreach position $positions {
      if {$position < $low || $position > $high} continue
      if {[incr count] % $step} continue
      if {[dict exists $taken $edge,$layer_name,$position]} continue
      lappend slots [list $position $layer_name]
    }
  }
  return [lsort -integer -index 0 $slots]
}

# ---------------------------------------------------------------- placement
set taken {}

# Ports take slots in the order of their wanted positions, each the free
# slot nearest its wish that still leaves room for the ports after it.
set pin_length [expr {round(0.3 * $dbu)}]
foreach group $groups {
  lassign $group edge layers span names
  lassign $span low high
  set count [llength $names]

  set wishes {}
  set index 0
  foreach name $names {
    lappend wishes [list [wanted_position $edge $name $index $count $low $high $pin_followers] $index $name]
    incr index
  }
  set wishes [lsort -integer -index 1 $wishes]
  set wishes [lsort -integer -index 0 $wishes]

  set slots [slots_of $edge $layers $low $high [dict get $pin_min_tracks $edge] $taken]
  set positions [lmap slot $slots {lindex $slot 0}]
  if {$count > [llength $slots]} {
    utl::error FLW 945 "floorplan.tcl: $count ports need more than the [llength $slots] free tracks of the $edge group [lindex $names 0]"
  }

  set last -1
  set remaining $count
  foreach wish $wishes {
    lassign $wish wanted index name
    incr remaining -1
    set first [expr {$last + 1}]
    set final [expr {[llength $slots] - 1 - $remaining}]
    set choice [lsearch -integer -sorted -bisect $positions $wanted]
    if {$choice < $first} {
      set choice $first
    } elseif {$choice + 1 <= $final &&
              abs([lindex $positions [expr {$choice + 1}]] - $wanted) < abs([lindex $positions $choice] - $wanted)} {
      incr choice
    }
    set choice [expr {min($choice, $final)}]
    set last $choice
    lassign [lindex $slots $choice] position layer_name
    dict set taken $edge,$layer_name,$position 1

    set width [[$tech findLayer $layer_name] getWidth]
    switch $edge {
      north { set center [list $position [expr {[$die yMax] - $pin_length / 2}]]; set size [list $width $pin_length] }
      south { set center [list $position [expr {[$die yMin] + $pin_length / 2}]]; set size [list $width $pin_length] }
      west  { set center [list [expr {[$die xMin] + $pin_length / 2}] $position]; set size [list $pin_length $width] }
    }
    place_pin -pin_name $name -layer $layer_name -force_to_die_boundary \
      -location [lmap value $center {microns $value}] \
      -pin_size [lmap value $size {microns $value}]
  }
  utl::info FLW 946 [format "%d ports on the %s edge from %.1f to %.1f um, first %s" \
    $count $edge [microns $low] [microns $high] [lindex $names 0]]
}
