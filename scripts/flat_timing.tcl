# ============================================================================
# flat_timing.tcl : flat setup and hold across every level
# ============================================================================
if {![info exists flat_loaded]} {
  source [file join [file dirname [info script]] flat_load.tcl]
}
set flat_started [clock seconds]

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# top, or the partition instance that holds the pin
proc owner {pin} {
  set name [get_full_name $pin]
  dict for {instance module} $::flat_partitions {
    if {[string match $instance/* $name]} { return $instance }
  }
  return top
}

# ============================================================================
# Path sets
# ============================================================================
# A path inside a partition copy starts and ends on its cells, and a top path
# on the top's own cells and ports. A path across a boundary passes a pin of
# a partition, so one that leaves a partition and comes back counts there too.
set top_cells {}
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} { lappend top_cells $cell }
}
set path_sets [list top [list -from [concat $top_cells [all_inputs]] -to [concat $top_cells [all_outputs]]]]

set boundary_pins {}
dict for {instance module} $flat_partitions {
  set cells [get_cells $instance/*]
  lappend path_sets $instance [list -from $cells -to $cells]
  lappend boundary_pins {*}[get_pins $instance/*]
}
if {[llength $boundary_pins]} {
  lappend path_sets boundary [list -through $boundary_pins]
}

# ============================================================================
# Failing endpoints
# ============================================================================
# Each failing endpoint counts once, in the set of its worst path's ends.
set report_file $flat_reports/$flat_name.rpt
set report_args {-format full_clock_expanded -fields {slew cap fanout} -digits 1}
sta::parse_report_path_options flat_timing report_args full 0
set paths_file $flat_reports/$flat_name.paths.rpt
close [open $paths_file w]

set failing {}
foreach {side check} {max setup min hold} {
  dict set failing all $check [list 0.0 0]
  foreach {label filter} $path_sets {
    dict set failing $label $check [list 0.0 0]
  }
  foreach end [find_timing_paths -path_delay $side -slack_max 0 -sort_by_slack \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    set start [owner [[[$end path] start_path] pin]]
    set finish [owner [$end pin]]
    set label [expr {$start eq $finish ? $start : "boundary"}]
    foreach key [list all $label] {
      lassign [dict get $failing $key $check] tns count
      dict set failing $key $check [list [expr {$tns + [$end slack]}] [incr count]]
    }
  }
}

# ============================================================================
# Worst paths by set
# ============================================================================
set header [format "%-12s %-6s %10s %12s %10s" "Paths" "Check" "WNS (ps)" "TNS (ps)" "Failing"]
set table [list "Flat timing of $flat_top, mode $flat_mode, corner $flat_corner"]
if {$flat_development} {
  lappend table "DEVELOPMENT RUN. Top parasitics: $flat_top_spef"
}
lappend table "" $header [string repeat - [string length $header]]

set flat_worst {}
foreach {label filter} [concat [list all {}] $path_sets] {
  set ends [find_timing_paths -path_delay min_max -sort_by_slack \
              -group_path_count 1 -endpoint_path_count 1 {*}$filter]
  foreach {side check} {max setup min hold} {
    set worst_end ""
    foreach end $ends {
      if {[$end min_max] eq $side} {
        set worst_end $end
        break
      }
    }
    if {$worst_end eq ""} {
      lappend flat_problems "no $check path in set $label"
      set worst none
    } else {
      set worst [ps [$worst_end slack]]
      if {$worst < 0} {
        lappend flat_problems "$check $worst ps in $label"
      }
      sta::redirect_file_append_begin $paths_file
      puts "[string repeat = 76]\nWorst $check path, set $label\n[string repeat = 76]"
      sta::report_path_ends [list $worst_end]
      sta::redirect_file_end
    }
    lassign [dict get $failing $label $check] tns count
    lappend table [format "%-12s %-6s %10s %12s %10d" $label $check $worst [ps $tns] $count]
    dict set flat_worst $check$label $worst
  }
}

# ============================================================================
# Five worst paths of each check
# ============================================================================
# Logic counts the cells between the start and the end other than buffers
# and inverters, Cells counts them all. A path is in to reg, reg to reg or
# reg to out, in its set.
proc path_row {check end} {
  set cells {}
  set logic 0
  foreach point [lrange [get_property $end points] 1 end-1] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set cell [$pin instance]
    if {[dict exists $cells $cell]} continue
    dict set cells $cell 1
    set library_cell [get_lib_cells -of_objects $cell]
    if {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]} {
      incr logic
    }
  }

  set ends {}
  foreach pin [list [[[$end path] start_path] pin] [$end pin]] {
    if {[$pin is_top_level_port]} {
      lappend ends [get_full_name $pin] port
    } else {
      lappend ends [get_full_name [$pin instance]] reg
    }
  }
  lassign $ends start start_kind finish finish_kind
  set start_set [owner [[[$end path] start_path] pin]]
  set finish_set [owner [$end pin]]
  set label [expr {$start_set eq $finish_set ? $start_set : "boundary"}]
  set kind [string map {port in} $start_kind]-[string map {port out} $finish_kind]
  return [format "%-6s %9s %5d %5d  %-22s %s -> %s" $check [ps [$end slack]] $logic \
            [dict size $cells] "$kind $label" $start $finish]
}

set path_header [format "%-6s %9s %5s %5s  %-22s %s" Check "Slack" Logic Cells Class "Start -> end"]
lappend table "" "Five worst paths, slack in ps" $path_header [string repeat - 100]
foreach {side check} {max setup min hold} {
  set worst_rows {}
  foreach end [find_timing_paths -path_delay $side -sort_by_slack \
                 -group_path_count 5 -endpoint_path_count 1] {
    lappend worst_rows [list [$end slack] [path_row $check $end]]
  }
  foreach row [lrange [lsort -real -index 0 $worst_rows] 0 4] {
    lappend table [lindex $row 1]
  }
}

# ============================================================================
# Checks of the setup
# ============================================================================
# An unclocked register, a loop or an unconstrained endpoint leaves paths
# untimed, so each fails the run. Only an endpoint that nothing but input
# ports reaches is let pass, as the asynchronous resets reach their
# synchronizers.
sta::redirect_string_begin
check_setup -verbose -no_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
if {[string trim $setup_log] ne ""} {
  lappend flat_problems "check_setup: [lindex [split [string trim $setup_log] \n] 0]"
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoint_log [sta::redirect_string_end]
set unconstrained 0
foreach line [split $endpoint_log \n] {
  if {![regexp {^  (\S+)} $line -> name]} continue
  set endpoint [get_pins -quiet $name]
  if {![llength $endpoint]} {
    set endpoint [get_ports -quiet $name]
  }
  if {![llength $endpoint]} {
    incr unconstrained
    continue
  }
  foreach start [get_fanin -to $endpoint -flat -startpoints_only] {
    if {![llength [get_ports -quiet [get_full_name $start]]]} {
      incr unconstrained
      break
    }
  }
}
if {$unconstrained} {
  lappend flat_problems "$unconstrained unconstrained endpoints"
}

set setup_file [open $flat_reports/$flat_name.check_setup.txt w]
puts -nonewline $setup_file $setup_log$endpoint_log
close $setup_file

set report [open $report_file w]
puts $report [join $table \n]
close $report
puts [join $table \n]
puts "flat: timing took [expr {[clock seconds] - $flat_started}] s"

# ============================================================================
# Clock report and result
# ============================================================================
if {[info exists ::env(FLAT_CLOCK_REPORT)] && $::env(FLAT_CLOCK_REPORT)} {
  source [file join [file dirname [info script]] clock_report.tcl]
}

lassign [dict get $failing all setup] setup_tns
lassign [dict get $failing all hold] hold_tns
set label [expr {$flat_development ? "FLAT DEVELOPMENT" : "FLAT"}]
set verdict [expr {[llength $flat_problems] ? "FAIL" : "PASS"}]
set result "$label $verdict $flat_mode $flat_corner: setup WNS [dict get $flat_worst setupall] ps TNS [ps $setup_tns] ps,"
append result " hold WNS [dict get $flat_worst holdall] ps TNS [ps $hold_tns] ps"
if {[llength $flat_problems]} {
  append result " ([join [lrange $flat_problems 0 5] {; }])"
}
puts $result
exit [expr {$verdict eq "PASS" ? 0 : 1}]
