# ============================================================================
# bist_map.tcl : SRAM macros with their collars and BIST controllers
# ============================================================================
source [file join [file dirname [info script]] netlist_query.tcl]

lassign [read_map_inputs] output_dir databases blocks sources
set top_level [lindex $databases end-1]
set top_block [dict get $blocks $top_level]

# A register reads back on the configuration chain as bit n of the node's
# output flit, and its data field starts at CFG_DATA_LSB.
set package [open [file join [file dirname [info script]] .. rtl mcs_pkg.sv]]
if {![regexp {CFG_DATA_LSB\s*=\s*([0-9]+)} [read $package] -> data_lsb]} {
  utl::error FLW 1022 "bist_map.tcl: no CFG_DATA_LSB in mcs_pkg.sv"
}
close $package

# the hierarchy above the last level of a flat name
proc parent_of {name} {
  return [expr {[regexp {^(.*)\.[^.]+$} $name -> parent] ? $parent : ""}]
}

proc one_of {found what} {
  if {[llength $found] != 1} {
    utl::error FLW 1023 "bist_map.tcl: [llength $found] candidates for $what: $found"
  }
  return [lindex $found 0]
}

# ============================================================================
# Partitions
# ============================================================================
# Each bist_fail[k] port leaves a status register whose input is the fail
# register of one collar. The collar's wrapper holds the macro, and the
# controller is the one whose registers reach the macro's inputs.
set partition_macros {}
dict for {level block} $blocks {
  if {$level eq $top_level} continue
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

  foreach bterm [$block getBTerms] {
    if {![regexp {^bist_fail\[([0-9]+)\]$} [$bterm getName] -> k]} continue

    set status [one_of [lmap found [register_cone [$bterm getNet] in] {
      expr {[lindex $found 0] eq "inst" ? [lindex $found 1] : [continue]}
    }] "the status register of $level bist_fail\[$k\]"]

    set collar_macros {}
    foreach found [register_cone [[$status findITerm D] getNet] in] {
      lassign $found kind register
      if {$kind ne "inst"} continue
      set collar  [parent_of [$register getName]]
      set wrapper [parent_of $collar]
      foreach macro $macros {
        if {[parent_of [$macro getName]] eq $wrapper && $wrapper ne ""} {
          lappend collar_macros [list $collar $macro]
        }
      }
    }
    lassign [one_of $collar_macros "the collar behind $level bist_fail\[$k\]"] collar macro

    set controllers {}
    foreach iterm [$macro getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[string match *clk* [[$iterm getMTerm] getName]]} continue
      foreach found [register_cone [$iterm getNet] in] {
        lassign $found kind register
        if {$kind eq "inst" && [regexp {^(.*bist_ctrl[^.]*)\.} [$register getName] -> controller]} {
          lappend controllers $controller
        }
      }
    }
    set controller [one_of [lsort -unique $controllers] "the controller of [$macro getName]"]

    set read_bits {}
    foreach found [register_cone [[$status findITerm QN] getNet] out] {
      lassign $found kind iterm
      if {$kind eq "iterm" && [[$iterm getMTerm] getName] eq "D" &&
          [regexp {out_flit\\?\[([0-9]+)\\?\]} [[$iterm getInst] getName] -> bit]} {
        lappend read_bits [expr {$bit - $data_lsb}]
      }
    }
    set read_bit [one_of $read_bits "the read-back bit of $level bist_fail\[$k\]"]

    dict set partition_macros $level $k [list [plain [$macro getName]] [[$macro getMaster] getName] \
                                          [plain $collar] [plain $controller] $read_bit]
  }

  set mapped [expr {[dict exists $partition_macros $level] ? [dict size [dict get $partition_macros $level]] : 0}]
  if {$mapped != [llength $macros]} {
    utl::error FLW 1026 "bist_map.tcl: $level reports $mapped of its [llength $macros] macros on bist_fail"
  }
}

# ============================================================================
# Top
# ============================================================================
# Each partition's bist_fail[k] reaches one bit of the top's result register,
# through the top's input register of the BIST run (macro_fail_q).
proc result_bits_after {net} {
  set bits {}
  foreach found [register_cone $net out] {
    lassign $found kind iterm
    if {$kind ne "iterm" || [[$iterm getMTerm] getName] ne "D"} continue
    set name [[$iterm getInst] getName]
    if {[regexp {^(.*bist_result)\\?\[([0-9]+)\\?\]} $name -> register bit]} {
      lappend bits [list $bit [plain $register]]
    } elseif {[regexp {macro_fail_q\\?\[} $name]} {
      foreach pin {QN Q} {
        set output [[$iterm getInst] findITerm $pin]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend bits {*}[result_bits_after [$output getNet]]
        }
      }
    }
  }
  return $bits
}

set rows {}
foreach partition [$top_block getInsts] {
  set level [[$partition getMaster] getName]
  if {![[$partition getMaster] isBlock]} continue
  if {![dict exists $partition_macros $level]} {
    utl::error FLW 1024 "bist_map.tcl: [$partition getName] is a $level, which is not mapped"
  }
  dict for {k entry} [dict get $partition_macros $level] {
    lassign $entry macro master collar controller read_bit
    set net [[$partition findITerm "bist_fail\[$k\]"] getNet]
    set result_bits [result_bits_after $net]
    lassign [one_of $result_bits "the result bit of [$partition getName] bist_fail\[$k\]"] bit register
    set instance [$partition getName]
    lappend rows [list $bit $instance $level "$instance/$macro" $master "$instance/$collar" \
                    "$instance/$controller" "bist_fail\[$k\]" $read_bit $register]
  }
}
set rows [lsort -integer -index 0 $rows]

# ============================================================================
# CSV
# ============================================================================
set csv [open [file join $output_dir bist_map.csv] w]
puts $csv "# Generated by scripts/bist_map.tcl from $sources"
puts $csv "result_bit,partition,level,macro,master,collar,controller,status_port,read_bit,result_register"
foreach row $rows {
  puts $csv [join $row ,]
}
close $csv

# ============================================================================
# Table
# ============================================================================
set header {Bit Macro Master Collar Controller {Partition bit}}
set table [lmap row $rows {
  lassign $row bit instance level macro master collar controller port read_bit
  list $bit $macro $master $collar $controller $read_bit
}]

set result_register [lindex $rows 0 end]
set rst [open [file join $output_dir bist_map.rst] w]
puts $rst ".. Generated by scripts/bist_map.tcl from $sources"
puts $rst ""
puts $rst "BIST map"
puts $rst "========"
puts $rst ""
puts $rst "Every SRAM macro has its collar in the same wrapper and is run by the BIST"
puts $rst "controller of its partition. The table gives each macro by its bit of the"
puts $rst "top's BIST_RESULT register ($result_register), and by the bit of its"
puts $rst "partition's BIST status register (QBIST or FBIST) that reports it too."
puts $rst ""
write_rst_table $rst $header $table
close $rst

write_rst_table stdout $header $table
utl::info FLW 1025 "bist_map.tcl: [llength $rows] macros written to $output_dir"
