# ============================================================================
# check_floorplan.tcl : placed level against its floorplan and scan targets
# ============================================================================
# Files named in CHECK_SETTINGS are sourced after the flow's settings and may
# override them, as the test case with a wrong routing layer does.

foreach settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : {}}] {
  source $settings
}
source $::env(MCS_PLAN)
read_db $::env(CHECK_ODB)

# A globally placed database is legalised in memory first, so that the
# keep-outs are judged on the rows that the cells will take.
if {[catch {check_placement} message]} {
  puts "placement not legal yet, legalised in memory for this check"
  detailed_placement
}

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set die    [$block getDieArea]
set failures {}

proc fail {category message} {
  upvar #0 failures failures
  lappend failures "$category $message"
}

proc microns {value} {
  upvar #0 dbu dbu
  return [expr {$value / double($dbu)}]
}

# ============================================================================
# Routing layers
# ============================================================================
set top_layer M6
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail routing "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_layer"
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $top_level} {
        fail routing "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
      if {[$bterm getSigType] in {POWER GROUND} && [[$box getTechLayer] getName] ne $top_layer} {
        fail routing "supply pin [$bterm getName] is on [[$box getTechLayer] getName], not $top_layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fail routing "supply net [$net getName] has a wire on [$layer getName]"
      }
    }
  }
}

# ============================================================================
# Utilisation
# ============================================================================
# Filler is left out, so a routed and filled level is judged alike.
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
# The target is the final utilisation. The clock tree and hold repair add
# cells after placement, so a placed level is held to the placed figure
# that the outline was derived with.
if {[regexp {^[4-6]_} [file tail $::env(CHECK_ODB)]]} {
  set target $::env(MCS_UTILIZATION)
} else {
  set target $::env(MCS_PLACED_UTILIZATION)
}
set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilisation [expr {100.0 * $used / $core_area}]
puts [format "utilisation %.2f%% of %.1f um2 (target %s%%)" $utilisation $core_area $target]
if {abs($utilisation - $target) > 1.0} {
  fail utilisation [format "%.2f%% is more than 1 point from %s%%" $utilisation $target]
}

# ============================================================================
# Macros
# ============================================================================
set keepout_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set keepout_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set track_pitch [expr {round(0.048 * $dbu)}]

foreach {master_name corner orientation} $macro_plan {
  set placed [lsearch -all -inline -exact [lmap inst $macros {[$inst getMaster] getName}] $master_name]
  if {![llength $placed]} {
    fail macro "no instance of $master_name"
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set plan [lsearch -inline -exact -index 0 [lmap {m c o} $macro_plan {list $m $c $o}] [[$inst getMaster] getName]]
  if {![llength $plan]} {
    fail macro "$name ([[$inst getMaster] getName]) is not in the plan"
    continue
  }
  lassign $plan master_name corner orientation

  if {[$inst getOrient] ne $orientation} {
    fail macro "$name is [$inst getOrient], not $orientation"
  }
  if {[$box xMax] != [$core xMax]} {
    fail macro "$name is not against the east edge of the core"
  }
  if {($corner eq "south" && [$box yMin] - [$core yMin] >= $track_pitch) ||
      ($corner eq "north" && [$core yMax] - [$box yMax] >= $track_pitch)} {
    fail macro "$name is not in the $corner corner"
  }

  # pins facing the logic, to the west
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set iterm_box [$iterm getBBox]
    lappend pin_x [$iterm_box xMax]
  }
  if {[tcl::mathfunc::max {*}$pin_x] > ([$box xMin] + [$box xMax]) / 2} {
    fail macro "$name has signal pins on its east half, away from the logic"
  }

  # keep-out: no cell within the halo
  set x_low  [expr {[$box xMin] - $keepout_x}]
  set x_high [expr {[$box xMax] + $keepout_x}]
  set y_low  [expr {[$box yMin] - $keepout_y}]
  set y_high [expr {[$box yMax] + $keepout_y}]
  set intruders 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} continue
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x_high && [$cell_box xMax] > $x_low && [$cell_box yMin] < $y_high && [$cell_box yMax] > $y_low} {
      incr intruders
    }
  }
  if {$intruders} {
    fail keepout "$intruders cells lie within the keep-out of $name"
  }
}

