// ============================================================================
// mcs_top_ring_node.sv : register-ring node and ring side of the bridge
// ============================================================================
module mcs_top_ring_node
  import mcs_pkg::*;
(
  input  logic              ring_clk,
  input  logic              ring_rst,
  input  logic              core_rst,

  // ring
  input  logic              in_valid,
  input  logic [RING_W-1:0] in_flit,
  output logic              out_valid,
  output logic [RING_W-1:0] out_flit,
  input  logic [3:0]        node_id,

  // handshake with the core side
  output logic              request,
  output logic              request_write,
  output logic [15:0]       request_address,
  output logic [31:0]       request_wdata,
  input  logic              core_acknowledge,
  input  logic              core_error,
  input  logic [31:0]       core_rdata
);

  logic acknowledge_sync;

  mcs_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (core_acknowledge),
    .q   (acknowledge_sync)
  );

  // ---------------------------------------------------------------------------
  // Flit decode
  // ---------------------------------------------------------------------------
  logic [1:0]  in_type;
  logic        to_node;
  logic        busy;
  logic        take;
  logic        refuse;

  assign in_type = in_flit[RING_TYPE_LSB +: 2];
  assign to_node = in_valid && (in_flit[RING_NODE_LSB +: 4] == node_id) &&
                   ((in_type == RING_READ) || (in_type == RING_WRITE));

  // A request is refused in its own slot when the node is busy, when the core
  // is in reset, or while the acknowledge of an access lost in a ring reset is
  // still high.
  assign take   = to_node && !busy && !core_rst && !acknowledge_sync;
  assign refuse = to_node && !take;

  // ---------------------------------------------------------------------------
  // Access
  // ---------------------------------------------------------------------------
  logic waiting_drop;
  logic response_pending;
  logic response_error;
  logic [31:0] response_data;

  assign busy = request || waiting_drop || response_pending;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request      <= 1'b0;
      waiting_drop <= 1'b0;
    end else begin
      if (take) begin
        request <= 1'b1;
      end else if (request && acknowledge_sync) begin
        request      <= 1'b0;
        waiting_drop <= 1'b1;
      end else if (!acknowledge_sync) begin
        waiting_drop <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      request_write   <= (in_type == RING_WRITE);
      request_address <= in_flit[RING_ADDR_LSB +: 16];
      request_wdata   <= in_flit[RING_DATA_LSB +: 32];
    end
  end

  // core response, stable while the acknowledge is high
  always_ff @(posedge ring_clk) begin
    if (request && acknowledge_sync) begin
      response_error <= core_error;
      response_data  <= core_rdata;
    end
  end

  // The capture above is unsynchronized and untimed for hold, so the core
  // must not change the response in the ring cycle that ends in it, core
  // resets included. response_before and response_judged serve only this
  // assertion; response_judged keeps it quiet until the first ring reset has
  // acted, since the power-up state of the handshake is arbitrary.
  logic [32:0] response_before;
  logic        response_judged = 1'b0;

  always_ff @(posedge ring_clk) begin
    response_before <= {core_error, core_rdata};
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      response_judged <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (response_judged && !ring_rst && request && acknowledge_sync) begin
      response_held : assert ({core_error, core_rdata} == response_before);
    end
  end

  // The response leaves once the handshake is back to idle, so the node can
  // take the next request as soon as the requester sees the answer.
  logic response_send;

  assign response_send = response_pending && !waiting_drop && !in_valid;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      response_pending <= 1'b0;
    end else if (request && acknowledge_sync) begin
      response_pending <= 1'b1;
    end else if (response_send) begin
      response_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Output slot
  // ---------------------------------------------------------------------------
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= (in_valid && !take) || response_send;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (refuse) begin
      out_flit[RING_DATA_LSB +: 32] <= 32'd0;
      out_flit[RING_ADDR_LSB +: 16] <= in_flit[RING_ADDR_LSB +: 16];
      out_flit[RING_TYPE_LSB +: 2]  <= RING_RESP_ERR;
      out_flit[RING_NODE_LSB +: 4]  <= node_id;
    end else if (response_send) begin
      out_flit[RING_DATA_LSB +: 32] <= response_data;
      out_flit[RING_ADDR_LSB +: 16] <= request_address;
      out_flit[RING_TYPE_LSB +: 2]  <= response_error ? RING_RESP_ERR : RING_RESP_OK;
      out_flit[RING_NODE_LSB +: 4]  <= node_id;
    end else begin
      out_flit <= in_flit;
    end
  end

endmodule
