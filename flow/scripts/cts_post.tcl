# ============================================================================
# cts_post.tcl : SRAMs on the register tree, port budgets, repair
# ============================================================================
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# ---------------------------------------------------------------- leaf buffers
# A leaf buffer drives register clock pins, and its own tree goes back to
# the clk port through buffers alone. Leaves behind clock gates are left
# out, since an SRAM there would stop with its gate.
proc ungated {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || [dict exists $leaves [[$driver getInst] getName]] || ![ungated $net]} continue
  dict set leaves [[$driver getInst] getName] [$driver getInst]
}
if {![dict size $leaves] && [llength $::sram_clock_pins]} {
  utl::error FLW 953 "cts_post.tcl: the tree has no leaf buffer to copy for the SRAMs"
}

# ---------------------------------------------------------------- SRAM clock pins
# Each SRAM gets a copy of the nearest leaf buffer, fed from the same net
# and placed at its clock pins, so it is clocked at about the latency of
# the registers around it. The leaf itself stays within its fanout limit.
set sram_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name
  dict lappend sram_pins $inst_name $pin_name
}

dict for {inst_name pin_names} $sram_pins {
  set sram  [$block findInst $inst_name]
  set box   [[$sram findITerm [lindex $pin_names 0]] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set nearest ""
  set nearest_distance ""
  dict for {name leaf} $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  set index  [lsearch [dict keys $sram_pins] $inst_name]
  set name   clkbuf_sram_$index
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set net    [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach pin_name $pin_names {
    [$sram findITerm $pin_name] connect $net
  }
  $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth]}] $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 954 [format "cts_post.tcl: %s (%s) on %s, a copy of %s from %.1f um" $inst_name \
    [join $pin_names ", "] $name [$nearest getName] [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]]
}

# ---------------------------------------------------------------- constraints
# Read again with the tree built, so that every port delay counts from the
# registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(MCS_SDC_FILE)

# ---------------------------------------------------------------- SRAM hold margin
# An SRAM's leaf buffer drives a long wire, whose delay moves more from
# placement to routing than a register leaf's (up to 14 ps at the fast
# corner in the front end). The SRAM clock pins get 20 ps of hold
# uncertainty on top of the clock's 8 ps here. The stage's written
# constraints carry it into the repair after global routing, and the
# committed constraints stay as they are.
set sram_clocks [lmap entry $::sram_clock_pins {join $entry /}]
if {[llength $sram_clocks]} {
  set_clock_uncertainty -hold 28 [get_pins $sram_clocks]
}

# ---------------------------------------------------------------- repair
# The platform bars SDF*, so that synthesis maps no scan flop. Repair may
# size the scan flops, which drive the partition's output ports.
unset_dont_use [get_lib_cells */SDFH*]

# Hold is mended with the HB delay cells, which the platform's *xp* bars.
# In the front end they took a third fewer cells than BUFx2 for the same
# repair. Every input port and most scan links need hold cells, because the
# port delay counts from the early-derated mean arrival against a
# late-derated capture clock, so the count passes the default limit of 20%
# of the instances.
unset_dont_use [get_lib_cells */HB*]

estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 60

detailed_placement
optimize_mirroring

# ---------------------------------------------------------------- orientation
# The mirroring step breaks ties between equal wire lengths in an order that
# follows the memory addresses of the nets, so the same placement can leave
# a few flip-flops mirrored either way (record r20). MCS_TREE_ORIENT, empty
# in the flow, names a file of instance and orientation pairs that are set
# here, which builds a level on a chosen one of those outcomes.
if {[info exists ::env(MCS_TREE_ORIENT)] && $::env(MCS_TREE_ORIENT) ne ""} {
  set handle [open $::env(MCS_TREE_ORIENT)]
  set count 0
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 2} {
      utl::error FLW 964 "cts_post.tcl: unparsed line in $::env(MCS_TREE_ORIENT): $line"
    }
    lassign $line name orient
    # a bus bit's name is kept with its brackets escaped
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      utl::error FLW 965 "cts_post.tcl: no instance $name for $::env(MCS_TREE_ORIENT)"
    }
    set was [$inst getOrient]
    set mirror [dict get {R0 MY MY R0 MX R180 R180 MX} $was]
    if {$orient ne $was && $orient ne $mirror} {
      utl::error FLW 966 "cts_post.tcl: $name is $was, and $orient is not it or its mirror $mirror"
    }
    $inst setLocationOrient $orient
    utl::info FLW 967 "cts_post.tcl: $name $was -> $orient"
    incr count
  }
  close $handle
  if {!$count} {
    utl::error FLW 968 "cts_post.tcl: $::env(MCS_TREE_ORIENT) names no instance"
  }
}

check_placement -verbose

# cells added by repair join the supplies
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 3
