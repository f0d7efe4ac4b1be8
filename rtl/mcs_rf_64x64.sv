// ============================================================================
// mcs_rf_64x64.sv : two-port payload register file with BIST collar
// ============================================================================
module mcs_rf_64x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        bist_mode,

  // functional write port
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,

  // functional read port
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,

  // BIST port, writes through the write port and reads through the read port
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic        bist_invert,
  input  logic        bist_checker,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [63:0] bist_wdata;

  mcs_bist_collar #(
    .WIDTH  (64),
    .ADDR_W (6)
  ) u_collar (
    .clk          (clk),
    .rst          (rst),
    .bist_ce      (bist_mode & bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_invert  (bist_invert),
    .bist_checker (bist_checker),
    .bist_clear   (bist_clear),
    .bist_wdata   (bist_wdata),
    .rdata        (rdata),
    .bist_fail    (bist_fail)
  );

  // input select, the only cell the collar adds to the functional path
  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (bist_mode ? (bist_ce & bist_we)  : wen),
    .waddr_in  (bist_mode ? bist_addr            : waddr),
    .wdata_in  (bist_mode ? bist_wdata           : wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (bist_mode ? (bist_ce & ~bist_we) : ren),
    .raddr_in  (bist_mode ? bist_addr            : raddr),
    .rdata_out (rdata)
  );

endmodule
