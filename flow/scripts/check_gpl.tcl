# ============================================================================
# check_gpl.tcl : constraint, macro and supply checks after global placement
# ============================================================================
set failures {}

# ============================================================================
# Design
# ============================================================================
source $::env(PLATFORM_TCL)
read_db $::env(CHECK_ODB)

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}

set block [ord::get_db_block]

# ============================================================================
# Constraints
# ============================================================================
# Every pattern of every object query in the SDC must match, so each query is
# run once a pattern while the file is read.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::unchecked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set flags [lrange $args 0 end-1]
    if {"-quiet" ni $args} {
      foreach pattern [lindex $args end] {
        if {![llength [::unchecked_QUERY {*}$flags $pattern]]} {
          error "QUERY $pattern matches nothing"
        }
      }
    }
    return [::unchecked_QUERY {*}$args]
  }]
}
if {[catch {read_sdc $::env(SDC_FILE)} message]} {
  lappend failures "sdc: $message"
}
foreach query $queries {
  rename ::$query {}
  rename ::unchecked_$query ::$query
}

if {![check_setup -verbose]} {
  lappend failures "sdc: check_setup reports unconstrained or unclocked objects"
}

# ============================================================================
# Macros
# ============================================================================
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {![llength $macros]} {
  lappend failures "the design has no macro"
}

# Legalise in memory: a macro that blocks rows or sites shows up here.
if {[catch {detailed_placement} message]} {
  lappend failures "placement: $message"
} elseif {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# ============================================================================
# Supplies
# ============================================================================
# as the flow left them, with no global_connect here to mend them
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  lappend failures "supply: $open_supplies supply pins are not connected"
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} {
    lappend failures "supply: $supply grid: $message"
  }
}

# ============================================================================
# Verdict
# ============================================================================
foreach failure $failures {
  puts "CHECK FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "CHECK PASS after global placement"
