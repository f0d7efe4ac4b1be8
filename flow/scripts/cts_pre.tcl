# ============================================================================
# cts_pre.tcl : SRAM clock pins off the tree, clock wires on M5
# ============================================================================
# The tree builder gives the SRAMs a macro tree of their own, which clocks
# them well ahead of the registers. Their clock pins are taken off the clock
# net here and joined to the register tree once it is built.

set block [ord::get_db_block]

# The clock wires are estimated on M5, where the tree is routed, instead of
# the platform's average over every layer.
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------- SRAM clock pins
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  utl::error FLW 951 "cts_pre.tcl: the level has no clk port"
}

set ::sram_clock_pins {}
foreach iterm [[$clock_port getNet] getITerms] {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
  $iterm disconnect
}
utl::info FLW 952 "cts_pre.tcl: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
