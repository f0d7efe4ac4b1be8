// ============================================================================
// mcs_top_allocator.sv : command-slot allocator of one sub-channel pair
// ============================================================================
module mcs_top_allocator
  import mcs_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              efficiency,       // CTRL.EFFICIENCY at the registers
  input  logic              slot_restart,     // first release after reset, at the sequencer

  // nomination of sub-channel 2p
  input  logic              even_nom_valid,
  input  logic [2:0]        even_nom_type,
  input  logic [BANK_W-1:0] even_nom_bank,
  input  logic [ROW_W-1:0]  even_nom_row,
  input  logic [COL_W-1:0]  even_nom_col,
  output logic              even_grant,

  // nomination of sub-channel 2p + 1
  input  logic              odd_nom_valid,
  input  logic [2:0]        odd_nom_type,
  input  logic [BANK_W-1:0] odd_nom_bank,
  input  logic [ROW_W-1:0]  odd_nom_row,
  input  logic [COL_W-1:0]  odd_nom_col,
  output logic              odd_grant,

  // DFI command port 2p
  output logic              even_cmd_valid,
  output logic [2:0]        even_cmd_type,
  output logic [BANK_W-1:0] even_cmd_bank,
  output logic [ROW_W-1:0]  even_cmd_row,
  output logic [COL_W-1:0]  even_cmd_col,
  output logic              even_cmd_target,

  // DFI command port 2p + 1
  output logic              odd_cmd_valid,
  output logic [2:0]        odd_cmd_type,
  output logic [BANK_W-1:0] odd_cmd_bank,
  output logic [ROW_W-1:0]  odd_cmd_row,
  output logic [COL_W-1:0]  odd_cmd_col,
  output logic              odd_cmd_target
);

  // ---------------------------------------------------------------------------
  // Mode copy
  // ---------------------------------------------------------------------------
  // The mode register sits with the other registers, far from this allocator
  // (its path across the die set the top's setup slack). Each allocator keeps
  // a copy one cycle behind it, placed beside the grant logic, and all of its
  // logic reads the copy alone, so a written mode takes effect here one cycle
  // after the write (Design specification, section 2.4). keep holds each
  // copy in its own allocator against any merge of equal flip-flops.
  (* keep *) logic mode_efficiency;

  always_ff @(posedge clk) begin
    mode_efficiency <= efficiency;
  end

  // ---------------------------------------------------------------------------
  // Slot parity
  // ---------------------------------------------------------------------------
  // The parity of the command slot, odd from the edge of the first release
  // after reset and alternating every cycle (Design specification, section
  // 2.4). Each allocator keeps its own, so the grant and port-load logic
  // reads a flip-flop beside it; only the restart pulse, which loads this
  // flip-flop alone, comes from the sequencer across the die. The copy
  // follows the same reset and the same next state as the sequencer's
  // former register, so it equals it in every cycle. keep holds each copy
  // in its own allocator against any merge of equal flip-flops.
  (* keep *) logic slot_odd;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_odd <= 1'b0;
    end else if (slot_restart) begin
      slot_odd <= 1'b1;
    end else begin
      slot_odd <= !slot_odd;
    end
  end

  // ---------------------------------------------------------------------------
  // Grant decision
  // ---------------------------------------------------------------------------
  // A sub-channel granted at the last edge still shows its old nominee, so it
  // is never a candidate at the next one.
  logic even_candidate;
  logic odd_candidate;
  logic last_odd;
  logic pick_odd;
  logic even_grant_next;
  logic odd_grant_next;

  assign even_candidate = even_nom_valid && !even_grant;
  assign odd_candidate  = odd_nom_valid && !odd_grant;

  // The next cycle is even when the current one is odd.
  always_comb begin
    if (mode_efficiency) begin
      pick_odd        = odd_candidate && (!even_candidate || !last_odd);
      even_grant_next = even_candidate && !pick_odd;
      odd_grant_next  = pick_odd;
    end else begin
      pick_odd        = 1'b0;
      even_grant_next = even_candidate && slot_odd;
      odd_grant_next  = odd_candidate && !slot_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      even_grant <= 1'b0;
      odd_grant  <= 1'b0;
      last_odd   <= 1'b0;
    end else begin
      even_grant <= even_grant_next;
      odd_grant  <= odd_grant_next;
      if (mode_efficiency && (even_grant_next || odd_grant_next)) begin
        last_odd <= pick_odd;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // DFI command registers
  // ---------------------------------------------------------------------------
  // port 2p, own sub-channel or efficiency-mode winner
  logic even_port_load;
  logic odd_port_load;

  assign even_port_load = even_grant_next || (mode_efficiency && odd_grant_next);
  assign odd_port_load  = !mode_efficiency && odd_grant_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      even_cmd_valid  <= 1'b0;
      even_cmd_type   <= CMD_NOP;
      even_cmd_bank   <= '0;
      even_cmd_row    <= '0;
      even_cmd_col    <= '0;
      even_cmd_target <= 1'b0;
    end else begin
      even_cmd_valid <= even_port_load;
      if (even_port_load) begin
        even_cmd_type   <= pick_odd ? odd_nom_type : even_nom_type;
        even_cmd_bank   <= pick_odd ? odd_nom_bank : even_nom_bank;
        even_cmd_row    <= pick_odd ? odd_nom_row  : even_nom_row;
        even_cmd_col    <= pick_odd ? odd_nom_col  : even_nom_col;
        even_cmd_target <= pick_odd;
      end
    end
  end

  // port 2p + 1, standard mode only
  always_ff @(posedge clk) begin
    if (rst) begin
      odd_cmd_valid <= 1'b0;
      odd_cmd_type  <= CMD_NOP;
      odd_cmd_bank  <= '0;
      odd_cmd_row   <= '0;
      odd_cmd_col   <= '0;
    end else begin
      odd_cmd_valid <= odd_port_load;
      if (odd_port_load) begin
        odd_cmd_type <= odd_nom_type;
        odd_cmd_bank <= odd_nom_bank;
        odd_cmd_row  <= odd_nom_row;
        odd_cmd_col  <= odd_nom_col;
      end
    end
  end

  assign odd_cmd_target = 1'b1;

endmodule
