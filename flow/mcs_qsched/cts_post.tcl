# ============================================================================
# cts_post.tcl : the queue scheduler's tree hook, with its gated leaves split
# ============================================================================
# The hook of every level runs first (flow/scripts/cts_post.tcl): SRAMs on
# the register tree, port budgets, repair and mirroring.
source [file join [file dirname [info script]] .. scripts cts_post.tcl]

# ---------------------------------------------------------------- gated leaves
# Each queue entry clocks its 27 registers from a clock gate. The tree
# builder stops dividing such a net's H-tree once a branch holds 15 sinks or
# fewer, whatever the clustering settings, so an entry hangs on two leaves,
# the larger with 16 or 17 registers that lie wherever placement put the
# entry's logic. Routed, such leaves reached 64 to 70 ps of clock-pin slew
# at the slow corner, and the worst 64.1 ps at the typical corner, over the
# 60 ps limit (run 72), while every leaf of the ungated tree stayed under
# 41 ps. A leaf behind a clock gate with more than 12 registers spread over
# more than 20 um of half-perimeter, or whose registers span more than
# 40 um, is split here in two: its sinks are parted in two groups by place,
# the leaf buffer moves to the centre of one, and a second buffer of the
# same cell, on the same input net, drives the other from its centre. Both
# halves keep the leaf's depth in the tree.
set split_registers 12
set split_span_um   20.0
set split_wide_um   40.0

set dbu [$block getDbUnitsPerMicron]

proc sink_centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc sink_distance {iterm point} {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

set split_leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {[ungated $net]} continue
  set sinks {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend sinks $iterm
    if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock]} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set registers [llength $xs]
  if {$registers < 4} continue
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {($registers > $split_registers && $span > $split_span_um) || $span > $split_wide_um} {
    lappend split_leaves [list $net $sinks $registers $span]
  }
}

set index 0
foreach leaf $split_leaves {
  lassign $leaf net sinks registers span
  set driver_iterm [driver_of $net]
  set driver [$driver_iterm getInst]
  set input_net [[$driver findITerm A] getNet]
  # two groups by two-means on the registers' places, seeded with the sink
  # farthest from their centre and the sink farthest from that one, in
  # five rounds of moving each sink to the nearer centre
  set middle [sink_centre $sinks]
  set seed_a [lindex $sinks 0]
  foreach iterm $sinks {
    if {[sink_distance $iterm $middle] > [sink_distance $seed_a $middle]} {
      set seed_a $iterm
    }
  }
  set seed_b $seed_a
  set point_a [sink_centre [list $seed_a]]
  foreach iterm $sinks {
    if {[sink_distance $iterm $point_a] > [sink_distance $seed_b $point_a]} {
      set seed_b $iterm
    }
  }
  set point_b [sink_centre [list $seed_b]]
  for {set round 0} {$round < 5} {incr round} {
    set stay {}
    set move {}
    foreach iterm $sinks {
      if {[sink_distance $iterm $point_b] < [sink_distance $iterm $point_a]} {
        lappend move $iterm
      } else {
        lappend stay $iterm
      }
    }
    if {![llength $move] || ![llength $stay]} break
    set point_a [sink_centre $stay]
    set point_b [sink_centre $move]
  }
  if {![llength $move] || ![llength $stay]} {
    utl::warn FLW 971 "cts_post.tcl: [$net getName] could not be split"
    continue
  }
  # the leaf's own buffer goes to the centre of the sinks it keeps
  $driver setLocation [expr {[lindex $point_a 0] - [[$driver getMaster] getWidth] / 2}] [lindex $point_a 1]
  $driver setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$index]
  set split_net [odb::dbNet_create $block clknet_split_$index]
  $split_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm [[$driver_iterm getMTerm] getName]] connect $split_net
  foreach iterm $move {
    $iterm disconnect
    $iterm connect $split_net
  }
  $buffer setLocation [expr {[lindex $point_b 0] - [[$buffer getMaster] getWidth] / 2}] [lindex $point_b 1]
  $buffer setPlacementStatus PLACED
  utl::info FLW 972 [format "cts_post.tcl: %s (%d registers over %.1f um) split, %d of %d sinks to clkbuf_split_%d" \
    [$net getName] $registers $span [llength $move] [llength $sinks] $index]
  incr index
}
utl::info FLW 973 "cts_post.tcl: $index gated leaves split"

if {$index} {
  detailed_placement
  check_placement -verbose
  global_connect
  estimate_parasitics -placement
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_clock_skew -digits 3
}
