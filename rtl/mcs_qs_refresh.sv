// ============================================================================
// mcs_qs_refresh.sv : refresh interval, owed count and refresh mode
// ============================================================================
module mcs_qs_refresh (
  input  logic        clk,
  input  logic        rst,
  input  logic        dram_ready,
  input  logic [11:0] t_refi,
  input  logic        refresh_granted,
  output logic        refresh_mode,
  output logic        refresh_dropped
);

  // the DRAM allows eight postponed refreshes
  localparam logic [3:0] BACKLOG = 4'd8;

  logic        started;
  logic [11:0] interval;
  logic        due;
  logic [3:0]  owed;
  logic [3:0]  owed_next;

  // ==========================================================================
  // Interval
  // ==========================================================================
  assign due = started & (interval <= 12'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      started  <= 1'b0;
      interval <= 12'd0;
    end else begin
      started <= started | dram_ready;
      if (!started || due) begin
        interval <= t_refi;
      end else begin
        interval <= interval - 12'd1;
      end
    end
  end

  // ==========================================================================
  // Owed refreshes
  // ==========================================================================
  // An expiry that finds the backlog full and no REF granted in the same
  // cycle is lost. It is flagged so that software sees the missed refresh.
  logic lost;

  assign lost = due && !refresh_granted && (owed == BACKLOG);

  always_comb begin
    owed_next = owed;
    if (due && !lost) begin
      owed_next = owed_next + 4'd1;
    end
    if (refresh_granted) begin
      owed_next = owed_next - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owed            <= 4'd0;
      refresh_mode    <= 1'b0;
      refresh_dropped <= 1'b0;
    end else begin
      owed            <= owed_next;
      refresh_mode    <= dram_ready & (owed_next != 4'd0);
      refresh_dropped <= lost;
    end
  end

endmodule
