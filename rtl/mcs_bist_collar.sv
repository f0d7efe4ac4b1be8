// ============================================================================
// mcs_bist_collar.sv : BIST pattern and compare logic beside one macro
// ============================================================================
module mcs_bist_collar #(
  parameter int WIDTH  = 64,
  parameter int ADDR_W = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              bist_ce,
  input  logic              bist_we,
  input  logic [ADDR_W-1:0] bist_addr,
  input  logic              bist_invert,
  input  logic              bist_checker,
  input  logic              bist_clear,
  output logic [WIDTH-1:0]  bist_wdata,
  input  logic [WIDTH-1:0]  rdata,
  output logic              bist_fail
);

  // background pattern, odd bits set
  localparam logic [WIDTH-1:0] CHECKER_PATTERN = {(WIDTH / 2){2'b10}};

  function automatic logic [WIDTH-1:0] pattern(input logic checkerboard, input logic invert, input logic row_odd);
    logic [WIDTH-1:0] value;
    value = checkerboard ? (CHECKER_PATTERN ^ {WIDTH{row_odd}}) : '0;
    return value ^ {WIDTH{invert}};
  endfunction

  assign bist_wdata = pattern(bist_checker, bist_invert, bist_addr[0]);

  // read tracking, one cycle of macro latency
  logic             read_pending;
  logic [WIDTH-1:0] expected;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= bist_ce & ~bist_we;
    end
  end

  always_ff @(posedge clk) begin
    expected <= pattern(bist_checker, bist_invert, bist_addr[0]);
  end

  // sticky compare
  always_ff @(posedge clk) begin
    if (rst || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (read_pending && (rdata != expected)) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
