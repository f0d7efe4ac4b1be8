// ============================================================================
// mcs_top_fe_env.sv : the beat buffer's surroundings in the top's RTL
// ============================================================================
// The beat-slot 3 proof (mcs_fe_beats_miter.sv) assumes what the beat buffer
// sees around it. This bench proves those assumptions on the RTL of mcs_top,
// with the front end whole and the queue schedulers and SRAM macros cut free
// (their outputs may take any value), so nothing is assumed of them. Every
// top input is free but for the two conditions of functional use:
//
//   RESET_START  rst_n low for the first 16 cycles, as the integration notes
//                require at power-up (section 2.2, Resets), then free;
//   otherwise    test_mode low (functional mode and BIST).
//
// Proved here, on u_frontend.u_beats and u_frontend.u_dispatch:
//   ENV_BEATS    a beat arrives only two cycles after wdat_ready and one
//                cycle after a cycle without reset; beat_pop only with
//                beat_ready; once beat 0 of a write has left, beat 1 leaves
//                in the first cycle that it is ready (the dispatch rule);
//   RESET_START  the beat buffer's reset is high, with no beat arriving, at
//                cycles 8 and 9, so a trace from there starts as the miter's
//                does: two cycles of reset with no beat.
module mcs_top_fe_env
  import mcs_pkg::*;
(
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [103:0]          scan_in,
  input  logic                  fab_req_valid,
  input  logic [FAB_CMD_W-1:0]  fab_req_cmd,
  input  logic                  fab_wdat_valid,
  input  logic [BEAT_W-1:0]     fab_wdat_data,
  input  logic                  rdc_fill_valid,
  input  logic [MISS_W-1:0]     rdc_fill_index,
  input  logic [META_W-1:0]     rdc_fill_data,
  input  logic                  dfi_init_complete,
  input  logic                  ring_in_valid,
  input  logic [RING_W-1:0]     ring_in_flit,
  input  logic [3:0]            ring_node_id
);

  logic clk;

  mcs_formal_clock u_clock (
    .clk (clk)
  );

  // outputs, left open so only the asserted logic stays in the model
  logic [103:0]          scan_out;
  logic                  fab_req_ready;
  logic                  fab_wdat_ready;
  logic [3:0]            rdc_valid;
  logic [4*ID_W-1:0]     rdc_id;
  logic [7:0]            rdc_kind;
  logic                  dfi0_cmd_valid, dfi1_cmd_valid, dfi2_cmd_valid, dfi3_cmd_valid;
  logic [2:0]            dfi0_cmd_type, dfi1_cmd_type, dfi2_cmd_type, dfi3_cmd_type;
  logic [BANK_W-1:0]     dfi0_cmd_bank, dfi1_cmd_bank, dfi2_cmd_bank, dfi3_cmd_bank;
  logic [ROW_W-1:0]      dfi0_cmd_row, dfi1_cmd_row, dfi2_cmd_row, dfi3_cmd_row;
  logic [COL_W-1:0]      dfi0_cmd_col, dfi1_cmd_col, dfi2_cmd_col, dfi3_cmd_col;
  logic                  dfi0_cmd_target, dfi1_cmd_target, dfi2_cmd_target, dfi3_cmd_target;
  logic                  dfi0_wrdata_valid, dfi1_wrdata_valid, dfi2_wrdata_valid, dfi3_wrdata_valid;
  logic [DFI_DATA_W-1:0] dfi0_wrdata, dfi1_wrdata, dfi2_wrdata, dfi3_wrdata;
  logic                  dfi_init_start;
  logic                  dfi_frequency;
  logic                  ring_out_valid;
  logic [RING_W-1:0]     ring_out_flit;

  mcs_top u_top (.*);

  // ---------------------------------------------------------------------------
  // The beat buffer's ports
  // ---------------------------------------------------------------------------
  logic beats_rst;
  logic beats_wdat_valid;
  logic beats_wdat_ready;
  logic beats_beat_ready;
  logic beats_beat_pop;

  assign beats_rst        = u_top.u_frontend.u_beats.rst;
  assign beats_wdat_valid = u_top.u_frontend.u_beats.wdat_valid;
  assign beats_wdat_ready = u_top.u_frontend.u_beats.wdat_ready;
  assign beats_beat_ready = u_top.u_frontend.u_beats.beat_ready;
  assign beats_beat_pop   = u_top.u_frontend.u_beats.beat_pop;

  // ---------------------------------------------------------------------------
  // History
  // ---------------------------------------------------------------------------
  logic [4:0] cycle    = 5'd0;
  logic       rst_q    = 1'b1;
  logic       ready_q  = 1'b0;
  logic       ready_qq = 1'b0;
  logic       was_reset = 1'b0;
  logic       pop_odd;

  always_ff @(posedge clk) begin
    if (cycle != 5'd31) begin
      cycle <= cycle + 5'd1;
    end
    rst_q    <= beats_rst;
    ready_q  <= beats_wdat_ready;
    ready_qq <= ready_q;
    if (beats_rst) begin
      was_reset <= 1'b1;
    end
  end

  // the miter's pop count, reset with the beat buffer
  always_ff @(posedge clk) begin
    if (beats_rst) begin
      pop_odd <= 1'b0;
    end else begin
      pop_odd <= pop_odd ^ beats_beat_pop;
    end
  end

  // ---------------------------------------------------------------------------
  // Conditions of use
  // ---------------------------------------------------------------------------
  always_comb begin
    assume (!test_mode);
`ifdef RESET_START
    if (cycle < 5'd16) begin
      assume (!rst_n);
    end
`endif
  end

  // ---------------------------------------------------------------------------
  // The miter's assumptions, as assertions
  // ---------------------------------------------------------------------------
`ifdef ENV_BEATS
  always_comb begin
    if (cycle >= 5'd2) begin
      if (beats_wdat_valid) begin
        assert (ready_qq && !rst_q);
      end
    end
    if (beats_beat_pop) begin
      assert (beats_beat_ready);
    end
    if (was_reset) begin
      if (pop_odd && beats_beat_ready) begin
        assert (beats_beat_pop);
      end
      // induction aids, as in mcs_fe_dispatch_pairs.sv
      assert (u_top.u_frontend.u_dispatch.head_second == pop_odd);
      if (u_top.u_frontend.u_dispatch.head_second) begin
        assert (u_top.u_frontend.u_dispatch.head_valid && u_top.u_frontend.u_dispatch.head_write);
      end
    end
  end

  always_comb begin
    if (was_reset) begin
      cover (beats_wdat_valid && pop_odd && beats_beat_pop);
    end
  end
`endif

`ifdef RESET_START
  always_comb begin
    if (cycle == 5'd8 || cycle == 5'd9) begin
      assert (beats_rst);
      assert (!beats_wdat_valid);
    end
  end
`endif

endmodule
