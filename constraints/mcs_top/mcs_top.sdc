# ============================================================================
# mcs_top.sdc : top-level constraints in every mode
# ============================================================================
# Times in ps, capacitances in fF. SIGNOFF_MODE selects func, bist or shift.
# Without it the implementation flow reads the file with scan_en, test_mode
# and bist_mode free, so that one run repairs every mode's paths.

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# Clocks
# ============================================================================
if {$mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period 1111
}
set ring_period 10000

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# ============================================================================
# Mode
# ============================================================================
# bist_mode is the output of the CTRL.BIST_MODE register and of its copy
# beside each partition (u_bist_mode_*). On the ASAP7 scan flop that output
# is QN, which holds the inverse.
set bist_mode_pins {}
set bist_mode_inverted {}
foreach bist_mode_cell [get_cells {u_regs/bist_mode* u_bist_mode_*/mode_copy*}] {
  set bist_mode_pin [get_pins -filter "direction == output" -of_objects $bist_mode_cell]
  lappend bist_mode_pins $bist_mode_pin
  lappend bist_mode_inverted [expr {[get_property $bist_mode_pin lib_pin_name] eq "QN"}]
}

switch $mode {
  func {
    # functional mode: no scan, no BIST
    set_case_analysis 0 [get_ports test_mode]
    # functional mode: scan shift off
    set_case_analysis 0 [get_ports scan_en]
    # functional mode: the partitions' collars pass the functional memory ports
    foreach pin $bist_mode_pins inverted $bist_mode_inverted {
      set_case_analysis [expr {$inverted ? 1 : 0}] $pin
    }
  }
  bist {
    # BIST runs with scan off
    set_case_analysis 0 [get_ports test_mode]
    # BIST runs with scan shift off
    set_case_analysis 0 [get_ports scan_en]
    # BIST mode: the partitions' collars drive the memory ports
    foreach pin $bist_mode_pins inverted $bist_mode_inverted {
      set_case_analysis [expr {$inverted ? 0 : 1}] $pin
    }
  }
  shift {
    # scan shift: the partitions' clock gates held open through their SE pins
    set_case_analysis 1 [get_ports test_mode]
    # scan shift: every scan flop takes SI
    set_case_analysis 1 [get_ports scan_en]
  }
  flow {
  }
  default {
    error "mcs_top.sdc: unknown mode $mode"
  }
}

# ============================================================================
# Derates and electrical limits
# ============================================================================
# The partitions' views are written at the slow and the fast corner, so they
# take the same 5% as the top's own cells.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_transition 320 [current_design]
set_max_fanout     32  [current_design]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
# Delays count from the mean clock arrival at this level's registers.
source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# ---------------------------------------------------------------- PHY
set phy_outputs [get_ports {dfi0_* dfi1_* dfi2_* dfi3_* dfi_init_start dfi_frequency}]
set_input_delay  {*}$outside -max 390 [get_ports dfi_init_complete]
set_input_delay  {*}$outside -min 0 [get_ports dfi_init_complete]
set_output_delay {*}$outside -max 390 $phy_outputs
set_output_delay {*}$outside -min 0 $phy_outputs

# ---------------------------------------------------------------- fabric
set_input_delay  {*}$outside -max 550 [get_ports {fab_req_valid fab_req_cmd[*] fab_wdat_valid fab_wdat_data[*]}]
set_input_delay  {*}$outside -min 0 [get_ports {fab_req_valid fab_req_cmd[*] fab_wdat_valid fab_wdat_data[*]}]
set_output_delay {*}$outside -max 550 [get_ports {fab_req_ready fab_wdat_ready}]
set_output_delay {*}$outside -min 0 [get_ports {fab_req_ready fab_wdat_ready}]

