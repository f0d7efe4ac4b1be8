# ============================================================================
# synth_blackboxes.tcl : partition instances without parameters
# ============================================================================
# slang hands a black box's local parameters on to its instances, and a
# netlist reader then takes them for overrides of a cell that has none. They
# are removed from the partition instances.
foreach partition $::env(SYNTH_BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$partition]
  foreach {line name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $cells] {
    setparam -unset $name t:$partition
  }
}
