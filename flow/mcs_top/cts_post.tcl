# ============================================================================
# cts_post.tcl : branch balancing of the top's clock, then repair
# ============================================================================
set block [ord::get_db_block]

# The partitions cut their clock wires to 25 um after the tree, for
# registers far from their clock gate's leaf buffer. The top has no clock
# gate, every register hangs on a leaf cluster of the tree builder, and the
# cut would also break up the trunk, so the top leaves its wires as built.
# Clock wires get estimated parasitics only once the clocks are propagated.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Branches
# ============================================================================
# A branch is a partition tap or a leaf root of the top's registers. Its
# latency is the arrival at the partition clock pin plus the insertion delay
# that the partition's Liberty view gives, or the mean arrival at the
# registers below the leaf root.

source [file join [file dirname [info script]] clock_branches.tcl]

set branches {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clk_tap_(.+)$} $name -> partition]} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} break
    }
    set master [[[$iterm getInst] getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    dict set branches $name [dict create sinks [list [get_pins $partition/$pin]] \
      slow [view_insertion $master $pin slow] fast [view_insertion $master $pin fast]]
  } elseif {[regexp {^clk_(north|south)_[0-9]+$} $name]} {
    dict set branches $name [dict create sinks [branch_sinks [[$inst findITerm Y] getNet]] slow 0 fast 0]
  }
}

# ============================================================================
# Balance
# ============================================================================
# Latencies are compared without derates, the slow corner's from the late
# arrivals and the fast corner's from the early ones. The constraints are
# read again below, which sets the derates back.
set_timing_derate -early 1.0
set_timing_derate -late 1.0

proc side_latency {branch side} {
  set property [expr {$side eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
  set total 0.0
  foreach sink [dict get $branch sinks] {
    set total [expr {$total + [get_property $sink $property]}]
  }
  return [expr {$total / [llength [dict get $branch sinks]] + [dict get $branch $side]}]
}

proc latencies {branches} {
  set found {}
  dict for {name branch} $branches {
    dict set found $name [list [side_latency $branch slow] [side_latency $branch fast]]
  }
  return $found
}

# A branch's lag behind the latest branches is the mean of its two corners'
# lags, each as a fraction of that corner's latest latency, in picoseconds
# of the slow corner. The delay chains are of the tree's own buffer, which
# scales between the corners as the partitions' trees do: chains of BUFx2
# left the partitions 40 ps after the top's registers at the fast corner.
proc lag {latency targets} {
  lassign $latency slow fast
  lassign $targets slow_target fast_target
  return [expr {0.5 * (($slow_target - $slow) / $slow_target + ($fast_target - $fast) / $fast_target) * $slow_target}]
}

# Every branch is brought up to the latest ones, one buffer at a time ahead
# of its root, until its lag is under half a buffer's delay.
set before  [latencies $branches]
set targets {}
foreach corner {0 1} {
  lappend targets [tcl::mathfunc::max {*}[lmap value [dict values $before] {lindex $value $corner}]]
}
set step       15.0
set delay_cell BUFx12_ASAP7_75t_L
set dbu        [$block getDbUnitsPerMicron]
set added      0
set latency $before
for {set round 0} {$round < 60} {incr round} {
  set behind {}
  dict for {name value} $latency {
    if {[lag $value $targets] > $step / 2} {
      lappend behind $name
    }
  }
  if {![llength $behind]} break
  foreach name $behind {
    lassign [[$block findInst $name] getLocation] x y
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${name}_delay_$added -net_name ${name}_delay_$added
    incr added
  }
  estimate_parasitics -placement
  set previous $latency
  set latency [latencies $branches]
  set gains {}
  foreach name $behind {
    lappend gains [expr {[lag [dict get $previous $name] $targets] - [lag [dict get $latency $name] $targets]}]
  }
  set step [expr {max(5.0, [tcl::mathfunc::min {*}$gains])}]
}

utl::info FLW 974 [format "cts_post.tcl: %d delay buffers, branches at %.1f ps slow and %.1f ps fast" $added {*}$targets]
puts [format "%-22s %6s %12s %12s %12s" branch sinks "slow before" "slow after" "fast after"]
dict for {name branch} $branches {
  puts [format "%-22s %6d %12.1f %12.1f %12.1f" $name [llength [dict get $branch sinks]] \
    [lindex [dict get $before $name] 0] {*}[dict get $latency $name]]
}

# ============================================================================
# Constraints and repair
# ============================================================================
# Read again with the tree built, so that every port delay counts from the
# registers' mean clock arrival.
set ::clock_tree_built 1
source $::env(MCS_SDC_FILE)

# Repair may size the scan flops, and mends hold with the HB delay cells,
# which the platform's dont-use list bars. The top's input ports and scan
# links need more hold cells than the default limit of 20% of the instances.
unset_dont_use [get_lib_cells */SDFH*]
unset_dont_use [get_lib_cells */HB*]

# ---------------------------------------------------------------- handshakes
# req_valid_q and wdat_valid_q each take a fabric input ANDed with the
# registered ready of the same port (fab_req_ready, fab_wdat_ready). Hold
# repair walks a register's worst path from its start and puts a hold cell
# after every driver whose loads still miss the margin, the shared gate's
# output among them. Where the ready register's own path, short and on
# another branch, missed too, the fabric input's path got a third hold cell
# (80 ps at SS) after the gate: the top's worst setup path in the build of
# run 62 (+0.144 ns) and not in that of run 59, where the worst was +0.177 ns.
# One hold cell on the ready register's branch into the gate, ahead of the
# repair, mends that path where only it runs, so that the fabric input's
# path gets the cells that its own hold needs.
proc handshake_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(req_valid_q|wdat_valid_q|fab_req_ready|fab_wdat_ready)\$} [$inst getName] -> name]} {
    dict set registers $name $inst
  }
}
set handshake_cells 0
foreach {capture launch} {req_valid_q fab_req_ready wdat_valid_q fab_wdat_ready} {
  if {![dict exists $registers $capture] || ![dict exists $registers $launch]} {
    utl::error FLW 987 "cts_post.tcl: no register $capture or $launch"
  }
  # the gate that drives the capturing register, behind any buffers
  set gate [handshake_driver [[[dict get $registers $capture] findITerm D] getNet]]
  while {$gate ne "NULL" && [string match BUF* [[$gate getMaster] getName]]} {
    set gate [handshake_driver [[$gate findITerm A] getNet]]
  }
  if {$gate eq "NULL"} {
    utl::error FLW 988 "cts_post.tcl: $capture has no gate ahead of its D pin"
  }
  # its input from the ready register, behind inverters and buffers
  set found {}
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set source [handshake_driver [$iterm getNet]]
    while {$source ne "NULL" && [regexp {^(INV|BUF)} [[$source getMaster] getName]]} {
      set source [handshake_driver [[$source findITerm A] getNet]]
    }
    if {$source eq [dict get $registers $launch]} {
      lappend found $iterm
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 989 "cts_post.tcl: [llength $found] inputs of [$gate getName] come from $launch, where one was expected"
  }
  set pin "[$gate getName]/[[[lindex $found 0] getMTerm] getName]"
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [get_pins $pin] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name ${capture}_ready_hold -net_name ${capture}_ready_hold
  incr handshake_cells
}
utl::info FLW 990 "cts_post.tcl: $handshake_cells hold cells on the ready branches of the handshake registers"

estimate_parasitics -placement
repair_timing_helper -max_buffer_percent 60

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
