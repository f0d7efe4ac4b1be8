// ============================================================================
// mcs_top_sequencer.sv : freeze, drain and frequency-set switch sequencer
// ============================================================================
module mcs_top_sequencer (
  input  logic       clk,
  input  logic       rst,

  // control registers
  input  logic       start,
  input  logic       test_freeze,
  input  logic       switch_request,

  // partitions
  input  logic       frontend_idle,
  input  logic [3:0] queue_empty,
  input  logic [3:0] banks_closed,
  output logic       freeze,
  output logic       fill_discard,
  output logic       fsp_sel,
  output logic       dram_ready,
  output logic       close_all,
  output logic       timing_both,
  output logic       ports_open,
  output logic       slot_restart,

  // status
  output logic       released,
  output logic       test_frozen,
  output logic       switch_busy,

  // DFI handshake
  output logic       dfi_init_start,
  input  logic       dfi_init_complete,
  output logic       dfi_frequency
);

  typedef enum logic [2:0] {
    STATE_RESET       = 3'd0,
    STATE_INIT_FALL   = 3'd1,
    STATE_INIT_RISE   = 3'd2,
    STATE_CLOSE       = 3'd3,
    STATE_RELEASED    = 3'd4,
    STATE_DRAIN       = 3'd5,
    STATE_TEST_FROZEN = 3'd6
  } state_t;

  // Idle and empty are registered several stages behind the fabric port, so
  // the drain is taken as done only after they have held for 16 cycles.
  localparam int DRAIN_HOLD_W = 4;

  state_t                  state;
  logic                    init_complete_q;
  logic [10:0]             quiet_count;
  logic [DRAIN_HOLD_W-1:0] drain_count;
  logic                    started;

  // ---------------------------------------------------------------------------
  // Port and start conditions
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    init_complete_q <= dfi_init_complete;
  end

  // fills are discarded for 1,024 cycles after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      quiet_count <= '0;
    end else if (!quiet_count[10]) begin
      quiet_count <= quiet_count + 11'd1;
    end
  end

  assign fill_discard = !quiet_count[10];

  // timing sets take every write until START has been set
  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
    end else if (start) begin
      started <= 1'b1;
    end
  end

  assign timing_both = !started;

  // drained for the hold time
  logic drained_now;
  logic drained;

  assign drained_now = frontend_idle && (queue_empty == 4'hF);
  assign drained     = drained_now && (drain_count == '1);

  always_ff @(posedge clk) begin
    if (rst || (state != STATE_DRAIN) || !drained_now) begin
      drain_count <= '0;
    end else if (drain_count != '1) begin
      drain_count <= drain_count + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  logic switching;
  logic starting;
  logic finish;

  assign finish = (state == STATE_INIT_RISE) && init_complete_q && (switching || starting);

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= STATE_RESET;
      switching      <= 1'b0;
      starting       <= 1'b0;
      freeze         <= 1'b1;
      dram_ready     <= 1'b0;
      close_all      <= 1'b0;
      fsp_sel        <= 1'b0;
      dfi_init_start <= 1'b0;
      dfi_frequency  <= 1'b0;
    end else begin
      case (state)
        // Rows that a core reset left open are closed before the handshake
        // for set 0, as in a switch, and no command leaves before the PHY
        // reports dfi_init_complete.
        STATE_RESET: begin
          if (started && !fill_discard && init_complete_q) begin
            state     <= STATE_CLOSE;
            starting  <= 1'b1;
            close_all <= 1'b1;
          end
        end

        STATE_INIT_FALL: begin
          if (!init_complete_q) begin
            state <= STATE_INIT_RISE;
          end
        end

        STATE_INIT_RISE: begin
          if (init_complete_q) begin
            dfi_init_start <= 1'b0;
            fsp_sel        <= dfi_frequency;
            switching      <= 1'b0;
            starting       <= 1'b0;
          end
        end

        // A core reset can cut a handshake that the PHY is still answering,
        // so a new one starts only while dfi_init_complete is high.
        STATE_CLOSE: begin
          if ((banks_closed == 4'hF) && init_complete_q) begin
            close_all      <= 1'b0;
            state          <= STATE_INIT_FALL;
            dfi_init_start <= 1'b1;
            dfi_frequency  <= starting ? 1'b0 : !fsp_sel;
          end
        end

        STATE_RELEASED: begin
          if (switch_request) begin
            state     <= STATE_DRAIN;
            switching <= 1'b1;
            freeze    <= 1'b1;
          end else if (test_freeze) begin
            state  <= STATE_DRAIN;
            freeze <= 1'b1;
          end
        end

        STATE_DRAIN: begin
          if (drained) begin
            if (switching) begin
              state      <= STATE_CLOSE;
              dram_ready <= 1'b0;
              close_all  <= 1'b1;
            end else begin
              state <= STATE_TEST_FROZEN;
            end
          end
        end

        STATE_TEST_FROZEN: begin
          if (!test_freeze) begin
            state  <= STATE_RELEASED;
            freeze <= 1'b0;
          end
        end

        default: begin
          state <= STATE_RESET;
        end
      endcase

      // release, or hold for a test freeze asked for meanwhile
      if (finish) begin
        dram_ready <= 1'b1;
        if (test_freeze) begin
          state <= STATE_DRAIN;
        end else begin
          state  <= STATE_RELEASED;
          freeze <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot parity
  // ---------------------------------------------------------------------------
  // The first cycle in which fab_req_ready can be high after the release that
  // follows reset is cycle 0, so the release edge opens an odd cycle. The
  // parity itself is kept in each allocator, beside the grant logic that
  // reads it; slot_restart tells them the edge at which it starts odd.
  logic release_edge;

  assign release_edge = !test_freeze && (finish || (state == STATE_TEST_FROZEN));
  assign slot_restart = release_edge && !ports_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      ports_open <= 1'b0;
    end else if (slot_restart) begin
      ports_open <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  assign released    = (state == STATE_RELEASED);
  assign test_frozen = (state == STATE_TEST_FROZEN);
  assign switch_busy = switching;

endmodule
