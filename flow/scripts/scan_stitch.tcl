# ============================================================================
# scan_stitch.tcl : stitch the scan chains by placed location
# ============================================================================
# The flops are cut into one vertical strip a chain, west to east, and each
# chain runs from its scan_in port along the west half of its strip and back
# along the east half to its scan_out port.

set block [ord::get_db_block]
set die   [$block getDieArea]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center_of {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A port buffer beside the pin, as the flow's own port buffering gives every
# other port. Detailed placement legalises it later.
proc port_buffer {name input_net bterm} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net

  set core [$block getCoreArea]
  lassign [pin_center_of $bterm] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output_net
}

# ---------------------------------------------------------------- ports
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> k]} {
    lappend ports [list $k {*}[pin_center_of $bterm]]
  }
}
set chains [llength $ports]
if {!$chains} {
  utl::error FLW 921 "scan_stitch.tcl: the design has no scan_in ports"
}
set ports [lsort -integer -index 1 $ports]

# ---------------------------------------------------------------- flops
set clock_net [[$block findBTerm clk] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue

  # one clock domain: clk itself or a clock gate on clk
  set clock_driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$clock_driver ne "NULL"} {
    set gate [$clock_driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm CLK] getNet] ne $clock_net} {
      utl::error FLW 922 "scan_stitch.tcl: [$inst getName] is clocked from outside clk"
    }
  }
  lappend flops [list $inst {*}[center_of $inst]]
}

set length [expr {([llength $flops] + $chains - 1) / $chains}]
if {$length > 400} {
  utl::error FLW 923 "scan_stitch.tcl: [llength $flops] flops need chains of $length, over 400"
}
set flops [lsort -integer -index 1 $flops]

# ---------------------------------------------------------------- order
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half  [expr {([llength $strip] + 1) / 2}]
  set west  [lrange $strip 0 [expr {$half - 1}]]
  set east  [lrange $strip $half end]

  # leave the port edge along the west half, come back along the east half
  lassign [lindex $ports $chain] k port_x port_y
  if {$port_y < $die_middle} {
    set order [concat [lsort -integer -index 2 $west] [lsort -integer -decreasing -index 2 $east]]
  } else {
    set order [concat [lsort -integer -decreasing -index 2 $west] [lsort -integer -index 2 $east]]
  }
  set order [lmap entry $order {lindex $entry 0}]

  # a chain must not end on a synchronizer's first stage
  if {[string match *sync_stage1* [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }
  dict set orders $k $order
}

# ---------------------------------------------------------------- stitch
dict for {k order} $orders {
  set scan_in [$block findBTerm "scan_in\[$k\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$k"]
    $scan_in connect $port_net
  }
  set net ""
  foreach iterm [$port_net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$net eq ""} {
    set net [port_buffer "scan_in_buffer_$k" $port_net $scan_in]
  }

  foreach flop $order {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      utl::error FLW 924 "scan_stitch.tcl: [$flop getName] is already on a chain"
    }
    $scan_input connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }

  # The RTL ties scan_out low. Follow the port back through its buffers to
  # the tie cell, and feed the first buffer, or the port, from the chain.
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  set port_net [$scan_out getNet]
  set load $scan_out
  set driver NULL
  if {$port_net ne "NULL"} {
    set driver [driver_of $port_net]
  }
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set load [[$driver getInst] findITerm A]
    set driver [driver_of [$load getNet]]
  }
  if {$driver ne "NULL" && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 925 "scan_stitch.tcl: scan_out\[$k\] is driven by [[$driver getInst] getName], not a tie"
  }
  set tie_net [$load getNet]
  if {$tie_net ne "NULL"} {
    $load disconnect
  }
  if {$load eq $scan_out} {
    set net [port_buffer "scan_out_buffer_$k" $net $scan_out]
  }
  $load connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
    if {$driver ne "NULL"} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $tie_net
  }
  utl::info FLW 926 "scan_stitch.tcl: chain $k holds [llength $order] flops"
}
