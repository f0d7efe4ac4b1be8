// ============================================================================
// mcs_tb_fabric.sv : fabric request and write-beat driver
// ============================================================================
module mcs_tb_fabric
  import mcs_pkg::*;
  import mcs_tb_pkg::*;
(
  input  logic                 clk,
  output logic                 fab_req_valid,
  output logic [FAB_CMD_W-1:0] fab_req_cmd,
  input  logic                 fab_req_ready,
  output logic                 fab_wdat_valid,
  output logic [BEAT_W-1:0]    fab_wdat_data,
  input  logic                 fab_wdat_ready
);

  typedef struct {
    bit [FAB_CMD_W-1:0] command;
    logic [BEAT_W-1:0]  beat [2];
    int                 gap;
    int                 beat_gap;
  } item_t;

  typedef struct {
    logic [BEAT_W-1:0] data;
    int                gap;
  } beat_t;

  item_t  items [$];
  beat_t  beats [$];
  int     request_wait = 0;
  int     beat_wait    = 0;
  bit     ready_before = 1'b0;
  bit     wdat_before  = 1'b0;
  longint accepted     = 0;
  longint last_accept  = LONG_AGO;

  initial begin
    fab_req_valid  = 1'b0;
    fab_req_cmd    = '0;
    fab_wdat_valid = 1'b0;
    fab_wdat_data  = '0;
  end

  // ------------------------------------------------------------- test side
  function automatic void push(input bit [FAB_CMD_W-1:0] command, input logic [BEAT_W-1:0] beat0,
                               input logic [BEAT_W-1:0] beat1, input int gap, input int beat_gap);
    item_t item;
    item.command  = command;
    item.beat[0]  = beat0;
    item.beat[1]  = beat1;
    item.gap      = gap;
    item.beat_gap = beat_gap;
    items.push_back(item);
  endfunction

  function automatic int queued();
    return items.size() + beats.size();
  endfunction

  function automatic void flush();
    items.delete();
    beats.delete();
  endfunction

  // closed window
  function automatic bit closed_at(input longint when);
    if (core_in_reset) begin
      return when >= core_fall + RESET_LATENCY;
    end
    return !release_allowed_at(when);
  endfunction

  function automatic bit release_allowed_at(input longint when);
    return start_sent && init_done && (when >= core_rise + START_QUIET) && prea_done[0] && prea_done[1] &&
           prea_done[2] && prea_done[3];
  endfunction

  // ---------------------------------------------------------------- driving
  // Outputs change at the falling edge. A transfer happens at the next rising edge when the new
  // valid meets the registered ready seen now.
  always @(negedge clk) begin
    bit               offer;
    bit               offer_beat;
    bit [FAB_CMD_W-1:0] command;

    // Ready is judged one cycle late, so that a PREA on the port in the same cycle counts as issued.
    if (judging && closed_at(cycle - 1) && (ready_before || wdat_before)) begin
      fail($sformatf("fabric ready (request %0d, beat %0d) while in reset or before release", ready_before,
                     wdat_before));
    end
    ready_before = fab_req_ready;
    wdat_before  = fab_wdat_ready;

    if (core_in_reset) begin
      beats.delete();
    end

    // A beat is offered only from the edge after its command.
    offer_beat = 1'b0;
    if (beats.size() > 0) begin
      if (beat_wait < beats[0].gap) begin
        beat_wait++;
      end else begin
        offer_beat = 1'b1;
      end
    end
    fab_wdat_valid <= offer_beat;
    fab_wdat_data  <= offer_beat ? beats[0].data : '0;
    if (offer_beat && fab_wdat_ready && judging) begin
      mcs_tb_model_pkg::accept_beat(beats[0].data);
      void'(beats.pop_front());
      beat_wait = 0;
    end

    // request channel
    offer = 1'b0;
    if (items.size() > 0) begin
      if (request_wait < items[0].gap) begin
        request_wait++;
      end else begin
        offer = 1'b1;
      end
    end
    command        = offer ? items[0].command : '0;
    fab_req_valid <= offer;
    fab_req_cmd   <= command;
    if (offer && fab_req_ready && judging) begin
      if (handshake_busy) begin
        fail("fabric request accepted during a DFI frequency handshake");
      end
      mcs_tb_model_pkg::accept_request(command, cycle + 1);
      accepted++;
      last_accept = cycle + 1;
      if (!command[FAB_WRITE]) begin
        read_accepts.push_back(cycle + 1);
      end else begin
        beats.push_back('{data: items[0].beat[0], gap: items[0].beat_gap});
        beats.push_back('{data: items[0].beat[1], gap: items[0].beat_gap});
      end
      void'(items.pop_front());
      request_wait = 0;
    end
  end

endmodule
