# ============================================================================
# handoff_sdc_read.tcl : read a hand-off SDC on its level's netlist
# ============================================================================
# The make rule fails on any warning or error between the two marker lines,
# and when the second is missing.
fconfigure stdout -buffering line

foreach file $::env(HANDOFF_LIBERTY) {
  read_liberty $file
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)

if {[info exists ::env(SIGNOFF_MODE)]} {
  puts "handoff_sdc_read: SIGNOFF_MODE is set, so the check would not show that the file stands alone"
  exit 1
}

puts "handoff_sdc_read: reading $::env(HANDOFF_SDC_FILES)"
foreach file $::env(HANDOFF_SDC_FILES) {
  read_sdc $file
}
set clocks [llength [all_clocks]]
puts "handoff_sdc_read: read, $clocks clocks"
