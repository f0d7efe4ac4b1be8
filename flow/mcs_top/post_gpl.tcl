# ============================================================================
# post_gpl.tcl : stitch the top's own chains after global placement
# ============================================================================
# The partitions' chains reach their scan ports through the RTL. The top's
# own chains are those whose scan_out the RTL ties low. The last of them
# holds the ring_clk flops, and the others the clk flops, cut into slices
# west to east. Each clk chain runs east along the south strip of its slice
# and back west along the north strip.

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

proc center_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer beside the port, as the flow's port buffering gives every other
# port. Detailed placement legalises it later.
proc port_buffer {name input_net bterm} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  lassign [center_of [$bterm getBBox]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output_net
}

# the last load before the port and the driver behind the port's buffers
proc driver_behind {bterm} {
  set load $bterm
  set net  [$bterm getNet]
  set driver NULL
  if {$net ne "NULL"} {
    set driver [driver_of $net]
  }
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set load [[$driver getInst] findITerm A]
    set driver [driver_of [$load getNet]]
  }
  return [list $load $driver]
}

# ============================================================================
# Scan enable
# ============================================================================
# Global placement held scan_en untouched, and port buffering passed it by.
set scan_enable [[$block findBTerm scan_en] getNet]
$scan_enable setDoNotTouch false
set enable_loads [$scan_enable getITerms]
set enable_net [port_buffer scan_en_buffer $scan_enable [$block findBTerm scan_en]]
foreach iterm $enable_loads {
  $iterm disconnect
  $iterm connect $enable_net
}

# ============================================================================
# Flops by clock domain
# ============================================================================
# The top has no clock gates, so each flop's clock comes from a clock port,
# at most through the port's buffers, until the tree is built.
proc clock_port_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port_of [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    utl::error FLW 951 "post_gpl.tcl: [$inst getName] is not clocked from clk or ring_clk"
  }
  dict lappend domains $clock [list $inst {*}[center_of [$inst getBBox]]]
}

# ============================================================================
# The top's own chains
# ============================================================================
set own_chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> k]} continue
  set driver [lindex [driver_behind $bterm] 1]
  if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    lappend own_chains $k
  }
}
set own_chains [lsort -integer $own_chains]
if {[llength $own_chains] < 2} {
  utl::error FLW 956 "post_gpl.tcl: the RTL leaves [llength $own_chains] chains to the top, too few for two clock domains"
}
set ring_chain [lindex $own_chains end]
set clk_chains [lrange $own_chains 0 end-1]

# ============================================================================
# Chain order
# ============================================================================
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]

# east along the south half of a slice, back west along its north half
proc loop_order {flops die_middle} {
  set south {}
  set north {}
  foreach flop $flops {
    if {[lindex $flop 2] < $die_middle} {
      lappend south $flop
    } else {
      lappend north $flop
    }
  }
  set order [concat [lsort -integer -index 1 $south] [lsort -integer -decreasing -index 1 $north]]
  return [lmap entry $order {lindex $entry 0}]
}

set chain_flops [dict create]
set clk_flops [lsort -integer -index 1 [dict get $domains clk]]
set length [expr {([llength $clk_flops] + [llength $clk_chains] - 1) / [llength $clk_chains]}]
set slice_start 0
foreach k $clk_chains {
  set slice [lrange $clk_flops $slice_start [expr {$slice_start + $length - 1}]]
  dict set chain_flops $k [loop_order $slice $die_middle]
  incr slice_start $length
}
dict set chain_flops $ring_chain [loop_order [dict get $domains ring_clk] $die_middle]

# ============================================================================
# Stitch
# ============================================================================
dict for {k order} $chain_flops {
  if {[llength $order] > 400} {
    utl::error FLW 952 "post_gpl.tcl: chain $k holds [llength $order] flops, over 400"
  }

  # A chain must not end on a synchronizer's first stage.
  if {[string match *sync_stage1* [[lindex $order end] getName]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  # ---------------------------------------------------------------- scan_in
  set scan_in  [$block findBTerm "scan_in\[$k\]"]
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

  # ---------------------------------------------------------------- flops
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      utl::error FLW 953 "post_gpl.tcl: [$flop getName] is already on a chain"
    }
    $scan_input connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $net
    }
  }

  # ---------------------------------------------------------------- scan_out
  # The RTL ties scan_out low. Follow the port back through its buffers to
  # the tie cell, and feed the first buffer, or the port, from the chain.
  set scan_out [$block findBTerm "scan_out\[$k\]"]
  lassign [driver_behind $scan_out] load driver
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
  utl::info FLW 955 "post_gpl.tcl: chain $k holds [llength $order] flops"
}

