// ============================================================================
// mcs_fe_dispatch_pairs.sv : dispatch takes beat 1 when ready
// ============================================================================
module mcs_fe_dispatch_pairs
  import mcs_pkg::*;
(
  input  logic              rst,
  input  logic              test_mode,
  input  logic              push_valid,
  input  logic [LINE_W-1:0] push_line,
  input  logic              push_write,
  input  logic [ID_W-1:0]   push_id,
  input  logic [1:0]        push_meta_even,
  input  logic [1:0]        push_meta_odd,
  input  logic [MISS_W-1:0] push_miss,
  input  logic              beat_ready,
  input  logic [BEAT_W-1:0] beat_data
);

  // queue size of the front end
  localparam int QUEUE_PTR_W = 4;

  logic clk;

  mcs_formal_clock u_clock (
    .clk (clk)
  );

  // ---------------------------------------------------------------------------
  // Dispatch
  // ---------------------------------------------------------------------------
  logic                   beat_pop;
  logic [SUBCHANNELS-1:0] sec_valid;
  logic [SEC_W-1:0]       sec_cmd_even;
  logic [SEC_W-1:0]       sec_cmd_odd;
  logic [BEAT_W-1:0]      sec_wdata;
  logic [QUEUE_PTR_W:0]   queue_used;
  logic                   busy;

  mcs_fe_dispatch #(
    .PTR_W (QUEUE_PTR_W)
  ) u_dispatch (
    .clk            (clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .push_valid     (push_valid),
    .push_line      (push_line),
    .push_write     (push_write),
    .push_id        (push_id),
    .push_meta_even (push_meta_even),
    .push_meta_odd  (push_meta_odd),
    .push_miss      (push_miss),
    .beat_ready     (beat_ready),
    .beat_data      (beat_data),
    .beat_pop       (beat_pop),
    .sec_valid      (sec_valid),
    .sec_cmd_even   (sec_cmd_even),
    .sec_cmd_odd    (sec_cmd_odd),
    .sec_wdata      (sec_wdata),
    .queue_used     (queue_used),
    .busy           (busy)
  );

  // ---------------------------------------------------------------------------
  // Reset and pop count
  // ---------------------------------------------------------------------------
  logic [1:0] start = 2'd0;
  logic       pop_odd;

  always_ff @(posedge clk) begin
    if (start != 2'd2) begin
      start <= start + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_odd <= 1'b0;
    end else begin
      pop_odd <= pop_odd ^ beat_pop;
    end
  end

  always_comb begin
    if (start != 2'd2) begin
      assume (rst);
    end
  end

  // ---------------------------------------------------------------------------
  // Beat 1 is never held back
  // ---------------------------------------------------------------------------
  always_comb begin
    if (start != 2'd0) begin
      if (pop_odd && beat_ready) begin
        assert (beat_pop);
      end

      // induction aids
      assert (u_dispatch.head_second == pop_odd);
      if (u_dispatch.head_second) begin
        assert (u_dispatch.head_valid && u_dispatch.head_write);
      end
    end
  end

  always_comb begin
    if (start != 2'd0) begin
      cover (pop_odd && beat_ready);
    end
  end

endmodule
