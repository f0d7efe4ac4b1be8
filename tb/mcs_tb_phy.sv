// ============================================================================
// mcs_tb_phy.sv : PHY model with port decode and DRAM store
// ============================================================================
module mcs_tb_phy
  import mcs_pkg::*;
  import mcs_tb_pkg::*;
(
  input  logic                        clk,

  // DFI ports by number
  input  logic [3:0]                  port_valid,
  input  logic [3:0][2:0]             port_type,
  input  logic [3:0][BANK_W-1:0]      port_bank,
  input  logic [3:0][ROW_W-1:0]       port_row,
  input  logic [3:0][COL_W-1:0]       port_column,
  input  logic [3:0]                  port_target,
  input  logic [3:0]                  wrdata_valid,
  input  logic [3:0][DFI_DATA_W-1:0]  wrdata,
  input  logic                        dfi_init_start,
  output logic                        dfi_init_complete,
  input  logic                        dfi_frequency,

  // commands by sub-channel
  output logic [3:0]                  command_valid,
  output logic [3:0][2:0]             command_type,
  output logic [3:0][BANK_W-1:0]      command_bank,
  output logic [3:0][ROW_W-1:0]       command_row,
  output logic [3:0][COL_W-1:0]       command_column
);

  // ------------------------------------------------------------ port decode
  // An even port serves either sub-channel of its pair, named by the target bit.
  logic [3:0] collision;

  always_comb begin
    command_valid  = '0;
    command_type   = '0;
    command_bank   = '0;
    command_row    = '0;
    command_column = '0;
    collision      = '0;
    for (int p = 0; p < 2; p++) begin
      if (port_valid[2*p]) begin
        command_valid[2*p + port_target[2*p]]  = 1'b1;
        command_type[2*p + port_target[2*p]]   = port_type[2*p];
        command_bank[2*p + port_target[2*p]]   = port_bank[2*p];
        command_row[2*p + port_target[2*p]]    = port_row[2*p];
        command_column[2*p + port_target[2*p]] = port_column[2*p];
      end
      if (port_valid[2*p + 1]) begin
        collision[2*p + 1]        = command_valid[2*p + 1];
        command_valid[2*p + 1]    = 1'b1;
        command_type[2*p + 1]     = port_type[2*p + 1];
        command_bank[2*p + 1]     = port_bank[2*p + 1];
        command_row[2*p + 1]      = port_row[2*p + 1];
        command_column[2*p + 1]   = port_column[2*p + 1];
      end
    end
  end

  // ------------------------------------------------------------ port rules
  // The slot parity restarts at each release from reset. Commands in the reset latency keep the old one.
  int  phase       = -1;
  bit  was_reset   = 1'b0;

  always @(negedge clk) begin
    if (judging) begin
      if (!core_in_reset && was_reset) begin
        phase = -1;
      end
      was_reset = core_in_reset;
      for (int n = 0; n < 4; n++) begin
        if (port_valid[n]) begin
          check_port(n);
        end
      end
    end
  end

  function automatic void check_port(input int n);
    int subchannel;
    subchannel = (n % 2 == 0) ? n + int'(port_target[n]) : n;
    if (collision[n]) begin
      fail($sformatf("sub-channel %0d gets commands on both ports of its pair", n));
    end
    if (efficiency_unknown) begin
      return;
    end
    if (efficiency) begin
      if (n % 2 == 1) begin
        fail($sformatf("command on odd port %0d in efficiency mode", n));
      end
      return;
    end
    if (int'(port_target[n]) != n % 2) begin
      fail($sformatf("standard mode: port %0d carries target %0d", n, port_target[n]));
    end
    // The post-reset PREA comes before the release that fixes the slots, so PREA is exempt.
    if (port_type[n] != CMD_PREA) begin
      if (phase < 0) begin
        phase = int'((cycle + longint'(subchannel)) % 2);
      end else if (int'((cycle + longint'(subchannel)) % 2) != phase) begin
        fail($sformatf("standard mode: sub-channel %0d issues outside its own slot parity", subchannel));
      end
    end
  endfunction

  // -------------------------------------------------------------- DRAM store
  int     open_row [4][BANKS];
  longint write_due [4][$];
  longint write_key [4][$];

  initial begin
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        open_row[s][b] = -1;
      end
    end
  end

  always @(negedge clk) begin
    if (judging) begin
      for (int s = 0; s < 4; s++) begin
        store_step(s);
      end
      rd_location.delete((cycle - 16) * 4 + 0);
      rd_location.delete((cycle - 16) * 4 + 1);
      rd_location.delete((cycle - 16) * 4 + 2);
      rd_location.delete((cycle - 16) * 4 + 3);
    end
  end

  function automatic void store_step(input int s);
    int bank;
    bank = int'(command_bank[s]);
    if (command_valid[s] && command_type[s] != CMD_RD && command_type[s] != CMD_WR) begin
      row_commands[s].push_back('{moment: cycle, code: int'(command_type[s]), bank: bank, row: int'(command_row[s])});
    end
    if (command_valid[s]) begin
      case (command_type[s])
        CMD_ACT: open_row[s][bank] = int'(command_row[s]);
        CMD_PRE: open_row[s][bank] = -1;
        CMD_PREA,
        CMD_REF: begin
          for (int b = 0; b < BANKS; b++) begin
            open_row[s][b] = -1;
          end
        end
        CMD_RD: begin
          if (open_row[s][bank] >= 0) begin
            rd_location[cycle * 4 + s] = location_key(s, bank, open_row[s][bank], int'(command_column[s]));
          end
        end
        CMD_WR: begin
          if (open_row[s][bank] >= 0) begin
            write_due[s].push_back(cycle + 4);
            write_key[s].push_back(location_key(s, bank, open_row[s][bank], int'(command_column[s])));
          end
        end
        default: ;
      endcase
    end
    while (write_due[s].size() > 0 && write_due[s][0] <= cycle) begin
      if (write_due[s][0] == cycle && wrdata_valid[s]) begin
        dram[write_key[s][0]] = wrdata[s][BEAT_W-1:0];
      end
      void'(write_due[s].pop_front());
      void'(write_key[s].pop_front());
    end
  endfunction

  // ------------------------------------------------------- frequency handshake
  // The PHY follows dfi_init_start alone. A handshake that it has begun runs to its end even when
  // a core reset drops dfi_init_start, so the block meets the late answer of a cut handshake.
  typedef enum int { PHY_IDLE, PHY_ANSWER, PHY_SWITCH, PHY_FINISH } phy_state_t;

  phy_state_t state        = PHY_IDLE;
  int         count        = 0;
  bit         frequency    = 1'b0;
  bit         after_reset  = 1'b0;
  bit         cut          = 1'b0;
  bit         start_before = 1'b0;

  initial begin
    dfi_init_complete = 1'b1;
  end

  always @(negedge clk) begin
    if (!judging) begin
      dfi_init_complete <= 1'b1;
    end else begin
      if (core_in_reset && state != PHY_IDLE && !cut) begin
        cut = 1'b1;
        note("core reset cuts the DFI handshake, the PHY finishes it");
      end
      if (dfi_init_start && !start_before && !dfi_init_complete) begin
        fail("dfi_init_start rose while dfi_init_complete was low");
      end
      start_before = dfi_init_start;
      if (state != PHY_IDLE && !cut && dfi_frequency != frequency) begin
        fail("dfi_frequency changed during the handshake");
      end

      case (state)
        PHY_IDLE: begin
          if (dfi_init_start && !core_in_reset) begin
            begin_handshake();
          end else if (dfi_init_start && reset_acted()) begin
            fail("dfi_init_start high during core reset");
          end
        end
        PHY_ANSWER: begin
          if (!dfi_init_start && !cut) begin
            fail("dfi_init_start fell before the PHY answered");
            state = PHY_IDLE;
          end else if (count == 0) begin
            dfi_init_complete <= 1'b0;
            count = phy_switch_delay;
            state = PHY_SWITCH;
          end else begin
            count--;
          end
        end
        // phy_hold keeps dfi_init_complete low for as long as a run needs
        PHY_SWITCH: begin
          if (count == 0 && !phy_hold) begin
            dfi_init_complete <= 1'b1;
            state = PHY_FINISH;
          end else if (count > 0) begin
            count--;
          end
        end
        PHY_FINISH: begin
          if (!dfi_init_start || cut) begin
            finish_handshake();
          end else if (count > 16) begin
            fail("dfi_init_start still high 16 cycles after dfi_init_complete rose");
            state = PHY_IDLE;
          end else begin
            count++;
          end
        end
      endcase
    end
  end

  function automatic void begin_handshake();
    frequency       = dfi_frequency;
    after_reset     = !init_done;
    cut             = 1'b0;
    handshake_busy  = 1'b1;
    handshake_began = cycle;
    count           = phy_answer_delay;
    state           = PHY_ANSWER;
    note($sformatf("DFI handshake to frequency set %0d", frequency));
    if (after_reset) begin
      if (!start_sent) begin
        fail("initialization handshake before CTRL.START");
      end
      if (cycle < core_rise + START_QUIET) begin
        fail($sformatf("initialization handshake %0d cycles after reset, before the %0d-cycle quiet time",
                       cycle - core_rise, START_QUIET));
      end
      if (frequency != 1'b0) begin
        fail("initialization handshake after reset selects frequency set 1");
      end
    end else if (mcs_tb_model_pkg::pending_count != 0) begin
      fail($sformatf("frequency handshake with %0d sectors still queued", mcs_tb_model_pkg::pending_count));
    end
  endfunction

  // A cut handshake changes neither the bench's active set nor the count of finished handshakes.
  function automatic void finish_handshake();
    state          = PHY_IDLE;
    handshake_busy = 1'b0;
    if (cut) begin
      cut_answered = cycle;
      note("late answer of the cut handshake");
      cut = 1'b0;
      return;
    end
    active_set = int'(frequency);
    handshakes++;
    if (after_reset) begin
      init_done = 1'b1;
    end
  endfunction

endmodule
