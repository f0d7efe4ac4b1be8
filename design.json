{
  "top": "mcs_top",
  "files": [
    "rtl/mcs_pkg.sv",
    "rtl/mcs_clock_gate.sv",
    "rtl/mcs_sync.sv",
    "rtl/mcs_bist_collar.sv",
    "rtl/mcs_bist_ctrl.sv",
    "rtl/mcs_cfg_node.sv",
    "rtl/mcs_rf_64x64.sv",
    "rtl/mcs_ram_64x256.sv",
    "rtl/mcs_secded_encoder.sv",
    "rtl/mcs_qs_age_matrix.sv",
    "rtl/mcs_qs_bank.sv",
    "rtl/mcs_qs_entry.sv",
    "rtl/mcs_qs_first_one.sv",
    "rtl/mcs_qs_refresh.sv",
    "rtl/mcs_qs_timer.sv",
    "rtl/mcs_qs_timers.sv",
    "rtl/mcs_qs_timing_regs.sv",
    "rtl/mcs_qsched_sched.sv",
    "rtl/mcs_qsched.sv",
    "rtl/mcs_ram_256x64.sv",
    "rtl/mcs_ram_256x32.sv",
    "rtl/mcs_fe_admit.sv",
    "rtl/mcs_fe_beats.sv",
    "rtl/mcs_fe_dispatch.sv",
    "rtl/mcs_fe_lookup.sv",
    "rtl/mcs_fe_miss_table.sv",
    "rtl/mcs_fe_regs.sv",
    "rtl/mcs_frontend.sv",
    "rtl/mcs_top_allocator.sv",
    "rtl/mcs_top_cfg_root.sv",
    "rtl/mcs_top_mode_copy.sv",
    "rtl/mcs_top_regs.sv",
    "rtl/mcs_top_reset.sv",
    "rtl/mcs_top_ring_bridge.sv",
    "rtl/mcs_top_ring_node.sv",
    "rtl/mcs_top_sequencer.sv",
    "rtl/mcs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcs_tb",
    "files": [
      "tb/mcs_tb_pkg.sv",
      "tb/mcs_tb_model_pkg.sv",
      "tb/models/mcs_sram_fault_pkg.sv",
      "tb/mcs_tb_dfi_checker.sv",
      "tb/mcs_tb_fabric.sv",
      "tb/mcs_tb_phy.sv",
      "tb/mcs_tb_readreturn.sv",
      "tb/mcs_tb_ring.sv",
      "tb/mcs_tb_scoreboard.sv",
      "tb/mcs_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=writes",
      "+test=misses",
      "+test=fsp",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=bist",
      "+test=bist_fault",
      "+test=refresh",
      "+test=start",
      "+test=timing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/mcs_tb_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeram7_256x32",
    "mcs_qsched",
    "mcs_frontend"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mcs_top/config.mk",
    "sdc": [
      "constraints/mcs_top/mcs_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_reads_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
