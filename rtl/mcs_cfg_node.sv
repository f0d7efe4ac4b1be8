// ============================================================================
// mcs_cfg_node.sv : configuration-chain node of a partition
// ============================================================================
module mcs_cfg_node
  import mcs_pkg::*;
#(
  parameter bit BROADCAST = 1'b0
) (
  input  logic             clk,
  input  logic             rst,

  // chain
  input  logic             in_valid,
  input  logic [CFG_W-1:0] in_flit,
  output logic             out_valid,
  output logic [CFG_W-1:0] out_flit,

  // local registers
  output logic             reg_write,
  output logic             reg_read,
  output logic [5:0]       reg_addr,
  output logic [31:0]      reg_wdata,
  input  logic [31:0]      reg_rdata,
  input  logic             reg_error
);

  // input register
  logic             flit_valid;
  logic [CFG_W-1:0] flit;

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    flit <= in_flit;
  end

  // decode
  logic [1:0] flit_type;
  logic [3:0] hop;
  logic       is_request;
  logic       is_local;
  logic       is_broadcast;

  assign flit_type    = flit[CFG_TYPE_LSB +: 2];
  assign hop          = flit[CFG_HOP_LSB +: 4];
  assign is_request   = (flit_type == CFG_READ) || (flit_type == CFG_WRITE);
  assign is_local     = flit_valid && is_request && (hop == 4'd0);
  assign is_broadcast = flit_valid && (flit_type == CFG_WRITE) && (hop == CFG_HOP_ALL_QSCHED) && BROADCAST;

  assign reg_write = (is_local && (flit_type == CFG_WRITE)) || is_broadcast;
  assign reg_read  = is_local && (flit_type == CFG_READ);
  assign reg_addr  = flit[CFG_REG_LSB +: 6];
  assign reg_wdata = flit[CFG_DATA_LSB +: 32];

  // output flit
  logic [CFG_W-1:0] next_flit;

  always_comb begin
    next_flit = flit;
    if (is_local) begin
      next_flit[CFG_TYPE_LSB +: 2] = reg_error ? CFG_RESP_ERR : CFG_RESP_OK;
      next_flit[CFG_DATA_LSB +: 32] = (flit_type == CFG_READ) ? reg_rdata : 32'd0;
    end else if (is_request && (hop != CFG_HOP_ALL_QSCHED)) begin
      next_flit[CFG_HOP_LSB +: 4] = hop - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= flit_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_flit <= next_flit;
  end

endmodule
