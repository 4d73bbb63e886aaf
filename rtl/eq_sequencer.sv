module eq_sequencer #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [1:0]            cfg_enable,
  input  logic [1:0]            cfg_adapt,
  input  logic [1:0]            cfg_pred_adapt,
  input  logic [3:0]            cfg_main_tap,
  input  logic [3:0]            cfg_ffe_step,
  input  logic [3:0]            cfg_dfe_step,
  input  logic [3:0]            cfg_pred_step,
  input  logic                  cfg_valid,
  output logic                  core_ready,

  input  logic [1:0]            pair_ready,
  output logic [1:0]            pop,
  input  logic [1:0]            rd_valid,
  input  logic [23:0]           rd_sample0,
  input  logic [23:0]           rd_sample1,

  output logic [1:0]            adapt_q,
  output logic [1:0]            pred_adapt_q,
  output logic [3:0]            ffe_step_q,
  output logic [3:0]            dfe_step_q,
  output logic [3:0]            pred_step_q,

  output logic                  read_slot_valid,
  output logic [3:0]            read_slot_index,
  output logic                  read_slot_channel,
  output logic [5:0]            read_slot_symbol,

  output logic                  slot_valid,
  output logic [3:0]            slot_index,
  output logic                  slot_channel,
  output logic                  slot_update,

  output logic [LANES-1:0]      window_valid,
  output logic                  window_write,
  output logic [31:0]           window_data_i,
  output logic [31:0]           window_data_q,
  input  logic [LANES*32-1:0]   window_read_i,
  input  logic [LANES*32-1:0]   window_read_q,

  output logic                  bank_write_valid,
  output logic                  bank_write_sweep,
  output logic [7:0]            bank_write_address,
  output logic [31:0]           bank_write_data,
  output logic [3:0]            main_tap,

  input  logic                  win_req,
  input  logic                  win_write,
  input  logic                  win_channel,
  input  logic [2:0]            win_target,
  input  logic [3:0]            win_slot,
  input  logic [31:0]           win_wdata_i,
  input  logic [31:0]           win_wdata_q,
  output logic                  win_done,
  output logic [31:0]           win_rdata_i,
  output logic [31:0]           win_rdata_q,

  output logic                  cwin_valid,
  output logic                  cwin_write,
  output logic                  cwin_channel,
  output logic                  cwin_slot,
  output logic [31:0]           cwin_wdata_i,
  output logic [31:0]           cwin_wdata_q,
  input  logic [31:0]           cwin_rdata_i,
  input  logic [31:0]           cwin_rdata_q,

  input  logic                  dr_valid,
  input  logic                  dr_channel,
  input  logic [31:0]           dr_word
);

  // slots per pass: the most taps any lane holds, ceil(34 / LANES)
  function automatic int slot_count(input int lanes);
    int most;
    int taps;
    most = 0;
    for (int l = 0; l < lanes; l++) begin
      taps = (12 * (l + 1)) / lanes - (12 * l) / lanes
             + (15 * (l + 1)) / lanes - (15 * l) / lanes
             + (7 * (l + 1)) / lanes - (7 * l) / lanes;
      most = (taps > most) ? taps : most;
    end
    return most;
  endfunction

  // five lanes leave three grid positions between a channel's passes, 27 cycles, below the line rate
  if (LANES < 3 || LANES > 4) begin : g_unsupported
    $error("LANES = %0d is not supported: the schedule carries the line rate with 3 or 4 lanes", LANES);
  end

  localparam int SLOTS = slot_count(LANES);
  localparam int PERIOD = SLOTS + 1;
  // grid positions between two passes of one channel, so that the error signs
  // (pass start + SLOTS + 13) are in the lanes before the next pass's first update
  localparam int SPACING = 1 + (10 + PERIOD - 1) / PERIOD;
  localparam int HISTORY = SPACING - 1;

  localparam logic [3:0] LAST_PHASE = 4'(PERIOD - 1);
  localparam logic [3:0] DECIDE_PHASE = 4'(PERIOD - 3);
  localparam logic [3:0] WINDOW_PHASE = 4'(PERIOD - 3);
  localparam logic [3:0] LAST_SLOT = 4'(SLOTS - 1);
  localparam logic [2:0] COMBINER_TARGET = 3'd7;

  typedef enum logic [1:0] {
    WAIT_CONFIG,
    SWEEP,
    DRAIN,
    RUN
  } state_t;

  state_t      state;
  logic [7:0]  sweep_address;
  logic        drain_count;
  logic [3:0]  phase;

  logic [1:0]  grid_enable;
  logic [1:0]  grid_adapt;
  logic [1:0]  grid_pred_adapt;

  logic [HISTORY-1:0] recent_valid;
  logic [HISTORY-1:0] recent_channel;
  logic               last_channel;
  logic [1:0]         recent_run;
  logic [1:0]         qualify;
  logic               start;
  logic               start_channel;
  logic [1:0]         discard;

  logic        read_slot_update;
  logic [5:0]  symbol [2];
  logic [1:0]  started;
  logic [5:0]  dr_index [2];

  logic [1:0]  sample_pending;
  logic        sample_channel;
  logic        sample_phase;
  logic        sample_valid;
  logic [23:0] sample_word;

  logic        write_valid_q;
  logic        write_sweep_q;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;
  logic        write_load;
  logic        clk_write;

  logic        window_go;
  logic        window_allowed;
  logic        window_busy;
  logic [3:0]  window_stage;
  logic [2:0]  window_target_q;
  logic        window_slot_q;
  logic        window_slot_unused;
  logic        window_channel_q;
  logic        clk_window;
  logic [31:0] lane_read_i;
  logic [31:0] lane_read_q;

  // sweep and grid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_CONFIG;
      sweep_address <= '0;
      drain_count <= 1'b0;
      core_ready <= 1'b0;
      phase <= '0;
      main_tap <= '0;
    end else begin
      case (state)
        WAIT_CONFIG: begin
          if (cfg_valid) begin
            state <= SWEEP;
            main_tap <= cfg_main_tap;
          end
        end
        SWEEP: begin
          sweep_address <= sweep_address + 8'd1;
          if (sweep_address == 8'hff) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          drain_count <= 1'b1;
          if (drain_count) begin
            state <= RUN;
            core_ready <= 1'b1;
          end
        end
        default: begin
          phase <= (phase == LAST_PHASE) ? 4'd0 : phase + 4'd1;
        end
      endcase
    end
  end

  // configuration in force from the next grid position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_enable <= '0;
      grid_adapt <= '0;
      grid_pred_adapt <= '0;
      ffe_step_q <= '0;
      dfe_step_q <= '0;
      pred_step_q <= '0;
      adapt_q <= '0;
      pred_adapt_q <= '0;
    end else begin
      if ((state == RUN && phase == LAST_PHASE) || state == DRAIN) begin
        grid_enable <= cfg_enable;
        grid_adapt <= cfg_adapt;
        grid_pred_adapt <= cfg_pred_adapt;
        ffe_step_q <= cfg_ffe_step;
        dfe_step_q <= cfg_dfe_step;
        pred_step_q <= cfg_pred_step;
      end
      adapt_q <= grid_adapt;
      pred_adapt_q <= grid_pred_adapt;
    end
  end

  // pass start rule
  always_comb begin
    recent_run = '0;
    for (int i = 0; i < HISTORY; i++) begin
      if (recent_valid[i]) begin
        recent_run[recent_channel[i]] = 1'b1;
      end
    end
    qualify = pair_ready & grid_enable & ~recent_run;
    start = 1'b0;
    start_channel = 1'b0;
    if (state == RUN && phase == DECIDE_PHASE) begin
      if (qualify == 2'b11) begin
        start = 1'b1;
        start_channel = ~last_channel;
      end else if (qualify != 2'b00) begin
        start = 1'b1;
        start_channel = qualify[1];
      end
    end
    discard = '0;
    if (state == RUN && phase == DECIDE_PHASE && !start) begin
      discard = pair_ready & ~grid_enable;
    end
  end

  // The data banks are read one cycle ahead of the coefficient banks, so the read stream
  // carries slot s in cycle s - 2 and the slot stream carries it in cycle s - 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_slot_valid <= 1'b0;
      read_slot_index <= '0;
      read_slot_channel <= 1'b0;
      read_slot_symbol <= '0;
      read_slot_update <= 1'b0;
      symbol[0] <= '0;
      symbol[1] <= '0;
      started <= '0;
      pop <= '0;
      recent_valid <= '0;
      recent_channel <= '0;
      last_channel <= 1'b1;
    end else begin
      if (start) begin
        read_slot_valid <= 1'b1;
        read_slot_index <= '0;
        read_slot_channel <= start_channel;
        read_slot_symbol <= symbol[start_channel];
        read_slot_update <= started[start_channel];
        symbol[start_channel] <= symbol[start_channel] + 6'd1;
        started[start_channel] <= 1'b1;
      end else if (read_slot_valid && read_slot_index != LAST_SLOT) begin
        read_slot_index <= read_slot_index + 4'd1;
      end else begin
        read_slot_valid <= 1'b0;
      end
      // The pop leaves with the decision, on the edge that takes pair_ready. A flush that
      // follows cannot then strand a started pass without its pair.
      pop <= discard;
      if (start) begin
        pop[start_channel] <= 1'b1;
      end
      if (state == RUN && phase == LAST_PHASE) begin
        if (slot_valid) begin
          last_channel <= slot_channel;
        end
        recent_valid[0] <= slot_valid;
        recent_channel[0] <= slot_channel;
        for (int i = 1; i < HISTORY; i++) begin
          recent_valid[i] <= recent_valid[i-1];
          recent_channel[i] <= recent_channel[i-1];
        end
      end
    end
  end

  // the window address takes the slot stream in the cycle that the read stream leaves free
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_index <= '0;
      slot_channel <= 1'b0;
      slot_update <= 1'b0;
    end else begin
      if (window_go) begin
        slot_valid <= 1'b0;
        slot_index <= win_slot;
        slot_channel <= win_channel;
      end else begin
        slot_valid <= read_slot_valid;
        slot_index <= read_slot_index;
        slot_channel <= read_slot_channel;
      end
      slot_update <= read_slot_update;
    end
  end

  // sample pair of the pass, arriving in cycles 1 and 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_pending <= '0;
      sample_channel <= 1'b0;
      sample_phase <= 1'b0;
    end else begin
      if (state == RUN && phase == LAST_PHASE && slot_valid) begin
        sample_pending <= 2'd2;
        sample_channel <= slot_channel;
        sample_phase <= 1'b0;
      end else if (sample_valid) begin
        sample_pending <= sample_pending - 2'd1;
        sample_phase <= 1'b1;
      end
    end
  end

  assign sample_valid = sample_pending != 2'd0 && rd_valid[sample_channel];
  assign sample_word = sample_channel ? rd_sample1 : rd_sample0;

  // data bank port b broadcast
  assign write_load = state == SWEEP || sample_valid;

  eq_clock_gate u_gate_write (
    .clk(clk),
    .enable(write_load),
    .test_enable(scan_en),
    .gated_clk(clk_write)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid_q <= 1'b0;
      write_sweep_q <= 1'b0;
    end else begin
      write_valid_q <= write_load;
      write_sweep_q <= state == SWEEP;
    end
  end

  always_ff @(posedge clk_write or negedge rst_n) begin
    if (!rst_n) begin
      write_address_q <= '0;
      write_data_q <= '0;
    end else if (state == SWEEP) begin
      write_address_q <= sweep_address;
      write_data_q <= '0;
    end else begin
      write_address_q <= {sample_channel, 1'b0, read_slot_symbol[4:0], sample_phase};
      write_data_q <= {8'h00, sample_word};
    end
  end

  // decision and residual go straight from the combiner's register to the lane relays
  always_comb begin
    if (dr_valid) begin
      bank_write_valid = 1'b1;
      bank_write_sweep = 1'b0;
      bank_write_address = {dr_channel, 1'b1, dr_index[dr_channel]};
      bank_write_data = dr_word;
    end else begin
      bank_write_valid = write_valid_q;
      bank_write_sweep = write_sweep_q;
      bank_write_address = write_address_q;
      bank_write_data = write_data_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dr_index[0] <= '0;
      dr_index[1] <= '0;
    end else if (dr_valid) begin
      dr_index[dr_channel] <= dr_index[dr_channel] + 6'd1;
    end
  end

  // tap window: address at the last cycle of an interval, access at the next grid edge
  assign window_allowed = !(recent_valid[0] && recent_channel[0] == win_channel);
  assign window_go = state == RUN && phase == WINDOW_PHASE && win_req && !window_busy && window_allowed;

  eq_clock_gate u_gate_window (
    .clk(clk),
    .enable(window_go),
    .test_enable(scan_en),
    .gated_clk(clk_window)
  );

  always_ff @(posedge clk_window or negedge rst_n) begin
    if (!rst_n) begin
      window_write <= 1'b0;
      window_data_i <= '0;
      window_data_q <= '0;
      window_target_q <= '0;
      window_slot_q <= 1'b0;
      window_slot_unused <= 1'b0;
      window_channel_q <= 1'b0;
    end else begin
      window_write <= win_write;
      window_data_i <= win_wdata_i;
      window_data_q <= win_wdata_q;
      window_target_q <= win_target;
      window_slot_q <= win_slot[0];
      window_slot_unused <= win_slot[3:1] != 3'd0;
      window_channel_q <= win_channel;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= '0;
      window_busy <= 1'b0;
      window_stage <= '0;
      cwin_valid <= 1'b0;
    end else begin
      window_valid <= '0;
      for (int l = 0; l < LANES; l++) begin
        if (window_go && 32'(win_target) == l) begin
          window_valid[l] <= 1'b1;
        end
      end
      window_stage <= {window_stage[2:0], window_go};
      // the combiner holds slots 0 and 1 only, the others never reach it
      cwin_valid <= window_stage[0] && window_target_q == COMBINER_TARGET && !window_slot_unused;
      if (window_go) begin
        window_busy <= 1'b1;
      end else if (window_stage[3]) begin
        window_busy <= 1'b0;
      end
    end
  end

  assign cwin_write = window_write;
  assign cwin_channel = window_channel_q;
  assign cwin_slot = window_slot_q;
  assign cwin_wdata_i = window_data_i;
  assign cwin_wdata_q = window_data_q;

  always_comb begin
    lane_read_i = '0;
    lane_read_q = '0;
    for (int l = 0; l < LANES; l++) begin
      if (32'(window_target_q) == l) begin
        lane_read_i = window_read_i[32*l +: 32];
        lane_read_q = window_read_q[32*l +: 32];
      end
    end
  end

  // read data of lanes is captured at cycle 11, the combiner's is held from cycle 10
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_done <= 1'b0;
      win_rdata_i <= '0;
      win_rdata_q <= '0;
    end else begin
      win_done <= window_stage[3];
      if (window_stage[3]) begin
        if (window_write) begin
          win_rdata_i <= '0;
          win_rdata_q <= '0;
        end else if (window_target_q == COMBINER_TARGET && window_slot_unused) begin
          win_rdata_i <= '0;
          win_rdata_q <= '0;
        end else if (window_target_q == COMBINER_TARGET) begin
          win_rdata_i <= cwin_rdata_i;
          win_rdata_q <= cwin_rdata_q;
        end else begin
          win_rdata_i <= lane_read_i;
          win_rdata_q <= lane_read_q;
        end
      end
    end
  end

endmodule
