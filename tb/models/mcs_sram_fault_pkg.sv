// ============================================================================
// mcs_sram_fault_pkg.sv : stuck-at fault selection for the SRAM models
// ============================================================================
package mcs_sram_fault_pkg;

  // a model whose path holds both strings reads bit fault_bit as 0, at fault_address alone if set
  string fault_partition = "";
  string fault_macro     = "";
  int    fault_bit       = 0;
  int    fault_address   = -1;

  function automatic bit contains(input string path, input string part);
    if (part.len() == 0) begin
      return 1'b0;
    end
    for (int start = 0; start + part.len() <= path.len(); start++) begin
      if (path.substr(start, start + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit selected(input string path);
    return contains(path, fault_partition) && contains(path, fault_macro);
  endfunction

  function automatic bit hits(input string path, input int address);
    return selected(path) && (fault_address < 0 || fault_address == address);
  endfunction

endpackage
