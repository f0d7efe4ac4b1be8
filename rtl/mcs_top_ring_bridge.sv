// ============================================================================
// mcs_top_ring_bridge.sv : core side of the ring access handshake
// ============================================================================
module mcs_top_ring_bridge (
  input  logic        clk,
  input  logic        rst,

  // ring side, held stable while ring_request is high
  input  logic        ring_request,
  input  logic        ring_write,
  input  logic [15:0] ring_address,
  input  logic [31:0] ring_wdata,
  output logic        core_acknowledge,
  output logic        core_error,
  output logic [31:0] core_rdata,

  // top registers
  output logic        reg_write,
  output logic [2:0]  reg_addr,
  output logic [8:0]  reg_wdata,
  input  logic [31:0] reg_rdata,

  // configuration chain root
  output logic        cfg_start,
  output logic        cfg_write,
  output logic [3:0]  cfg_partition,
  output logic [5:0]  cfg_register,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_done,
  input  logic        cfg_error,
  input  logic [31:0] cfg_rdata
);

  logic request_sync;

  mcs_sync u_request_sync (
    .clk (clk),
    .d   (ring_request),
    .q   (request_sync)
  );

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  logic       top_hit;
  logic       partition_space;
  logic [3:0] partition;
  logic [7:0] register;
  logic       qsched_register;
  logic       partition_hit;

  assign top_hit         = (ring_address[15:3] == 13'd0) && (ring_address[2:0] <= 3'd4);
  assign partition_space = (ring_address[15:12] == 4'h1);
  assign partition       = ring_address[11:8];
  assign register        = ring_address[7:0];

  // registers that the queue schedulers list, for the broadcast partition
  assign qsched_register = (register[7:4] == 4'h0 && register[3:0] <= 4'hC) ||
                           (register[7:4] == 4'h1 && register[3:0] <= 4'hC) ||
                           (register == 8'h20) ||
                           (register == 8'h21);

  assign partition_hit = partition_space && (register[7:6] == 2'b00) &&
                         ((partition <= 4'd4) || ((partition == 4'hF) && ring_write && qsched_register));

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  // A request found raised when the core leaves reset may have been started
  // before it, so it is answered with an error and not executed.
  logic stale;
  logic chain_busy;
  logic accept;
  logic chain_answer;

  assign accept       = request_sync && !core_acknowledge && !chain_busy && !rst;
  assign chain_answer = chain_busy && cfg_done && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      stale <= 1'b1;
    end else if (!request_sync) begin
      stale <= 1'b0;
    end
  end

  assign reg_write     = accept && !stale && top_hit && ring_write;
  assign reg_addr      = ring_address[2:0];
  assign reg_wdata     = ring_wdata[8:0];

  assign cfg_start     = accept && !stale && partition_hit;
  assign cfg_write     = ring_write;
  assign cfg_partition = partition;
  assign cfg_register  = register[5:0];
  assign cfg_wdata     = ring_wdata;

  // A core reset keeps a raised acknowledge until the request falls, since
  // the ring side may be sampling the response. The acknowledge falls only
  // once the request has, and the response loads only with a rising
  // acknowledge, so the response never changes while the ring side can
  // sample it.
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_busy       <= 1'b0;
      core_acknowledge <= core_acknowledge && request_sync;
    end else begin
      if (cfg_start) begin
        chain_busy <= 1'b1;
      end else if (cfg_done) begin
        chain_busy <= 1'b0;
      end
      if (accept && !cfg_start) begin
        core_acknowledge <= 1'b1;
      end else if (chain_answer) begin
        core_acknowledge <= 1'b1;
      end else if (!request_sync) begin
        core_acknowledge <= 1'b0;
      end
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (accept && !cfg_start) begin
      core_error <= stale || !top_hit;
      core_rdata <= (stale || !top_hit || ring_write) ? 32'd0 : reg_rdata;
    end else if (chain_answer) begin
      core_error <= cfg_error;
      core_rdata <= ring_write ? 32'd0 : cfg_rdata;
    end
  end

endmodule
