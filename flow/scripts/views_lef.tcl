# ============================================================================
# views_lef.tcl : abstract LEF of a partition
# ============================================================================
# Each layer that the partition uses becomes one obstruction over its
# occupied area. The edge pins and the M6 supply straps stay pins.
read_db $::env(VIEW_ODB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# ---------------------------------------------------------------- check
set block [ord::get_db_block]
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  if {$bterm eq "NULL"} {
    utl::error FLW 932 "views_lef.tcl: the partition has no $supply pin"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M6"} {
        utl::error FLW 933 "views_lef.tcl: $supply has a pin on [[$box getTechLayer] getName], not M6"
      }
    }
  }
}
utl::info FLW 934 "views_lef.tcl: [$block getName] written to $::env(VIEW_LEF)"
