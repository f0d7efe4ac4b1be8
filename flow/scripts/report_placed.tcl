# ============================================================================
# report_placed.tcl : size and slack of a placed level
# ============================================================================
source $::env(PLATFORM_TCL)
read_db $::env(REPORT_ODB)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc area_of {master} {
  upvar #0 dbu dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# ---------------------------------------------------------------- cells
set cells 0
set flops 0
set slvt  0
set taps  0
set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
  } elseif {[string match TAPCELL* $name]} {
    incr taps
    set tap_area [expr {$tap_area + [area_of $master]}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + [area_of $master]}]
    if {[regexp {^(SDF|DFF)} $name]} { incr flops }
    if {[string match *_SL $name]} { incr slvt }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu) / $dbu}]

puts [format "%-28s %d" "cells (no taps)" $cells]
puts [format "%-28s %d" "flops" $flops]
puts [format "%-28s %d (%.1f%%)" "SLVT cells" $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "%-28s %d" "tap cells" $taps]
puts [format "%-28s %.1f um2" "cell area" $cell_area]
puts [format "%-28s %.1f um2" "macro area" $macro_area]
puts [format "%-28s %.1f um2 (%.2f x %.2f um)" "core area" $core_area [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "%-28s %.2f%%" "utilisation" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# ---------------------------------------------------------------- slack
# ideal clocks, so hold is only indicative here
puts [format "%-28s %.3f ns" "setup WNS" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts [format "%-28s %.3f ns" "setup TNS" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts [format "%-28s %.3f ns" "hold WNS (ideal clock)" [expr {[sta::worst_slack_cmd min] * 1e9}]]

# ---------------------------------------------------------------- worst paths
# One path an endpoint. Levels count the cells between start and end.
proc instance_of {pin_name} {
  set slash [string last / $pin_name]
  return [expr {$slash < 0 ? "" : [string range $pin_name 0 [expr {$slash - 1}]]}]
}

proc report_paths {title paths} {
  puts "\n$title"
  puts [format "%-8s %-6s %-56s %s" "slack ns" levels start end]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set ends  [list "" [instance_of $start] [instance_of $end]]
    set instances {}
    foreach point [get_property $path points] {
      set instance [instance_of [get_full_name [get_property $point pin]]]
      if {$instance ni $ends && $instance ni $instances} {
        lappend instances $instance
      }
    }
    puts [format "%-8.3f %-6d %-56s %s" [expr {[get_property $path slack] / 1000.0}] [llength $instances] $start $end]
  }
}

report_paths "worst setup paths" \
  [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
report_paths "worst setup paths between registers and memories" \
  [find_timing_paths -path_delay max -from [all_registers] -to [all_registers] -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
