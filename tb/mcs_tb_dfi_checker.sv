// ============================================================================
// mcs_tb_dfi_checker.sv : DRAM protocol checker of one sub-channel
// ============================================================================
module mcs_tb_dfi_checker
  import mcs_pkg::*;
  import mcs_tb_pkg::*;
#(
  parameter int SUBCHANNEL = 0
) (
  input logic                  clk,
  input logic                  command_valid,
  input logic [2:0]            command_type,
  input logic [BANK_W-1:0]     command_bank,
  input logic                  wrdata_valid,
  input logic [DFI_DATA_W-1:0] wrdata,
  input logic                  init_start,
  input logic                  init_complete,
  input logic                  report_valid,
  input logic [1:0]            report_kind
);

  // ------------------------------------------------------------- bank state
  // The bank state is the DRAM's view, which a core reset leaves as it is.
  bit     bank_open      [BANKS];
  longint last_activate  [BANKS];
  longint last_precharge [BANKS];
  longint last_read      [BANKS];
  longint last_write     [BANKS];

  // ------------------------------------------------------- sub-channel state
  longint activates [$];
  longint last_command     = LONG_AGO;
  longint last_column      = LONG_AGO;
  longint last_read_any    = LONG_AGO;
  longint last_write_any   = LONG_AGO;
  longint last_refresh     = LONG_AGO;
  bit     column_was_write = 1'b0;
  bit     after_refresh    = 1'b0;
  longint write_due [$];
  bit     prea_needed      = 1'b0;
  bit     prea_check       = 1'b0;
  bit     refresh_waiting  = 1'b0;
  bit     refresh_counting = 1'b0;
  int     refresh_phase    = 0;
  int     refresh_interval = 0;
  int     refresh_owed     = 0;
  bit     was_in_reset     = 1'b0;

  // ------------------------------------------------------ metadata windows
  // A metadata read is known from its report two cycles later. Its window stays open until the
  // next column command to its bank.
  int     read_bank [3]    = '{default: -1};
  bit     window_open [BANKS];

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      bank_open[b]      = 1'b0;
      last_activate[b]  = LONG_AGO;
      last_precharge[b] = LONG_AGO;
      last_read[b]      = LONG_AGO;
      last_write[b]     = LONG_AGO;
      window_open[b]    = 1'b0;
    end
  end

  always @(negedge clk) begin
    if (judging) begin
      track_reset();
      count_refresh();
      check_write_data();
      track_windows();
      if (command_valid) begin
        check_command();
      end
    end
  end

  // --------------------------------------------------------------- resets
  function automatic void track_reset();
    if (core_in_reset && !was_in_reset) begin
      prea_needed                = 1'b1;
      refresh_waiting            = 1'b0;
      refresh_counting           = 1'b0;
      prea_done[SUBCHANNEL]      = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        window_open[b] = 1'b0;
      end
    end
    was_in_reset = core_in_reset;
    if (prea_check) begin
      prea_check = 1'b0;
      if (init_done) begin
        fail($sformatf("sub-channel %0d: initialization handshake after reset before PREA", SUBCHANNEL));
      end
    end
  endfunction

  function automatic void track_windows();
    read_bank[2] = read_bank[1];
    read_bank[1] = read_bank[0];
    read_bank[0] = (command_valid && command_type == CMD_RD) ? int'(command_bank) : -1;
    if (report_valid && report_kind == KIND_METADATA && read_bank[2] >= 0) begin
      window_open[read_bank[2]] = 1'b1;
    end
  endfunction

  // Refresh owed count. The timer starts at the release after reset, which follows the end of
  // the start handshake. An interval keeps the tREFI it started with, so a switch changes the
  // length of the next interval.
  function automatic void count_refresh();
    if (refresh_waiting && init_done) begin
      refresh_waiting  = 1'b0;
      refresh_counting = 1'b1;
      refresh_interval = programmed(T_REFI);
      refresh_phase    = 0;
    end
    if (!refresh_counting) begin
      return;
    end
    refresh_phase++;
    if (refresh_phase >= refresh_interval) begin
      refresh_phase    = 0;
      refresh_interval = programmed(T_REFI);
      refresh_owed++;
      if (refresh_owed > 8 && refresh_gap_mode) begin
        refresh_owed = 8;
        refreshes_lost[SUBCHANNEL]++;
        note($sformatf("sub-channel %0d: refresh lost, %0d so far", SUBCHANNEL, refreshes_lost[SUBCHANNEL]));
      end else if (refresh_owed > 8) begin
        fail($sformatf("sub-channel %0d owes %0d refreshes", SUBCHANNEL, refresh_owed));
      end
      refresh_backlog[SUBCHANNEL] = refresh_owed;
    end
  endfunction

  // ------------------------------------------------------------ write data
  function automatic void check_write_data();
    while (write_due.size() > 0 && write_due[0] < cycle) begin
      void'(write_due.pop_front());
    end
    if (write_due.size() > 0 && write_due[0] == cycle) begin
      void'(write_due.pop_front());
      if (!wrdata_valid) begin
        fail($sformatf("sub-channel %0d: no write data four cycles after WR", SUBCHANNEL));
      end else if (wrdata[DFI_DATA_W-1:BEAT_W] != check_bits(wrdata[BEAT_W-1:0])) begin
        fail($sformatf("sub-channel %0d: write check bits %h, expected %h", SUBCHANNEL, wrdata[DFI_DATA_W-1:BEAT_W],
                       check_bits(wrdata[BEAT_W-1:0])));
      end
    end else if (wrdata_valid) begin
      fail($sformatf("sub-channel %0d: write data without a WR four cycles earlier", SUBCHANNEL));
    end
  endfunction

  // -------------------------------------------------------------- commands
  function automatic void check_command();
    int     bank;
    longint now;
    string  where;
    bank  = int'(command_bank);
    now   = cycle;
    where = $sformatf("sub-channel %0d bank %0d", SUBCHANNEL, bank);

    if (reset_acted()) begin
      fail($sformatf("%s: command %0d during core reset", where, command_type));
      return;
    end
    if (!core_in_reset && prea_needed) begin
      if (command_type != CMD_PREA) begin
        fail($sformatf("%s: command %0d after core reset before PREA", where, command_type));
      end
    end
    if (now - last_command < 2) begin
      fail($sformatf("%s: two commands within two cycles", where));
    end
    if (now - last_refresh < programmed(T_RFC)) begin
      fail($sformatf("%s: command %0d cycles after REF, tRFC %0d", where, now - last_refresh, programmed(T_RFC)));
    end
    if (after_refresh) begin
      record(RULE_RFC, now - last_refresh);
      after_refresh = 1'b0;
    end
    if (command_type != CMD_RD && command_type != CMD_WR) begin
      disturbances.push_back(now);
    end

    case (command_type)
      CMD_ACT: begin
        if (bank_open[bank]) begin
          fail($sformatf("%s: ACT to an open bank", where));
        end
        if (now - last_precharge[bank] < programmed(T_RP)) begin
          fail($sformatf("%s: ACT %0d cycles after PRE, tRP %0d", where, now - last_precharge[bank], programmed(T_RP)));
        end
        record(RULE_RP, now - last_precharge[bank]);
        if (activates.size() > 0) begin
          record(RULE_RRD, now - activates[activates.size() - 1]);
        end
        if (activates.size() >= 4) begin
          record(RULE_FAW, now - activates[activates.size() - 4]);
        end
        if (activates.size() > 0 && now - activates[activates.size() - 1] < programmed(T_RRD)) begin
          fail($sformatf("%s: ACT %0d cycles after ACT, tRRD %0d", where, now - activates[activates.size() - 1],
                         programmed(T_RRD)));
        end
        if (activates.size() >= 4 && now - activates[activates.size() - 4] < programmed(T_FAW)) begin
          fail($sformatf("%s: fifth ACT within %0d cycles, tFAW %0d", where, now - activates[activates.size() - 4],
                         programmed(T_FAW)));
        end
        activates.push_back(now);
        if (activates.size() > 4) begin
          void'(activates.pop_front());
        end
        bank_open[bank]     = 1'b1;
        last_activate[bank] = now;
      end
      CMD_RD,
      CMD_WR: begin
        if (!bank_open[bank]) begin
          fail($sformatf("%s: column command to a closed bank", where));
        end else if (now - last_activate[bank] < programmed(T_RCD)) begin
          fail($sformatf("%s: column command %0d cycles after ACT, tRCD %0d", where, now - last_activate[bank],
                         programmed(T_RCD)));
        end
        record(RULE_RCD, now - last_activate[bank]);
        if (command_type == CMD_RD) begin
          record(column_was_write ? RULE_WTR : RULE_CCD_READ, now - last_column);
        end else begin
          record(column_was_write ? RULE_CCD_WRITE : RULE_RTW, now - last_column);
        end
        column_was_write = command_type == CMD_WR;
        if (now - last_column < programmed(T_CCD)) begin
          fail($sformatf("%s: column commands %0d cycles apart, tCCD %0d", where, now - last_column,
                         programmed(T_CCD)));
        end
        if (command_type == CMD_RD) begin
          if (now - last_write_any < programmed(T_WTR)) begin
            fail($sformatf("%s: RD %0d cycles after WR, tWTR %0d", where, now - last_write_any, programmed(T_WTR)));
          end
          last_read[bank] = now;
          last_read_any   = now;
        end else begin
          if (now - last_read_any < programmed(T_RTW)) begin
            fail($sformatf("%s: WR %0d cycles after RD, tRTW %0d", where, now - last_read_any, programmed(T_RTW)));
          end
          last_write[bank] = now;
          last_write_any   = now;
          write_due.push_back(now + 4);
          write_commands[SUBCHANNEL].push_back(now);
        end
        last_column       = now;
        window_open[bank] = 1'b0;
      end
      CMD_PRE: begin
        if (bank_open[bank]) begin
          check_precharge(bank, now);
        end
        bank_open[bank]      = 1'b0;
        last_precharge[bank] = now;
      end
      CMD_PREA: begin
        for (int b = 0; b < BANKS; b++) begin
          if (bank_open[b]) begin
            check_precharge(b, now);
          end
          bank_open[b]      = 1'b0;
          last_precharge[b] = now;
          window_open[b]    = 1'b0;
        end
        if (!core_in_reset && prea_needed) begin
          prea_needed           = 1'b0;
          prea_check            = 1'b1;
          prea_done[SUBCHANNEL] = 1'b1;
          refresh_waiting       = 1'b1;
          refresh_owed          = 0;
          refresh_backlog[SUBCHANNEL] = 0;
        end
      end
      CMD_REF: begin
        if (init_start || !init_complete) begin
          fail($sformatf("sub-channel %0d: REF during the DFI handshake (dfi_init_start %0d, dfi_init_complete %0d)",
                         SUBCHANNEL, init_start, init_complete));
        end
        for (int b = 0; b < BANKS; b++) begin
          if (window_open[b]) begin
            fail($sformatf("sub-channel %0d: REF between the metadata read of bank %0d and its data command",
                           SUBCHANNEL, b));
          end
          if (bank_open[b]) begin
            fail($sformatf("sub-channel %0d: REF with bank %0d open", SUBCHANNEL, b));
          end
          if (now - last_precharge[b] < programmed(T_RP)) begin
            fail($sformatf("sub-channel %0d: REF %0d cycles after PRE of bank %0d, tRP %0d", SUBCHANNEL,
                           now - last_precharge[b], b, programmed(T_RP)));
          end
        end
        last_refresh  = now;
        after_refresh = 1'b1;
        refresh_owed--;
        refresh_backlog[SUBCHANNEL] = refresh_owed;
        if (refresh_owed < -8) begin
          fail($sformatf("sub-channel %0d: REF pulled in more than eight intervals ahead", SUBCHANNEL));
        end
        refresh_count[SUBCHANNEL]++;
      end
      default: begin
        fail($sformatf("%s: unknown command code %0d", where, command_type));
      end
    endcase
    last_command = now;
  endfunction

  function automatic void check_precharge(input int bank, input longint now);
    string where;
    where = $sformatf("sub-channel %0d bank %0d", SUBCHANNEL, bank);
    if (now - last_activate[bank] < programmed(T_RAS)) begin
      fail($sformatf("%s: PRE %0d cycles after ACT, tRAS %0d", where, now - last_activate[bank], programmed(T_RAS)));
    end
    if (now - last_write[bank] < programmed(T_WR)) begin
      fail($sformatf("%s: PRE %0d cycles after WR, tWR %0d", where, now - last_write[bank], programmed(T_WR)));
    end
    if (now - last_read[bank] < programmed(T_RTP)) begin
      fail($sformatf("%s: PRE %0d cycles after RD, tRTP %0d", where, now - last_read[bank], programmed(T_RTP)));
    end
    record(RULE_RAS, now - last_activate[bank]);
    if (last_write[bank] > last_activate[bank]) begin
      record(RULE_WR, now - last_write[bank]);
    end
    if (last_read[bank] > last_activate[bank]) begin
      record(RULE_RTP, now - last_read[bank]);
    end
  endfunction

  // own timing set
  function automatic int programmed(input int k);
    return own_timing(SUBCHANNEL, k);
  endfunction

  // ---------------------------------------------------------- tightest gaps
  function automatic void record(input int rule, input longint gap);
    if (gap < longint'(tightest[SUBCHANNEL][rule])) begin
      tightest[SUBCHANNEL][rule] = int'(gap);
    end
  endfunction

endmodule
