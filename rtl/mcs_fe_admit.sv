// ============================================================================
// mcs_fe_admit.sv : request ready, credits and front-end status
// ============================================================================
module mcs_fe_admit
  import mcs_pkg::*;
#(
  parameter int QUEUE_PTR_W = 4
) (
  input  logic                   clk,
  input  logic                   rst,

  // miss table
  input  logic [MISS_W-1:0]      used_count,
  input  logic                   used_any,
  input  logic                   alloc_last,
  input  logic [MISS_W-1:0]      filled_count,
  input  logic                   fill_writing,

  // dispatch queue
  input  logic [QUEUE_PTR_W:0]   queue_used,
  input  logic                   push_valid,
  input  logic                   push_pair,

  // credits from the queue schedulers
  input  logic [SUBCHANNELS-1:0] credit_return,

  // activity
  input  logic                   lookup_busy,
  input  logic                   dispatch_busy,
  input  logic                   owed_none,

  output logic                   req_ready,
  output logic                   idle,
  output logic                   miss_empty
);

  localparam int CREDIT_W = 7;

  // ---------------------------------------------------------------------------
  // Margins
  // ---------------------------------------------------------------------------
  // Six requests can still reach the miss table, the queue and the credit
  // counters once req_ready falls: one in each of lookup stages 2, 1 and 0,
  // one in the top's port register, and those accepted at the port on the
  // next two edges. Ready therefore stays high only while every resource has
  // room for seven.
  localparam int IN_FLIGHT       = 6;
  localparam int MISS_READY_MAX  = MISS_ENTRIES - IN_FLIGHT - 1;
  localparam int QUEUE_READY_MAX = (1 << QUEUE_PTR_W) - IN_FLIGHT - 1;
  localparam int CREDIT_READY    = IN_FLIGHT + 1;

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  // A request takes one credit on both sub-channels of its pair as it enters
  // the dispatch queue, so a sector on its way to the bus always has one.
  logic [SUBCHANNELS-1:0] credit_q;
  logic [CREDIT_W-1:0]    credit [SUBCHANNELS];
  logic [SUBCHANNELS-1:0] credit_take;
  logic                   credit_room;

  assign credit_take = push_valid ? (push_pair ? 4'b1100 : 4'b0011) : 4'b0000;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= '0;
    end else begin
      credit_q <= credit_return;
    end
  end

  for (genvar channel = 0; channel < SUBCHANNELS; channel++) begin : g_credit
    always_ff @(posedge clk) begin
      if (rst) begin
        credit[channel] <= CREDIT_W'(QUEUE_DEPTH);
      end else begin
        credit[channel] <= credit[channel] - CREDIT_W'(credit_take[channel]) + CREDIT_W'(credit_q[channel]);
      end
    end
  end

  always_comb begin
    credit_room = 1'b1;
    for (int channel = 0; channel < SUBCHANNELS; channel++) begin
      credit_room = credit_room && (credit[channel] >= CREDIT_W'(CREDIT_READY));
    end
  end

  // ---------------------------------------------------------------------------
  // Miss table and queue room
  // ---------------------------------------------------------------------------
  // used_count is one cycle old, so an entry allocated at the last edge is
  // added from alloc_last. An entry freed at that edge is counted as used for
  // one more cycle, which only lowers ready early.
  logic miss_room;
  logic queue_room;

  assign miss_room  = ({1'b0, used_count} + {{MISS_W{1'b0}}, alloc_last}) <= (MISS_W+1)'(MISS_READY_MAX);
  assign queue_room = queue_used <= (QUEUE_PTR_W+1)'(QUEUE_READY_MAX);

  // ---------------------------------------------------------------------------
  // Fill slots
  // ---------------------------------------------------------------------------
  // A cycle with req_ready low leaves lookup stage 0 empty three cycles later,
  // and a filled entry is written into the macros in such a cycle. Ready is
  // lowered for one more cycle while more entries wait than the empty cycles
  // already on their way.
  logic [1:0]        bubble_history;
  logic [MISS_W-1:0] writes_waiting;
  logic [1:0]        bubbles_coming;
  logic              fill_wait;

  assign writes_waiting = filled_count - MISS_W'(fill_writing);
  assign bubbles_coming = 2'(!req_ready) + 2'(bubble_history[0]) + 2'(bubble_history[1]);
  assign fill_wait      = writes_waiting > {2'b00, bubbles_coming};

  always_ff @(posedge clk) begin
    if (rst) begin
      bubble_history <= '0;
    end else begin
      bubble_history <= {bubble_history[0], !req_ready};
    end
  end

  // ---------------------------------------------------------------------------
  // Registered outputs
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready  <= 1'b0;
      idle       <= 1'b1;
      miss_empty <= 1'b1;
    end else begin
      req_ready  <= miss_room && queue_room && credit_room && !fill_wait;
      idle       <= !lookup_busy && !dispatch_busy && owed_none;
      miss_empty <= !used_any;
    end
  end

endmodule
