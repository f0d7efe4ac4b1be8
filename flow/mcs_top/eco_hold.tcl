# ============================================================================
# eco_hold.tcl : hold buffers on the routed top, on its extracted routes
# ============================================================================
# The last hold repair of the top runs on the global routes. Detailed
# routing and the branch step of eco_skew.tcl then move the register
# branches by some picoseconds: run 36 ended at -2.9 ps of hold at FF on a
# scan link from clk_south_7 to clk_south_5 (dfi2_wrdata[192] to [190]),
# where run 33 had ended at +3.2 ps. Hold is repaired here once more, on
# the extracted parasitics and with the flow's hold margin. Only the new
# buffers are placed, every other cell being locked, and only the nets that
# a buffer split lose their wires; the detailed router still passes over
# the whole die.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

# The flow's hold margin of 10 ps. Timed with the partitions' views, hold
# into the top's registers behind a partition output reads better than flat
# timing does: run 36's u_qsched0/wr_data[110] to dfi0_wrdata[110] had
# +1.9 ps here and -4.6 ps flat at FF, and a 5 ps margin would leave it
# short in flat timing.
set margin $::env(HOLD_SLACK_MARGIN)
set block  [ord::get_db_block]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set worst_before [sta::time_sta_ui [sta::worst_slack_cmd min]]

if {$worst_before >= $margin} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  utl::info FLW 981 "eco_hold.tcl: hold holds the margin of $margin ps, nothing inserted"
  return
}

# ---------------------------------------------------------------- repair
set before_insts {}
foreach inst [$block getInsts] {
  dict set before_insts [$inst getName] 1
}

remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
repair_timing -hold -hold_margin $margin -skip_pin_swap -skip_gate_cloning \
  -max_buffer_percent 3

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before_insts [$inst getName]]} {
    lappend added $inst
  }
}
utl::info FLW 982 "eco_hold.tcl: [llength $added] hold buffers inserted"

# ---------------------------------------------------------------- placement
# Only the new buffers move.
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ---------------------------------------------------------------- routing
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 983 "eco_hold.tcl: [dict size $touched] nets routed again"

global_route -end_incremental
# the settings of the flow's detailed routing
set arguments ""
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_hold_drc.rpt -verbose 1 {*}$arguments

filler_placement $::env(FILL_CELLS)
global_connect

# the final report extracts the new routes and times them again
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
utl::info FLW 984 "eco_hold.tcl: 6_1_fill.odb written again"
