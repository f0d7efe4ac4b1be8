// ============================================================================
// mcs_ram_256x64.sv : metadata data SRAM with BIST collar
// ============================================================================
module mcs_ram_256x64 (
  input  logic              clk,
  input  logic              rst,
  input  logic              bist_mode,

  // functional port
  input  logic              ce,
  input  logic              we,
  input  logic [7:0]        addr,
  input  logic [63:0]       wdata,
  output logic [63:0]       rdata,

  // BIST port
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [7:0]        bist_addr,
  input  logic              bist_invert,
  input  logic              bist_checker,
  input  logic              bist_clear,
  output logic              bist_fail
);

  logic [63:0] bist_wdata;

  mcs_bist_collar #(
    .WIDTH  (64),
    .ADDR_W (8)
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
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (bist_mode ? bist_ce    : ce),
    .we_in   (bist_mode ? bist_we    : we),
    .addr_in (bist_mode ? bist_addr  : addr),
    .wd_in   (bist_mode ? bist_wdata : wdata),
    .rd_out  (rdata)
  );

endmodule