# ============================================================================
# Sector write-data repeaters
# ============================================================================
# Each bit of sec_wdata runs from the front end's north edge to all four
# queue schedulers along the north strip. Buffered net by net, the far ends
# at the outer instances missed the slew limit once routed. The placer's
# buffers on the lane are therefore removed, and every bit gets a west and
# an east chain of repeaters at fixed steps from its front-end pin, each in
# a band of the strip that follows the bit. A queue-scheduler pin hangs on
# the segment that passes over it.
set dbu           [$block getDbUnitsPerMicron]
set core          [$block getCoreArea]
set lane_spacing  [expr {round($::env(MCS_LANE_REPEATER_SPACING) * $dbu)}]
set lane_master   [[ord::get_db] findMaster $::env(MCS_LANE_REPEATER_CELL)]
set head_offset   [expr {round(2.0 * $dbu)}]
set frontend      [$block findInst u_frontend]

# buffers and partition pins below a net, through buffers alone
proc lane_tree {net} {
  set buffers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend sinks $iterm
      continue
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      utl::error FLW 958 "post_gpl.tcl: [$inst getName] on the sector write-data lane is no buffer"
    }
    lassign [lane_tree [[$inst findITerm Y] getNet]] below_buffers below_sinks
    lappend buffers $inst {*}$below_buffers
    lappend sinks {*}$below_sinks
  }
  return [list $buffers $sinks]
}

# ---------------------------------------------------------------- strip bands
set strip_low 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_low [expr {max($strip_low, [[$inst getBBox] yMax])}]
  }
}
set strip_low  [expr {$strip_low + round(1.0 * $dbu)}]
set strip_high [expr {[$core yMax] - [$lane_master getHeight] - round(1.0 * $dbu)}]

set lane_pins {}
foreach iterm [$frontend getITerms] {
  if {[regexp {^sec_wdata\[([0-9]+)\]$} [[$iterm getMTerm] getName] -> bit]} {
    lappend lane_pins [list $bit $iterm]
  }
}
set lane_bits [llength $lane_pins]

# ---------------------------------------------------------------- chains
set removed  0
set inserted 0
foreach entry $lane_pins {
  lassign $entry bit source
  set source_net [$source getNet]
  lassign [lane_tree $source_net] buffers sinks
  if {[llength $sinks] != 4} {
    utl::error FLW 959 "post_gpl.tcl: sec_wdata\[$bit\] reaches [llength $sinks] queue schedulers, not 4"
  }

  foreach sink $sinks {
    $sink disconnect
  }
  set old_nets {}
  foreach buffer $buffers {
    lappend old_nets [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    incr removed
  }
  foreach net $old_nets {
    odb::dbNet_destroy $net
  }

  set pin_x [lindex [center_of [$source getBBox]] 0]
  set band_y [expr {round($strip_low + ($strip_high - $strip_low) * ($bit + 0.5) / $lane_bits)}]
  foreach side {west east} sign {-1 1} {
    set side_sinks {}
    set reach 0
    foreach sink $sinks {
      set distance [expr {$sign * ([lindex [center_of [$sink getBBox]] 0] - $pin_x)}]
      if {$distance > 0} {
        lappend side_sinks [list $sink $distance]
        set reach [expr {max($reach, $distance)}]
      }
    }
    if {![llength $side_sinks]} continue

    set segments {}
    set net $source_net
    set count [expr {($reach + $lane_spacing - 1) / $lane_spacing}]
    for {set k 0} {$k < $count} {incr k} {
      set name sec_wdata_${side}_${bit}_$k
      set repeater [odb::dbInst_create $block $lane_master $name]
      set output [odb::dbNet_create $block ${name}_net]
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $output
      set x [expr {$pin_x + $sign * ($k * $lane_spacing + $head_offset) - [$lane_master getWidth] / 2}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$lane_master getWidth])}]
      $repeater setLocation $x $band_y
      $repeater setPlacementStatus PLACED
      lappend segments $output
      set net $output
      incr inserted
    }
    foreach side_sink $side_sinks {
      lassign $side_sink sink distance
      $sink connect [lindex $segments [expr {min($count - 1, $distance / $lane_spacing)}]]
    }
  }
}
utl::info FLW 960 "post_gpl.tcl: sector write-data lane, $removed placement buffers replaced by $inserted repeaters"

# ============================================================================
# Output port buffers
# ============================================================================
# Timing-driven placement rebuffers long nets while the cells still move,
# and can leave an output's last buffer far from its pin. Repair checks the
# slew at cell pins but not at ports, so such a wire would stay. A buffer
# beside the pin puts the long wire on a cell pin that repair sees.
set port_reach [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
set moved_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  lassign [center_of [[$driver getInst] getBBox]] driver_x driver_y
  lassign [center_of [$bterm getBBox]] port_x port_y
  if {abs($driver_x - $port_x) + abs($driver_y - $port_y) <= $port_reach} continue
  set name [string map {[ _ ] {}} [$bterm getName]]_port_buffer

  # The netlist writer names a port's net after the port. The old net keeps
  # that name unless renamed, and would short the buffer's input to its output.
  if {[$net getName] eq [$bterm getName]} {
    $net rename ${name}_input
  }
  $bterm disconnect
  set port_net [port_buffer $name $net $bterm]
  $bterm connect $port_net
  incr moved_ports
}
utl::info FLW 957 "post_gpl.tcl: $moved_ports outputs get a buffer beside their pin"

# Port buffers and timing-driven repair added cells since the power grid was
# built, so their supply pins are joined here.
global_connect