# ============================================================================
# Pin sides
# ============================================================================
proc edge_of {bterm} {
  upvar #0 die die
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return [list north [expr {([$box xMin] + [$box xMax]) / 2.0 / [$die dx]}]] }
  if {[$box yMin] == [$die yMin]} { return [list south [expr {([$box xMin] + [$box xMax]) / 2.0 / [$die dx]}]] }
  if {[$box xMin] == [$die xMin]} { return [list west  [expr {([$box yMin] + [$box yMax]) / 2.0 / [$die dy]}]] }
  if {[$box xMax] == [$die xMax]} { return [list east  [expr {([$box yMin] + [$box yMax]) / 2.0 / [$die dy]}]] }
  return {inside 0}
}

lassign $scan_pins scan_edge scan_from scan_to
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  lassign [edge_of $bterm] edge position

  if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name]} {
    set wanted $scan_edge
    set from   $scan_from
    set to     $scan_to
  } else {
    set wanted ""
    foreach {group_edge from to patterns} $pin_groups {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set wanted $group_edge
          break
        }
      }
      if {$wanted ne ""} break
    }
  }
  if {$edge ne $wanted} {
    fail pins "$name is on the $edge edge, not $wanted"
  } elseif {$position < $from - 0.005 || $position > $to + 0.005} {
    fail pins [format "%s lies at %.3f of the %s edge, outside %.2f to %.2f" $name $position $edge $from $to]
  }
}

# ============================================================================
# Scan chains
# ============================================================================
proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# the loads of a net, seen through buffers and inverters, as {kind object}
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[loads_of [$output getNet]]
        }
      }
    } else {
      lappend loads [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list bterm $bterm]
  }
  return $loads
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match DFF* $master_name]} {
    fail scan "[$inst getName] ($master_name) is not a scan flop"
  }
}

set scan_enable_loads {}
foreach load [loads_of [[$block findBTerm scan_en] getNet]] {
  lassign $load kind object
  if {$kind eq "iterm"} {
    lappend scan_enable_loads "[[$object getInst] getName]/[[$object getMTerm] getName]"
  }
}
set unenabled 0
dict for {name unused} $scan_flops {
  if {"$name/SE" ni $scan_enable_loads} {
    incr unenabled
  }
}
if {$unenabled} {
  fail scan "$unenabled scan flops have SE off scan_en"
}

set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
for {set k 0} {$k < $chains} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set last ""
  while 1 {
    set next {}
    foreach load [loads_of $net] {
      lassign $load kind object
      if {$kind eq "bterm" && [string match scan_out* [$object getName]]} {
        lappend next $load
      } elseif {$kind eq "iterm" && [[$object getMTerm] getName] eq "SI"} {
        lappend next $load
      }
    }
    if {[llength $next] != 1} {
      fail scan "chain $k forks or breaks after [expr {$last eq {} ? {its port} : $last}]"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "bterm"} {
      if {[$object getName] ne "scan_out\[$k\]"} {
        fail scan "chain $k leaves through [$object getName]"
      }
      break
    }
    set flop [$object getInst]
    set last [$flop getName]
    if {![dict exists $scan_flops $last] || [dict get $scan_flops $last]} {
      fail scan "chain $k reaches $last twice or off the scan flops"
      break
    }
    dict set scan_flops $last 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$length > 400} {
    fail scan "chain $k holds $length flops, over 400"
  }
  if {[string match *sync_stage1* $last]} {
    fail scan "chain $k ends on the synchronizer stage $last"
  }
  puts "chain $k: $length flops"
}
set unchained [llength [lsearch -all -exact [dict values $scan_flops] 0]]
if {$unchained} {
  fail scan "$unchained scan flops are on no chain"
}

# ============================================================================
# Verdict
# ============================================================================
foreach failure $failures {
  puts "FLOORPLAN FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "FLOORPLAN PASS"
