# ============================================================================
# flat_load.tcl : every level linked with its parasitics
# ============================================================================
# Liberty's output-pin timing groups, and clk and ring_clk having no common
# period, which their crossings' max delays make harmless.
suppress_msg 1212 1010

proc flat_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    flat_stop "$name is not set"
  }
  return $default
}

# A session that can't read its inputs ends with one FAIL line.
proc flat_stop {reason} {
  set label [expr {$::flat_development ? "FLAT DEVELOPMENT" : "FLAT"}]
  puts "$label FAIL $::flat_mode $::flat_corner: $reason"
  exit 1
}

proc flat_need {path} {
  if {![file readable $path]} {
    flat_stop "cannot read $path"
  }
  return $path
}

# Warnings and errors in captured tool output, one per line
proc flat_warnings {text} {
  return [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
}

# ============================================================================
# Settings
# ============================================================================
# The FAIL line can name the run before its settings are read.
set flat_development 0
set flat_mode        ?
set flat_corner      ?

set flat_development [flat_setting FLAT_DEVELOPMENT 0]
set flat_mode        [flat_setting FLAT_MODE]
set flat_corner      [flat_setting FLAT_CORNER]
set flat_reports     [flat_setting FLAT_REPORTS]
set flat_name        ${flat_mode}_${flat_corner}
file mkdir $flat_reports

if {$flat_development} {
  puts [string repeat # 76]
  puts "# DEVELOPMENT RUN: the top's parasitics may be missing or estimated."
  puts "# Its figures are no sign-off result."
  puts [string repeat # 76]
}

# ============================================================================
# Liberty
# ============================================================================
foreach library [flat_setting FLAT_LIBERTY] {
  read_liberty [flat_need $library]
}

# ============================================================================
# Netlists
# ============================================================================
# FLAT_BLOCKS pairs each partition module with its sign-off run folder.
set flat_top     [flat_setting FLAT_TOP mcs_top]
set flat_top_run [flat_setting FLAT_TOP_RUN]
set flat_blocks  [flat_setting FLAT_BLOCKS none]
if {$flat_blocks eq "none"} {
  set flat_blocks {}
}
set flat_top_netlist [flat_setting FLAT_TOP_NETLIST $flat_top_run/layout/final.v]

dict for {module run} $flat_blocks {
  read_verilog [flat_need $run/layout/final.v]
}
read_verilog [flat_need $flat_top_netlist]

sta::redirect_string_begin
set linked [catch {link_design $flat_top} message]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {$linked || [llength [flat_warnings $link_log]]} {
  flat_stop "link_design $flat_top: [lindex [flat_warnings $link_log] 0] $message"
}

# partition instances
set flat_partitions {}
set leaf_cells {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} {
    set module [get_property $cell ref_name]
    if {![dict exists $flat_blocks $module]} {
      flat_stop "[get_full_name $cell] is a $module, which FLAT_BLOCKS does not name"
    }
    dict set flat_partitions [get_full_name $cell] $module
    lappend leaf_cells {*}[get_cells [get_full_name $cell]/*]
  } else {
    lappend leaf_cells $cell
  }
}
dict for {module run} $flat_blocks {
  if {$module ni [dict values $flat_partitions]} {
    flat_stop "the top has no instance of $module"
  }
}

# A module that no netlist defines is linked as an empty black box.
foreach cell $leaf_cells {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    flat_stop "[get_full_name $cell] ([get_property $cell ref_name]) has no Liberty cell"
  }
}
puts "flat: [dict size $flat_partitions] partition instances: [dict keys $flat_partitions]"

# ============================================================================
# Parasitics
# ============================================================================
set flat_top_spef [flat_setting FLAT_TOP_SPEF $flat_top_run/parasitics/$flat_corner.spef]
set flat_spef_log ""

if {$flat_development && ($flat_top_spef eq "none" || ![file readable $flat_top_spef])} {
  puts "flat: DEVELOPMENT RUN WITHOUT TOP PARASITICS ($flat_top_spef)"
  set flat_top_spef none
} else {
  flat_need $flat_top_spef
  sta::redirect_string_begin
  read_spef $flat_top_spef
  append flat_spef_log [sta::redirect_string_end]
}

dict for {instance module} $flat_partitions {
  set spef [flat_need [dict get $flat_blocks $module]/parasitics/$flat_corner.spef]
  sta::redirect_string_begin
  read_spef -path $instance $spef
  append flat_spef_log [sta::redirect_string_end]
}
puts -nonewline $flat_spef_log
if {[llength [flat_warnings $flat_spef_log]]} {
  flat_stop "read_spef: [lindex [flat_warnings $flat_spef_log] 0]"
}

# ---------------------------------------------------------------- annotation
# The report lists each unannotated driver, then each partly annotated driver
# with its missing loads indented below it.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set annotation_file [open $flat_reports/$flat_name.unannotated.txt w]
puts -nonewline $annotation_file $annotation
close $annotation_file

if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  flat_stop "report_parasitic_annotation gave no driver counts"
}

# A development run counts only a driver inside a partition whose missing
# load is inside that partition too, since the top's nets may have no SPEF.
# A port that reaches nothing has no parasitics to miss.
set flat_unannotated 0
set flat_top_unannotated 0
set partly 0
set driver ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?} $line -> partly]} {
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  set owner $flat_top
  dict for {instance module} $flat_partitions {
    if {[string match $instance/* $name]} { set owner $instance }
  }
  if {![regexp {^  } $line]} {
    set driver $owner
    if {$partly ne ""} continue
    if {[llength [get_ports -quiet $name]] && ![llength [get_pins -quiet -of_objects [get_nets -quiet $name]]]} continue
  }
  if {$owner ne $flat_top && $owner eq $driver} {
    incr flat_unannotated
  } elseif {$flat_development} {
    incr flat_top_unannotated
  } else {
    incr flat_unannotated
  }
}
if {$flat_top_unannotated} {
  puts "flat: DEVELOPMENT RUN, $flat_top_unannotated drivers and loads of the top without parasitics"
}
puts "flat: $unannotated unannotated and $partial partly annotated drivers, $flat_unannotated counted"
if {$flat_unannotated > 0} {
  flat_stop "$flat_unannotated nets without parasitics (see $flat_reports/$flat_name.unannotated.txt)"
}

# ============================================================================
# Constraints
# ============================================================================
# The partitions' own SDCs are not read: their clocks, derates and case
# values come from the top's.
set flat_sdc [list [flat_need [flat_setting FLAT_SDC]]]
foreach extra [flat_setting FLAT_EXTRA_SDC none] {
  if {$extra ne "none"} { lappend flat_sdc [flat_need $extra] }
}
set ::env(SIGNOFF_MODE) $flat_mode
set ::clock_tree_built 1

# The top's port delays count from its register nearest the mean clock
# arrival. Its own sign-off sees the partitions as macros, whose registers
# take no part in that mean. The cells that drive the partitions' register
# clock pins are therefore cut while the constraints are read, and joined
# again after. A disabled pin would still receive the clock.
set clock_drivers {}
if {[flat_setting FLAT_PORT_REFERENCE top] eq "top"} {
  set clock_nets {}
  foreach pin [all_registers -clock_pins] {
    dict for {instance module} $flat_partitions {
      if {[string match $instance/* [get_full_name $pin]]} {
        dict set clock_nets [get_full_name [get_nets -of_objects $pin]] $instance
        break
      }
    }
  }
  dict for {net instance} $clock_nets {
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output && is_hierarchical == 0"]
    if {[llength $driver] != 1 || ![string match $instance/* [get_full_name $driver]]} {
      flat_stop "the clock net $net has no single driver inside $instance"
    }
    dict set clock_drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
  set clock_drivers [get_cells [dict keys $clock_drivers]]
  puts "flat: [llength $clock_drivers] clock drivers of the partitions' registers cut while the constraints are read"
  set_disable_timing $clock_drivers
}

sta::redirect_string_begin
set failed [catch {
  foreach file $flat_sdc { read_sdc $file }
} message]
set sdc_log [sta::redirect_string_end]
puts -nonewline $sdc_log
if {$failed || [llength [flat_warnings $sdc_log]]} {
  flat_stop "constraints: [lindex [flat_warnings $sdc_log] 0] $message"
}
if {[llength $clock_drivers]} {
  unset_disable_timing $clock_drivers
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- reference
# Every port delay must name the reference register that the top's own
# sign-off chose in the same mode and corner, so that the flat session
# checks the same budgets.
proc reference_pins {sdc_file} {
  set references {}
  set file [open $sdc_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{?([^ \}]+)\}?\].*-reference_pin \[get_pins \{?([^ \}]+)\}?\]} $line -> clock pin]} {
      dict set references $clock $pin 1
    }
  }
  close $file
  return [dict map {clock pins} $references { lsort [dict keys $pins] }]
}

set flat_written_sdc $flat_reports/$flat_name.sdc
write_sdc -no_timestamp $flat_written_sdc
set flat_references [reference_pins $flat_written_sdc]
set top_sdc $flat_top_run/timing/$flat_mode/$flat_corner/effective.sdc
set compared 1
if {$flat_development && ![file readable $top_sdc]} {
  puts "flat: DEVELOPMENT RUN WITHOUT THE TOP'S OWN CONSTRAINTS ($top_sdc)"
  set compared 0
  set top_references {}
} else {
  set top_references [reference_pins [flat_need $top_sdc]]
}

set flat_problems {}
set clocks [lsort -unique [concat [dict keys $flat_references] [dict keys $top_references]]]
if {![llength $clocks]} {
  lappend flat_problems "no port delay names a reference register"
}
foreach clock $clocks {
  set pins [expr {[dict exists $flat_references $clock] ? [dict get $flat_references $clock] : "none"}]
  set own [expr {[dict exists $top_references $clock] ? [dict get $top_references $clock] : "none"}]
  puts "flat: $clock port delays count from [join $pins {, }], in the top's sign-off from [join $own {, }]"
  if {$compared && $pins ne $own} {
    lappend flat_problems "$clock port reference [join $pins {, }], the top's own sign-off used [join $own {, }]"
  }
}

set flat_loaded 1
