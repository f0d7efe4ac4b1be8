# ============================================================================
# port_registers.tcl : output registers of tight ports beside their pins
# ============================================================================
# An output whose budget leaves only a clock-to-output and a port buffer
# (the nominate outputs, 15% of the period) gets its register and buffers
# moved next to its pin after global placement, and sized up to the
# strongest SLVT cells of their kind. Detailed placement then legalises
# them there, and the register's own input path takes the wire.

source $::env(MCS_PLAN)

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set wanted 0
  foreach pattern $pinned_ports {
    if {[string match $pattern $name]} {
      set wanted 1
    }
  }
  if {!$wanted || [$bterm getNet] eq "NULL"} continue

  # ---------------------------------------------------------------- cone
  # buffers back to the register, pin side first
  set cone {}
  set driver [output_driver [$bterm getNet]]
  while {$driver ne "NULL"} {
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend cone $inst
      set driver [output_driver [[$inst findITerm A] getNet]]
    } elseif {[string match SDFH* $master]} {
      lappend cone $inst
      break
    } else {
      utl::warn FLW 961 "port_registers.tcl: $name is driven through $master ([$inst getName]), left in place"
      set cone {}
      break
    }
  }
  if {![llength $cone]} continue

  # ---------------------------------------------------------------- move
  # a row of cells from the pin inwards
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin xMin] == [$die xMin]} {
    set step {1 0}
  } elseif {[$pin xMax] == [$die xMax]} {
    set step {-1 0}
  } elseif {[$pin yMin] == [$die yMin]} {
    set step {0 1}
  } else {
    set step {0 -1}
  }
  lassign $step step_x step_y
  foreach inst $cone {
    regexp {^(SDFH|BUF)} [[$inst getMaster] getName] -> kind
    set strongest [dict get {SDFH SDFHx4_ASAP7_75t_SL BUF BUFx4f_ASAP7_75t_SL} $kind]
    $inst swapMaster [[ord::get_db] findMaster $strongest]

    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set cell_x [expr {$x - ($step_x < 0 ? $width : ($step_x > 0 ? 0 : $width / 2))}]
    set cell_y [expr {$y - ($step_y < 0 ? $height : ($step_y > 0 ? 0 : $height / 2))}]
    set cell_x [expr {min(max($cell_x, [$core xMin]), [$core xMax] - $width)}]
    set cell_y [expr {min(max($cell_y, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    set x [expr {$x + $step_x * $width}]
    set y [expr {$y + $step_y * $height}]
    incr moved
  }
}
utl::info FLW 962 "port_registers.tcl: $moved cells moved beside their pins"
