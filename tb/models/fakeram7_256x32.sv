// ============================================================================
// fakeram7_256x32.sv : simulation model of the 256x32 single-port SRAM
// ============================================================================
module fakeram7_256x32 (
  input  logic                  clk,
  input  logic                  ce_in,
  input  logic                  we_in,
  input  logic [7:0]         addr_in,
  input  logic [31:0]        wd_in,
  output logic [31:0]        rd_out
);

  logic [31:0] mem [0:255];

  // read data holds while the macro is not enabled
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (mcs_sram_fault_pkg::hits($sformatf("%m"), int'(addr_in))) begin
        rd_out[mcs_sram_fault_pkg::fault_bit] <= 1'b0;
      end
    end
  end

endmodule