# ---------------------------------------------------------------- read completion
set_input_delay  {*}$outside -max 500 [get_ports {rdc_fill_valid rdc_fill_index[*] rdc_fill_data[*]}]
set_input_delay  {*}$outside -min 0 [get_ports {rdc_fill_valid rdc_fill_index[*] rdc_fill_data[*]}]
set_output_delay {*}$outside -max 500 [get_ports {rdc_valid[*] rdc_id[*] rdc_kind[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rdc_valid[*] rdc_id[*] rdc_kind[*]}]

# ---------------------------------------------------------------- register ring
set_input_delay  {*}$ring_outside -max 4000 [get_ports {ring_in_valid ring_in_flit[*] ring_node_id[*]}]
set_input_delay  {*}$ring_outside -min 0 [get_ports {ring_in_valid ring_in_flit[*] ring_node_id[*]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_valid ring_out_flit[*]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_valid ring_out_flit[*]}]

# ---------------------------------------------------------------- scan
# The last chain holds the ring-domain flops and shifts on ring_clk, every
# other chain shifts on clk. The ports take half of the 10 ns shift period
# in every mode, as the partitions' scan ports do.
set scan_delay 5000
set ring_chain [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs  [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]

set_input_delay  {*}$outside -max $scan_delay $core_scan_inputs
set_input_delay  {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max $scan_delay $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

set_input_delay  {*}$ring_outside -max $scan_delay [get_ports "scan_in\[$ring_chain\]"]
set_input_delay  {*}$ring_outside -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring_outside -max $scan_delay [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring_outside -min 0 [get_ports "scan_out\[$ring_chain\]"]

if {$mode ne "shift"} {
  # At speed, scan_en is low, so no flop takes SI and scan_out is not
  # observed. The clk chains' port paths keep the nine core cycles of the
  # 10 ns shift clock, the only one on which they carry data.
  set_multicycle_path 9 -setup -from $core_scan_inputs
  # scan inputs at speed: hold stays on the launching edge
  set_multicycle_path 8 -hold -from $core_scan_inputs
  # scan outputs at speed: nine core cycles, as for the inputs
  set_multicycle_path 9 -setup -to $core_scan_outputs
  # scan outputs at speed: hold stays on the launching edge
  set_multicycle_path 8 -hold -to $core_scan_outputs
}

# ---------------------------------------------------------------- test
# Ports under case analysis in a mode keep their delay, which that mode ignores.
set_input_delay  {*}$outside -max $scan_delay [get_ports {test_mode scan_en}]
set_input_delay  {*}$outside -min 0 [get_ports {test_mode scan_en}]

# ============================================================================
# Clock-domain crossings
# ============================================================================
# Each crossing is bounded by one core period from the launching register,
# whatever the clocks' latencies, and has no hold check, because the two
# clocks are asynchronous.

if {$mode eq "flow"} {
  # The asynchronous resets are given a clock in the flow, so that its
  # checks find every input and endpoint constrained.
  set_input_delay 0 -clock clk [get_ports rst_n]
  set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

  # The flow swaps every flop for its scan twin after the floorplan, and the
  # swap empties exceptions that name the old flops. The flow therefore
  # bounds the crossings of the two clocks as a whole.
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
  # ring to core crossings: no hold relation between the clocks
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
  # core to ring crossings, bounded as a whole in the flow
  set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
  # core to ring crossings: no hold relation between the clocks
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  # asynchronous resets, which reach only their synchronizers
  set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
  # asynchronous resets: no hold relation to either clock
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

  # scan_en and test_mode change only between shift and capture, which both
  # run on the 10 ns shift clock, and every signed-off mode holds them
  # constant. The flow gives their paths that period rather than the core's.
  set_max_delay 10000 -from [get_ports {scan_en test_mode}]
}

if {$mode ne "flow"} {
  # -------------------------------------------------------------- resets
  # rst_n and ring_rst_n are asserted asynchronously and enter through their
  # synchronizers only.
  set core_reset_syncs [get_pins {u_reset/u_core_rst_sync/sync_stage1*/D u_reset/u_ring_core_rst_sync/sync_stage1*/D}]
  set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_syncs
  # asynchronous core reset: no hold relation to either clock
  set_false_path -hold -from [get_ports rst_n] -to $core_reset_syncs
  # ring reset, asserted asynchronously, enters through its synchronizer
  set_max_delay 1111 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_pins u_reset/u_ring_rst_sync/sync_stage1*/D]
  # asynchronous ring reset: no hold relation to ring_clk
  set_false_path -hold -from [get_ports ring_rst_n] -to [get_pins u_reset/u_ring_rst_sync/sync_stage1*/D]

  # -------------------------------------------------------------- handshake
  # ring request into clk, through u_request_sync
  set_max_delay 1111 -ignore_clock_latency -to [get_pins u_ring_bridge/u_request_sync/sync_stage1*/D]
  # request synchronizer input: asynchronous to its ring_clk source
  set_false_path -hold -to [get_pins u_ring_bridge/u_request_sync/sync_stage1*/D]
  # core acknowledge into ring_clk, through u_acknowledge_sync
  set_max_delay 1111 -ignore_clock_latency -to [get_pins u_ring_node/u_acknowledge_sync/sync_stage1*/D]
  # acknowledge synchronizer input: asynchronous to its clk source
  set_false_path -hold -to [get_pins u_ring_node/u_acknowledge_sync/sync_stage1*/D]

  # -------------------------------------------------------------- held access and response
  # The ring side holds write, address and data steady from the raise of the
  # request until the synchronized acknowledge returns, so the core samples
  # them only after they have settled for two clk cycles.
  set ring_request_registers [get_cells {u_ring_node/request_write* u_ring_node/request_address* u_ring_node/request_wdata*}]
  set_max_delay 1111 -ignore_clock_latency -from $ring_request_registers -to [get_clocks clk]
  # held request fields: no hold relation to clk
  set_false_path -hold -from $ring_request_registers -to [get_clocks clk]

  # The core holds its error flag and read data steady while the acknowledge is
  # high, core resets included, and the ring side samples them only after the
  # synchronized acknowledge.
  set core_response_registers [get_cells {u_ring_bridge/core_error* u_ring_bridge/core_rdata*}]
  set ring_response_registers [get_cells {u_ring_node/response_error* u_ring_node/response_data*}]
  set_max_delay 1111 -ignore_clock_latency -from $core_response_registers -to $ring_response_registers
  # held response fields: no hold relation to ring_clk
  set_false_path -hold -from $core_response_registers -to $ring_response_registers
}
