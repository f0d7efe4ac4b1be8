# ============================================================================
# grt_post.tcl : slack after global routing and repair
# ============================================================================
# The routes are judged here, before detailed routing: the router's overflow
# stands in the log above, and the slack below is read on the global routes.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ---------------------------------------------------------------- long nets
# repair_design sizes up the driver of a long net, and repair_timing's moves
# can leave one that spans most of the level just over the 320 ps slew limit
# at its far loads (a 90 um net of the queue scheduler, 327 ps at global
# routing). Such a net is split: the loads in the far half of its span get a
# buffer of their own at their centre. Pins within 5% of the limit count,
# since detailed routes run longer than global ones. Timing is repaired after
# a split, and the nets are checked again, up to three rounds, so that the
# last change is a split and not a repair move.
proc long_slew_nets {threshold} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [get_pins [$iterm getName]]
      if {$pin ne "" && [get_property $pin slew_max] > $threshold} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

proc split_far_loads {net index} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y [$iterm getName]]
  }
  set loads [lsort -integer -index 0 $loads]

  # A net with one load gets its buffer halfway along instead.
  if {[llength $loads] == 1} {
    lassign [lindex $loads 0] distance x y name
    set far_pins [list [get_pins $name]]
    set centre [list [expr {($driver_x + $x) / 2.0 / $dbu}] [expr {($driver_y + $y) / 2.0 / $dbu}]]
    set far [list [lindex $loads 0]]
  } else {
    set far [lrange $loads [expr {[llength $loads] / 2}] end]
    set far_pins {}
    set sum_x 0
    set sum_y 0
    foreach load $far {
      lassign $load distance x y name
      lappend far_pins [get_pins $name]
      incr sum_x $x
      incr sum_y $y
    }
    set centre [list [expr {double($sum_x) / [llength $far] / $dbu}] [expr {double($sum_y) / [llength $far] / $dbu}]]
  }

  # A net that cannot take a buffer is left to sign-off's slew check.
  if {[catch {insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$net getName] -load_pins $far_pins \
                -location $centre -buffer_name split_slew_$index -net_name split_slew_net_$index} buffer]} {
    utl::warn FLW 983 "grt_post.tcl: [$net getName] not split: $buffer"
    return 0
  }
  set buffer [sta::sta_to_db_inst $buffer]
  set_dont_touch [get_cells [$buffer getName]]
  utl::info FLW 982 "grt_post.tcl: [$net getName] split, [llength $far] of [llength $loads] loads behind [$buffer getName]"
  return 1
}

set split_index 0
for {set round 1} {$round <= 3} {incr round} {
  set nets [long_slew_nets 304]
  if {![llength $nets]} break
  global_route -start_incremental
  set split 0
  foreach net $nets {
    incr split [split_far_loads $net $split_index]
    incr split_index
  }
  if {!$split} {
    global_route -end_incremental
    break
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  if {$round < 3} {
    global_route -start_incremental
    repair_timing_helper
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
}

# The split buffers were dont_touch through the repair rounds, which
# global_connect skips, so their supplies are joined here.
if {$split_index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match split_slew_* [$inst getName]]} {
      $inst setDoNotTouch 0
    }
  }
  global_connect
  write_guides $::env(RESULTS_DIR)/route.guide
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
