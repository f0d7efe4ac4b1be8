// ============================================================================
// mcs_top_mode_copy.sv : copy of CTRL.BIST_MODE beside one partition
// ============================================================================
// The register block sits at one end of the die, and a partition's collars
// use bist_mode as it arrives (Design specification, section 5). Each
// partition reads its own copy, one cycle behind the register, so the path
// across the die ends at this flip-flop and the copy's path into the
// partition is short. A module of its own keeps each copy apart in
// synthesis, which would otherwise merge the equal flip-flops into one.
module mcs_top_mode_copy (
  input  logic clk,
  input  logic rst,
  input  logic mode,
  output logic mode_copy
);

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_copy <= 1'b0;
    end else begin
      mode_copy <= mode;
    end
  end

endmodule
