// ============================================================================
// mcs_tb_scoreboard.sv : matches DFI commands and reports to the model
// ============================================================================
module mcs_tb_scoreboard
  import mcs_pkg::*;
  import mcs_tb_pkg::*;
(
  input logic                        clk,
  input logic [3:0]                  command_valid,
  input logic [3:0][2:0]             command_type,
  input logic [3:0][BANK_W-1:0]      command_bank,
  input logic [3:0][ROW_W-1:0]       command_row,
  input logic [3:0][COL_W-1:0]       command_column,
  input logic [3:0]                  wrdata_valid,
  input logic [3:0][DFI_DATA_W-1:0]  wrdata,
  input logic [3:0]                  rdc_valid,
  input logic [4*ID_W-1:0]           rdc_id,
  input logic [7:0]                  rdc_kind
);

  typedef struct {
    bit         valid;
    logic [2:0] code;
    int         bank;
    int         row;
    int         column;
  } command_t;

  typedef struct {
    longint       due;
    logic [255:0] data;
    int           id;
  } write_t;

  // A command is matched two cycles late, when its report tells a metadata read from a data read.
  command_t history [4][3];
  int       open_row [4][BANKS];
  int       metadata_group [4][BANKS];
  write_t   writes [4][$];

  initial begin
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        open_row[s][b]       = -1;
        metadata_group[s][b] = -1;
      end
      for (int d = 0; d < 3; d++) begin
        history[s][d] = '{valid: 1'b0, code: '0, bank: 0, row: 0, column: 0};
      end
    end
  end

  always @(negedge clk) begin
    if (!judging) begin
      for (int s = 0; s < 4; s++) begin
        for (int d = 0; d < 3; d++) begin
          history[s][d].valid = 1'b0;
        end
      end
    end else begin
      // windows end at reset
      if (core_in_reset) begin
        for (int s = 0; s < 4; s++) begin
          for (int b = 0; b < BANKS; b++) begin
            metadata_group[s][b] = -1;
          end
        end
      end
      for (int s = 0; s < 4; s++) begin
        history[s][2] = history[s][1];
        history[s][1] = history[s][0];
        history[s][0] = '{valid: command_valid[s], code: command_type[s], bank: int'(command_bank[s]),
                          row: int'(command_row[s]), column: int'(command_column[s])};
        process(s);
        check_write(s);
      end
    end
  end

  function automatic void close_bank(input int s, input int bank);
    if (metadata_group[s][bank] >= 0) begin
      fail($sformatf("sub-channel %0d bank %0d closed between a metadata read and its data command", s, bank));
      metadata_group[s][bank] = -1;
    end
    open_row[s][bank] = -1;
  endfunction

  // delayed command matching
  function automatic void process(input int s);
    command_t command;
    bit       report;
    int       id;
    int       kind;
    int       serial;
    int       row;

    command = history[s][2];
    report  = rdc_valid[s];
    id      = int'(rdc_id[ID_W*s +: ID_W]);
    kind    = int'(rdc_kind[2*s +: 2]);

    if (report && !(command.valid && command.code == CMD_RD)) begin
      fail($sformatf("completion report on lane %0d without a RD two cycles earlier", s));
    end
    if (!command.valid) begin
      return;
    end
    row = open_row[s][command.bank];

    case (command.code)
      CMD_ACT: begin
        open_row[s][command.bank] = command.row;
      end
      CMD_PRE: begin
        close_bank(s, command.bank);
      end
      CMD_PREA,
      CMD_REF: begin
        for (int b = 0; b < BANKS; b++) begin
          close_bank(s, b);
        end
      end
      CMD_RD: begin
        if (!report) begin
          fail($sformatf("RD on sub-channel %0d has no completion report two cycles later", s));
        end else if (row < 0) begin
          fail($sformatf("RD on sub-channel %0d to closed bank %0d", s, command.bank));
        end else if (kind == int'(KIND_METADATA)) begin
          disturbances.push_back(cycle);
          mcs_tb_model_pkg::metadata_read(s, command.bank, row, command.column, id % 16);
          metadata_group[s][command.bank] = command.column % 4;
        end else begin
          last_data_command = cycle - 2;
          end_window(s, command.bank, command.column);
          if (mcs_tb_model_pkg::match_column(s, 1'b0, command.bank, row, command.column, cycle - 2, serial)) begin
            mcs_tb_model_pkg::data_report(serial, id, kind);
          end
        end
      end
      CMD_WR: begin
        last_data_command = cycle - 2;
        if (row < 0) begin
          fail($sformatf("WR on sub-channel %0d to closed bank %0d", s, command.bank));
        end else begin
          if (metadata_group[s][command.bank] == command.column / 16) begin
            writes_after_metadata++;
          end
          end_window(s, command.bank, command.column);
          if (mcs_tb_model_pkg::match_column(s, 1'b1, command.bank, row, command.column, cycle - 2, serial)) begin
            writes[s].push_back('{due: cycle + 2, data: mcs_tb_model_pkg::sectors[serial].data,
                                  id: mcs_tb_model_pkg::sectors[serial].id});
          end
        end
      end
      default: ;
    endcase
  endfunction

  // row-open window end
  function automatic void end_window(input int s, input int bank, input int column);
    if (metadata_group[s][bank] == column / 16) begin
      metadata_group[s][bank] = -1;
    end
  endfunction

  function automatic void check_write(input int s);
    if (writes[s].size() > 0 && writes[s][0].due == cycle) begin
      if (wrdata_valid[s] && wrdata[s][BEAT_W-1:0] !== writes[s][0].data) begin
        fail($sformatf("sub-channel %0d: write data of ID %0h differs from its beat", s, writes[s][0].id));
      end
      void'(writes[s].pop_front());
    end
  endfunction

  // windows left open
  function automatic void final_check();
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (metadata_group[s][b] >= 0) begin
          fail($sformatf("metadata read on sub-channel %0d bank %0d never followed by its data command", s, b));
        end
      end
    end
  endfunction

  function automatic bit idle();
    for (int s = 0; s < 4; s++) begin
      if (writes[s].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

endmodule
