// ============================================================================
// mcs_fe_beats_miter.sv : beat buffer against its slot 3 mutant
// ============================================================================
// The assumptions are the front end's surroundings in the RTL: a two-cycle
// power-up reset, test_mode low, a beat only two cycles after wdat_ready (the
// top's ready and port registers) and beat_pop only with beat_ready (the
// dispatch). PAIRED_POPS adds the dispatch rule that mcs_fe_dispatch_pairs.sv
// proves on the dispatch RTL.
module mcs_fe_beats_miter
  import mcs_pkg::*;
(
  input  logic              rst,
  input  logic              test_mode,
  input  logic              wdat_valid,
  input  logic [BEAT_W-1:0] wdat_data,
  input  logic              freeze,
  input  logic              write_accepted,
  input  logic              beat_pop
);

  localparam int SLOTS = 8;

  logic clk;

  mcs_formal_clock u_clock (
    .clk (clk)
  );

  // ---------------------------------------------------------------------------
  // Both copies
  // ---------------------------------------------------------------------------
  logic              wdat_ready_a;
  logic              beat_ready_a;
  logic [BEAT_W-1:0] beat_data_a;
  logic              owed_none_a;

  logic              wdat_ready_b;
  logic              beat_ready_b;
  logic [BEAT_W-1:0] beat_data_b;
  logic              owed_none_b;

  mcs_fe_beats u_rtl (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .wdat_valid     (wdat_valid),
    .wdat_data      (wdat_data),
    .wdat_ready     (wdat_ready_a),
    .freeze         (freeze),
    .write_accepted (write_accepted),
    .beat_ready     (beat_ready_a),
    .beat_data      (beat_data_a),
    .beat_pop       (beat_pop),
    .owed_none      (owed_none_a)
  );

  mcs_fe_beats_mutant u_mutant (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .wdat_valid     (wdat_valid),
    .wdat_data      (wdat_data),
    .wdat_ready     (wdat_ready_b),
    .freeze         (freeze),
    .write_accepted (write_accepted),
    .beat_ready     (beat_ready_b),
    .beat_data      (beat_data_b),
    .beat_pop       (beat_pop),
    .owed_none      (owed_none_b)
  );

  // ---------------------------------------------------------------------------
  // Environment history
  // ---------------------------------------------------------------------------
  logic [1:0] start    = 2'd0;
  logic       rst_q    = 1'b1;
  logic       ready_q  = 1'b0;
  logic       ready_qq = 1'b0;

  always_ff @(posedge clk) begin
    if (start != 2'd2) begin
      start <= start + 2'd1;
    end
    rst_q    <= rst;
    ready_q  <= wdat_ready_a;
    ready_qq <= ready_q;
  end

  // ---------------------------------------------------------------------------
  // Assumptions
  // ---------------------------------------------------------------------------
  always_comb begin
    // reset is held for the first two cycles, as at power-up
    if (start != 2'd2) begin
      assume (rst);
    end

    // functional mode, scan test forces every gate on
    assume (!test_mode);

    if (wdat_valid) begin
      assume (ready_qq && !rst_q);
    end
    if (beat_pop) begin
      assume (beat_ready_a);
    end
  end

  // Optional sink rule: a full buffer is never left unread for a cycle.
`ifdef NO_FULL_STALL
  always_comb begin
    if (u_rtl.used == 4'd8) begin
      assume (beat_pop);
    end
  end
`endif

  // Optional sink rule from the dispatch: once beat 0 of a write has left,
  // the write holds the head and takes beat 1 in the first ready cycle.
`ifdef PAIRED_POPS
  logic pop_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_odd <= 1'b0;
    end else begin
      pop_odd <= pop_odd ^ beat_pop;
    end
  end

  always_comb begin
    if (pop_odd && beat_ready_a) begin
      assume (beat_pop);
    end
    if (start != 2'd0) begin
      assert (u_rtl.read_pointer[0] == pop_odd);
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Buffer margin of the RTL copy
  // ---------------------------------------------------------------------------
  // Beats that can still enter: one in the input register and one for each
  // ready value of the last three cycles.
  logic [3:0] committed;

  assign committed = u_rtl.used
                   + 4'(u_rtl.beat_q_valid)
                   + 4'(ready_qq)
                   + 4'(ready_q)
                   + 4'(wdat_ready_a);

  always_comb begin
    if (start != 2'd0) begin
      assert (u_rtl.used <= 4'd8);
      assert (committed <= 4'd8);
      assert (u_rtl.used[2:0] == 3'(u_rtl.write_pointer - u_rtl.read_pointer));
      assert (!(u_rtl.beat_q_valid && (u_rtl.used == 4'd8)));
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs match
  // ---------------------------------------------------------------------------
`ifndef MARGIN_ONLY
  always_comb begin
    if (start != 2'd0) begin
      assert (wdat_ready_a == wdat_ready_b);
      assert (beat_ready_a == beat_ready_b);
      assert (owed_none_a == owed_none_b);
      if (beat_ready_a) begin
        assert (beat_data_a == beat_data_b);
      end
    end
  end

`endif

  // ---------------------------------------------------------------------------
  // Induction invariants across the copies
  // ---------------------------------------------------------------------------
`ifdef CROSS_INVARIANTS
  logic [SLOTS-1:0][BEAT_W-1:0] slots_a;
  logic [SLOTS-1:0][BEAT_W-1:0] slots_b;

  assign slots_a = {u_rtl.g_slot[7].data, u_rtl.g_slot[6].data,
                    u_rtl.g_slot[5].data, u_rtl.g_slot[4].data,
                    u_rtl.g_slot[3].data, u_rtl.g_slot[2].data,
                    u_rtl.g_slot[1].data, u_rtl.g_slot[0].data};

  assign slots_b = {u_mutant.g_slot[7].data, u_mutant.g_slot[6].data,
                    u_mutant.g_slot[5].data, u_mutant.g_slot[4].data,
                    u_mutant.g_slot[3].data, u_mutant.g_slot[2].data,
                    u_mutant.g_slot[1].data, u_mutant.g_slot[0].data};

  always_comb begin
    if (start != 2'd0) begin
      assert (u_mutant.beat_q_valid   == u_rtl.beat_q_valid);
      assert (u_mutant.beat_q_data    == u_rtl.beat_q_data);
      assert (u_mutant.write_pointer  == u_rtl.write_pointer);
      assert (u_mutant.read_pointer   == u_rtl.read_pointer);
      assert (u_mutant.used           == u_rtl.used);
      assert (u_mutant.owed           == u_rtl.owed);
      assert (u_mutant.freeze_q       == u_rtl.freeze_q);
      assert (u_mutant.freeze_history == u_rtl.freeze_history);

      // stored beats, slot by slot
      for (int slot = 0; slot < SLOTS; slot++) begin
        if ({1'b0, 3'(3'(slot) - u_rtl.read_pointer)} < u_rtl.used) begin
          assert (slots_a[slot] == slots_b[slot]);
        end
      end
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Full buffer
  // ---------------------------------------------------------------------------
  always_comb begin
    if (start != 2'd0) begin
      cover (u_rtl.used == 4'd8);
    end
  end

endmodule
