// ============================================================================
// mcs_qs_first_one.sv : lowest set bit, one-hot and index
// ============================================================================
module mcs_qs_first_one #(
  parameter int INDEX_W = 6,
  parameter int WIDTH   = 64
) (
  input  logic [WIDTH-1:0]   bits,
  output logic               found,
  output logic [WIDTH-1:0]   onehot,
  output logic [INDEX_W-1:0] index
);

  // span[l][e] is the OR of bits e-2**l+1 to e, a Kogge-Stone prefix
  logic [WIDTH-1:0] span [INDEX_W+1];

  assign span[0] = bits;

  for (genvar level = 0; level < INDEX_W; level++) begin : g_level
    for (genvar e = 0; e < WIDTH; e++) begin : g_bit
      if (e >= (1 << level)) begin : g_join
        assign span[level + 1][e] = span[level][e] | span[level][e - (1 << level)];
      end else begin : g_pass
        assign span[level + 1][e] = span[level][e];
      end
    end
  end

  assign onehot[0] = bits[0];

  for (genvar e = 1; e < WIDTH; e++) begin : g_onehot
    assign onehot[e] = bits[e] & ~span[INDEX_W][e - 1];
  end

  assign found = span[INDEX_W][WIDTH - 1];

  // binary index of the one-hot bit
  for (genvar k = 0; k < INDEX_W; k++) begin : g_index
    logic [WIDTH-1:0] plane;

    for (genvar e = 0; e < WIDTH; e++) begin : g_plane
      assign plane[e] = ((e >> k) & 1) == 1;
    end

    assign index[k] = |(onehot & plane);
  end

endmodule
