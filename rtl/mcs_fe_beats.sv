// ============================================================================
// mcs_fe_beats.sv : write beat buffer and write-data ready
// ============================================================================
module mcs_fe_beats
  import mcs_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              test_mode,

  // beats from the top's port register
  input  logic              wdat_valid,
  input  logic [BEAT_W-1:0] wdat_data,
  output logic              wdat_ready,

  // sequencer
  input  logic              freeze,

  // write commands entering the lookup pipeline
  input  logic              write_accepted,

  // to dispatch
  output logic              beat_ready,
  output logic [BEAT_W-1:0] beat_data,
  input  logic              beat_pop,

  output logic              owed_none
);

  localparam int PTR_W  = 3;
  localparam int SLOTS  = 1 << PTR_W;
  localparam int OWED_W = 6;

  // Once wdat_ready falls, four beats can still arrive: the ones in the
  // input register and in the top's port register, and those accepted at
  // the port on the next two edges. Ready therefore needs five free slots.
  localparam int READY_MAX_USED = SLOTS - 5;

  // ---------------------------------------------------------------------------
  // Input register
  // ---------------------------------------------------------------------------
  logic              beat_q_valid;
  logic [BEAT_W-1:0] beat_q_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_q_valid <= 1'b0;
    end else begin
      beat_q_valid <= wdat_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_q_data <= wdat_data;
  end

  // ---------------------------------------------------------------------------
  // Beat buffer
  // ---------------------------------------------------------------------------
  logic [PTR_W-1:0]  write_pointer;
  logic [PTR_W-1:0]  read_pointer;
  logic [PTR_W:0]    used;
  logic [BEAT_W-1:0] slot_data [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clk;

    mcs_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (beat_q_valid && (write_pointer == PTR_W'(slot))),
      .test_mode (test_mode),
      .gclk      (slot_clk)
    );

    logic [BEAT_W-1:0] data;

    always_ff @(posedge slot_clk) begin
      data <= beat_q_data;
    end

    assign slot_data[slot] = data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      used          <= '0;
    end else begin
      write_pointer <= write_pointer + PTR_W'(beat_q_valid);
      read_pointer  <= read_pointer + PTR_W'(beat_pop);
      used          <= used + (PTR_W+1)'(beat_q_valid) - (PTR_W+1)'(beat_pop);
    end
  end

  assign beat_ready = (used != '0);
  assign beat_data  = slot_data[read_pointer];

  // ---------------------------------------------------------------------------
  // Beats owed by accepted writes
  // ---------------------------------------------------------------------------
  // A command and its beats pass equal register stages from the port, so the
  // count never goes below zero.
  logic [OWED_W-1:0] owed;

  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= '0;
    end else begin
      owed <= owed + (write_accepted ? OWED_W'(2) : OWED_W'(0)) - OWED_W'(beat_q_valid);
    end
  end

  assign owed_none = (owed == '0);

  // ---------------------------------------------------------------------------
  // Freeze
  // ---------------------------------------------------------------------------
  // The last request accepted before a freeze reaches the lookup input
  // register two cycles after the freeze is registered here, and is counted
  // in owed one cycle later. Ready may fall only after the freeze has been
  // held that long, plus one cycle for an extra register stage in the top.
  // The history resets to frozen, so that ready stays low after a reset until
  // the sequencer releases the block.
  logic       freeze_q;
  logic [2:0] freeze_history;
  logic       freeze_settled;

  always_ff @(posedge clk) begin
    if (rst) begin
      freeze_q       <= 1'b1;
      freeze_history <= '1;
    end else begin
      freeze_q       <= freeze;
      freeze_history <= {freeze_history[1:0], freeze_q};
    end
  end

  assign freeze_settled = freeze_q && (&freeze_history);

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      wdat_ready <= 1'b0;
    end else begin
      wdat_ready <= (used <= (PTR_W+1)'(READY_MAX_USED)) && !(freeze_settled && owed_none);
    end
  end

endmodule
