# ============================================================================
# mcs_qsched.sdc : queue-scheduler constraints in every mode
# ============================================================================
# Times in ps, capacitances in fF. SIGNOFF_MODE selects func, bist or shift.
# Without it the implementation flow reads the file with scan_en, test_mode
# and bist_mode free, so that one run repairs every mode's paths.

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# ============================================================================
# Clock
# ============================================================================
if {$mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period 1111
}

create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ============================================================================
# Mode
# ============================================================================
switch $mode {
  func {
    # functional mode: no scan, no BIST
    set_case_analysis 0 [get_ports test_mode]
    # functional mode: scan shift off
    set_case_analysis 0 [get_ports scan_en]
    # functional mode: collars pass the functional memory ports
    set_case_analysis 0 [get_ports bist_mode]
  }
  bist {
    # BIST runs with scan off
    set_case_analysis 0 [get_ports test_mode]
    # BIST runs with scan shift off
    set_case_analysis 0 [get_ports scan_en]
    # BIST mode: collars drive the memory ports
    set_case_analysis 1 [get_ports bist_mode]
  }
  shift {
    # scan shift: clock gates held open through their SE pins
    set_case_analysis 1 [get_ports test_mode]
    # scan shift: every scan flop takes SI
    set_case_analysis 1 [get_ports scan_en]
  }
  flow {
  }
  default {
    error "mcs_qsched.sdc: unknown mode $mode"
  }
}

# ============================================================================
# Derates and electrical limits
# ============================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their own delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

set_max_transition 320 [current_design]
set_max_fanout     32  [current_design]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================
# Delays count from the mean clock arrival at this level's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set half_period [expr {0.50 * $clock_period}]

# ---------------------------------------------------------------- command loop
set_output_delay {*}$outside -max [expr {0.85 * $clock_period}] [get_ports {nom_valid nom_type[*] nom_bank[*] nom_row[*] nom_col[*]}]
set_output_delay {*}$outside -min 0 [get_ports {nom_valid nom_type[*] nom_bank[*] nom_row[*] nom_col[*]}]
set_input_delay  {*}$outside -max [expr {0.40 * $clock_period}] [get_ports grant]
set_input_delay  {*}$outside -min 0 [get_ports grant]

# ---------------------------------------------------------------- sector bus
set_input_delay  {*}$outside -max [expr {0.75 * $clock_period}] [get_ports {sec_valid sec_cmd[*] sec_wdata[*]}]
set_input_delay  {*}$outside -min 0 [get_ports {sec_valid sec_cmd[*] sec_wdata[*]}]
set_output_delay {*}$outside -max $half_period [get_ports credit_return]
set_output_delay {*}$outside -min 0 [get_ports credit_return]

# ---------------------------------------------------------------- DFI write data
set_output_delay {*}$outside -max [expr {0.40 * $clock_period}] [get_ports {wr_valid wr_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {wr_valid wr_data[*]}]

# ---------------------------------------------------------------- read completion
set_output_delay {*}$outside -max $half_period [get_ports {rdc_valid rdc_id[*] rdc_kind[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rdc_valid rdc_id[*] rdc_kind[*]}]

# ---------------------------------------------------------------- config chain
set_input_delay  {*}$outside -max $half_period [get_ports {cfg_in_valid cfg_in_flit[*]}]
set_input_delay  {*}$outside -min 0 [get_ports {cfg_in_valid cfg_in_flit[*]}]
set_output_delay {*}$outside -max $half_period [get_ports {cfg_out_valid cfg_out_flit[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_out_valid cfg_out_flit[*]}]

# ---------------------------------------------------------------- BIST
set_input_delay  {*}$outside -max $half_period [get_ports bist_start]
set_input_delay  {*}$outside -min 0 [get_ports bist_start]
set_output_delay {*}$outside -max $half_period [get_ports {bist_busy bist_done bist_fail[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bist_busy bist_done bist_fail[*]}]

# ---------------------------------------------------------------- sequencer and reset
set_input_delay  {*}$outside -max $half_period [get_ports {rst_n fsp_sel dram_ready close_all timing_both}]
set_input_delay  {*}$outside -min 0 [get_ports {rst_n fsp_sel dram_ready close_all timing_both}]
set_output_delay {*}$outside -max $half_period [get_ports {queue_empty banks_closed}]
set_output_delay {*}$outside -min 0 [get_ports {queue_empty banks_closed}]

# ---------------------------------------------------------------- test
# Ports under case analysis in a mode keep their delay, which that mode ignores.
set_input_delay  {*}$outside -max $half_period [get_ports {test_mode scan_en bist_mode scan_in[*]}]
set_input_delay  {*}$outside -min 0 [get_ports {test_mode scan_en bist_mode scan_in[*]}]
set_output_delay {*}$outside -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
