// ============================================================================
// mcs_qs_bank.sv : state machine and timer of one DRAM bank
// ============================================================================
module mcs_qs_bank
  import mcs_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // rest of tRAS after tRCD, and the nominee's wait for its bank
  input  logic [11:0]      ras_after_rcd,
  input  logic [11:0]      nom_wait,

  // nominee aimed at this bank, applied when granted
  input  logic             grant,
  input  logic             nom_act,
  input  logic             nom_pre,
  input  logic             nom_column,
  input  logic [ROW_W-1:0] nom_row,

  // state seen by the entries
  output logic             column_ok,
  output logic             row_ok,
  output logic             closed,

  // state seen by refresh and precharge-all
  output logic             idle,
  output logic             pre_now,
  output logic             rested,
  output logic             prea_ok,
  output logic [ROW_W-1:0] open_row
);

  // A count of k at edge t allows the command from edge t+k-1 on. The entry
  // stage looks four edges ahead and the refresh path two.
  localparam logic [11:0] ENTRY_LEAD   = 12'd5;
  localparam logic [11:0] SPECIAL_LEAD = 12'd3;

  typedef enum logic [1:0] {
    IDLE        = 2'd0,
    ACTIVATING  = 2'd1,
    OPEN        = 2'd2,
    PRECHARGING = 2'd3
  } bank_state_t;

  bank_state_t state;
  bank_state_t state_next;
  bank_state_t state_granted;
  logic [11:0] count;
  logic [11:0] count_down;
  logic [11:0] count_next;
  logic [11:0] count_granted;
  logic        near;
  logic        aimed;

  // ==========================================================================
  // Next state without a command
  // ==========================================================================
  assign count_down = (count == 12'd0) ? 12'd0 : count - 12'd1;

  // tRCD runs out into OPEN, which then counts the rest of tRAS
  always_comb begin
    state_next = state;
    count_next = count_down;
    if (state == ACTIVATING && count <= 12'd1) begin
      state_next = OPEN;
      count_next = ras_after_rcd;
    end
    if (state == PRECHARGING && count <= 12'd1) begin
      state_next = IDLE;
    end
  end

  // ==========================================================================
  // Next state with the nominee granted
  // ==========================================================================
  // nom_wait is tRCD for ACT, tRP for PRE and tRTP or tWR for a column
  always_comb begin
    state_granted = state_next;
    count_granted = count_next;
    if (nom_act) begin
      state_granted = ACTIVATING;
      count_granted = nom_wait;
    end else if (nom_pre) begin
      state_granted = PRECHARGING;
      count_granted = nom_wait;
    end else if (nom_column && nom_wait > count_next) begin
      count_granted = nom_wait;
    end
  end

  assign aimed = nom_act | nom_pre | nom_column;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      count <= 12'd0;
      near  <= 1'b1;
    end else if (grant && aimed) begin
      state <= state_granted;
      count <= count_granted;
      near  <= (count_granted <= ENTRY_LEAD);
    end else begin
      state <= state_next;
      count <= count_next;
      near  <= (count_next <= ENTRY_LEAD);
    end
  end

  // open_row is read only while the bank is up. An ACT nominee finds its
  // bank closed, and nothing else can open it before that ACT is granted, so
  // the row loads without the late grant.
  always_ff @(posedge clk) begin
    if (nom_act) begin
      open_row <= nom_row;
    end
  end

  // ==========================================================================
  // Flags
  // ==========================================================================
  assign closed    = (state == IDLE) | (state == PRECHARGING);
  assign column_ok = (state == OPEN) | ((state == ACTIVATING) & near);
  assign row_ok    = (state == IDLE) | (((state == PRECHARGING) | (state == OPEN)) & near);

  assign idle      = state == IDLE;
  assign pre_now   = (state == OPEN) & (count <= SPECIAL_LEAD);
  assign rested    = (state == IDLE) | ((state == PRECHARGING) & (count <= SPECIAL_LEAD));
  assign prea_ok   = closed | pre_now;

endmodule
