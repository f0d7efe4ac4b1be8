// ============================================================================
// mcs_secded_encoder.sv : four (72,64) SEC-DED check bytes
// ============================================================================
module mcs_secded_encoder (
  input  logic [255:0] data,
  output logic [31:0]  check
);

  // ------------------------------------------------------------ parity masks
  // Data bit d fills the d-th codeword position, from 3 up, that is not a
  // power of two. Check bit 7 is taken over the data bits whose position has
  // an even number of ones, which equals the parity of all data bits and
  // check bits 0 to 6 while keeping one flat tree per check bit.
  function automatic logic [63:0] parity_mask(input int check_bit);
    logic [63:0] mask;
    logic [6:0]  position;
    int          data_bit;

    mask     = '0;
    data_bit = 0;
    for (int p = 1; p < 72; p++) begin
      position = 7'(p);
      if ((position & (position - 7'd1)) != 7'd0) begin
        if (check_bit < 7) begin
          mask[data_bit] = position[check_bit];
        end else begin
          mask[data_bit] = ~^position;
        end
        data_bit++;
      end
    end
    return mask;
  endfunction

  // ------------------------------------------------------------ check bytes
  for (genvar word = 0; word < 4; word++) begin : g_word
    for (genvar i = 0; i < 8; i++) begin : g_check
      localparam logic [63:0] MASK = parity_mask(i);

      assign check[8*word + i] = ^(data[64*word +: 64] & MASK);
    end
  end

endmodule
