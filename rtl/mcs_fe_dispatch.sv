// ============================================================================
// mcs_fe_dispatch.sv : dispatch queue and sector bus registers
// ============================================================================
module mcs_fe_dispatch
  import mcs_pkg::*;
#(
  parameter int PTR_W = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_mode,

  // lookup results
  input  logic                    push_valid,
  input  logic [LINE_W-1:0]       push_line,
  input  logic                    push_write,
  input  logic [ID_W-1:0]         push_id,
  input  logic [1:0]              push_meta_even,
  input  logic [1:0]              push_meta_odd,
  input  logic [MISS_W-1:0]       push_miss,

  // write beats
  input  logic                    beat_ready,
  input  logic [BEAT_W-1:0]       beat_data,
  output logic                    beat_pop,

  // sector bus
  output logic [SUBCHANNELS-1:0]  sec_valid,
  output logic [SEC_W-1:0]        sec_cmd_even,
  output logic [SEC_W-1:0]        sec_cmd_odd,
  output logic [BEAT_W-1:0]       sec_wdata,

  // status
  output logic [PTR_W:0]          queue_used,
  output logic                    busy
);

  localparam int SLOTS = 1 << PTR_W;

  function automatic logic [SEC_W-1:0] sector_command(
    input logic [LINE_W-1:1] line,
    input logic              write,
    input logic [1:0]        meta,
    input logic [MISS_W-1:0] miss,
    input logic [ID_W-1:0]   id
  );
    logic [SEC_W-1:0] command;
    command = '0;
    command[SEC_COL_LSB +: COL_W]   = line[LINE_COL_LSB +: COL_W];
    command[SEC_BANK_LSB +: BANK_W] = line[LINE_BANK_LSB +: BANK_W];
    command[SEC_ROW_LSB +: ROW_W]   = line[LINE_ROW_LSB +: ROW_W];
    command[SEC_WRITE]              = write;
    command[SEC_META_LSB +: 2]      = meta;
    command[SEC_MISS_LSB +: MISS_W] = (meta == META_FETCH) ? miss : '0;
    command[SEC_ID_LSB +: ID_W]     = id;
    return command;
  endfunction

  // ---------------------------------------------------------------------------
  // Queue storage
  // ---------------------------------------------------------------------------
  logic [PTR_W-1:0]  write_pointer;
  logic [PTR_W-1:0]  read_pointer;

  logic [LINE_W-1:0] slot_line      [SLOTS];
  logic              slot_write     [SLOTS];
  logic [ID_W-1:0]   slot_id        [SLOTS];
  logic [1:0]        slot_meta_even [SLOTS];
  logic [1:0]        slot_meta_odd  [SLOTS];
  logic [MISS_W-1:0] slot_miss      [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clk;

    mcs_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (push_valid && (write_pointer == PTR_W'(slot))),
      .test_mode (test_mode),
      .gclk      (slot_clk)
    );

    logic [LINE_W-1:0] line;
    logic              write;
    logic [ID_W-1:0]   id;
    logic [1:0]        meta_even;
    logic [1:0]        meta_odd;
    logic [MISS_W-1:0] miss;

    always_ff @(posedge slot_clk) begin
      line      <= push_line;
      write     <= push_write;
      id        <= push_id;
      meta_even <= push_meta_even;
      meta_odd  <= push_meta_odd;
      miss      <= push_miss;
    end

    assign slot_line[slot]      = line;
    assign slot_write[slot]     = write;
    assign slot_id[slot]        = id;
    assign slot_meta_even[slot] = meta_even;
    assign slot_meta_odd[slot]  = meta_odd;
    assign slot_miss[slot]      = miss;
  end

  // ---------------------------------------------------------------------------
  // Head register
  // ---------------------------------------------------------------------------
  logic              head_valid;
  logic              head_second;
  logic [LINE_W-1:0] head_line;
  logic              head_write;
  logic [ID_W-1:0]   head_id;
  logic [1:0]        head_meta_even;
  logic [1:0]        head_meta_odd;
  logic [MISS_W-1:0] head_miss;

  logic head_pop;
  logic head_load;

  assign head_load = (queue_used != '0) && (!head_valid || head_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_used    <= '0;
      head_valid    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + PTR_W'(push_valid);
      read_pointer  <= read_pointer + PTR_W'(head_load);
      queue_used    <= queue_used + (PTR_W+1)'(push_valid) - (PTR_W+1)'(head_load);
      head_valid    <= head_load || (head_valid && !head_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_line      <= slot_line[read_pointer];
      head_write     <= slot_write[read_pointer];
      head_id        <= slot_id[read_pointer];
      head_meta_even <= slot_meta_even[read_pointer];
      head_meta_odd  <= slot_meta_odd[read_pointer];
      head_miss      <= slot_miss[read_pointer];
    end
  end

  // ---------------------------------------------------------------------------
  // Sector send
  // ---------------------------------------------------------------------------
  // Credits were taken when the request entered the queue, so only a write's
  // beats can hold the head. A write sends sector 0 with beat 0, then
  // sector 1 with beat 1 in a later cycle.
  logic send_read;
  logic send_first;
  logic send_second;
  logic send_even;
  logic send_odd;
  logic pair;

  assign pair        = head_line[LINE_PAIR];
  assign send_read   = head_valid && !head_write;
  assign send_first  = head_valid && head_write && !head_second && beat_ready;
  assign send_second = head_valid && head_write && head_second && beat_ready;
  assign send_even   = send_read || send_first;
  assign send_odd    = send_read || send_second;
  assign head_pop    = send_read || send_second;
  assign beat_pop    = send_first || send_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_second <= 1'b0;
      sec_valid   <= '0;
    end else begin
      head_second  <= (head_second && !send_second) || send_first;
      sec_valid[0] <= send_even && !pair;
      sec_valid[1] <= send_odd && !pair;
      sec_valid[2] <= send_even && pair;
      sec_valid[3] <= send_odd && pair;
    end
  end

  always_ff @(posedge clk) begin
    if (send_even) begin
      sec_cmd_even <= sector_command(head_line[LINE_W-1:1], head_write, head_meta_even, head_miss, head_id);
    end
    if (send_odd) begin
      sec_cmd_odd <= sector_command(head_line[LINE_W-1:1], head_write, head_meta_odd, head_miss, head_id);
    end
    if (beat_pop) begin
      sec_wdata <= beat_data;
    end
  end

  assign busy = (queue_used != '0) || head_valid || (|sec_valid);

endmodule
