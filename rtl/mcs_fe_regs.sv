// ============================================================================
// mcs_fe_regs.sv : front-end status registers on the config chain
// ============================================================================
module mcs_fe_regs
  import mcs_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // configuration chain
  input  logic              cfg_in_valid,
  input  logic [CFG_W-1:0]  cfg_in_flit,
  output logic              cfg_out_valid,
  output logic [CFG_W-1:0]  cfg_out_flit,

  // status
  input  logic              idle,
  input  logic [MISS_W-1:0] used_count,
  input  logic              bist_busy,
  input  logic              bist_done,
  input  logic [1:0]        bist_fail
);

  localparam logic [5:0] REG_FSTATUS = 6'h00;
  localparam logic [5:0] REG_FBIST   = 6'h01;

  logic        reg_write;
  logic        reg_read;
  logic [5:0]  reg_addr;
  // the registers are read-only, so write data has no destination
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] reg_wdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] reg_rdata;
  logic        reg_error;

  mcs_cfg_node #(
    .BROADCAST (1'b0)
  ) u_cfg_node (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (cfg_in_valid),
    .in_flit   (cfg_in_flit),
    .out_valid (cfg_out_valid),
    .out_flit  (cfg_out_flit),
    .reg_write (reg_write),
    .reg_read  (reg_read),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_error (reg_error)
  );

  // read data
  always_comb begin
    case (reg_addr)
      REG_FSTATUS: reg_rdata = {27'd0, idle, used_count};
      REG_FBIST:   reg_rdata = {28'd0, bist_fail, bist_done, bist_busy};
      default:     reg_rdata = 32'd0;
    endcase
  end

  // Both registers are read-only. A write to them is ignored without an
  // error, and any access elsewhere is answered with an error.
  logic known_address;

  assign known_address = (reg_addr == REG_FSTATUS) || (reg_addr == REG_FBIST);
  assign reg_error     = (reg_read || reg_write) && !known_address;

endmodule
