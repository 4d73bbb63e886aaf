module eq_apb_regs #(
  parameter int LANES = 4
) (
  input  logic        clk_apb,
  input  logic        apb_rst_n,
  input  logic        apb_hs_rst_n,
  input  logic        apb_fe_hs_rst_n,
  input  logic        apb_core_rst_n,
  input  logic        apb_fe_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk_core,
  input  logic        core_hs_rst_n,
  input  logic        core_apb_rst_n,
  output logic [1:0]  cfg_enable,
  output logic [1:0]  cfg_adapt,
  output logic [1:0]  cfg_pred_adapt,
  output logic [3:0]  cfg_main_tap,
  output logic [3:0]  cfg_ffe_step,
  output logic [3:0]  cfg_dfe_step,
  output logic [3:0]  cfg_pred_step,
  output logic [3:0]  cfg_alpha,
  output logic [7:0]  cfg_on_gain,
  output logic [7:0]  cfg_off_gain,
  output logic        cfg_valid,
  input  logic        core_ready,
  output logic        win_req,
  output logic        win_write,
  output logic        win_channel,
  output logic [2:0]  win_target,
  output logic [3:0]  win_slot,
  output logic [31:0] win_wdata_i,
  output logic [31:0] win_wdata_q,
  input  logic        win_done,
  input  logic [31:0] win_rdata_i,
  input  logic [31:0] win_rdata_q,
  input  logic [1:0]  detect,
  input  logic [15:0] symbols0,
  input  logic [15:0] symbols1,
  input  logic        clk_fe,
  input  logic        fe_hs_rst_n,
  input  logic        fe_apb_rst_n,
  input  logic [1:0]  overflow,
  input  logic [15:0] drops0,
  input  logic [15:0] drops1,
  output logic [1:0]  overflow_clear,
  input  logic        test_mode,
  input  logic        scan_en
);

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_STEP        = 10'h002;
  localparam logic [9:0] ADDR_DETECT      = 10'h003;
  localparam logic [9:0] ADDR_READY       = 10'h004;
  localparam logic [9:0] ADDR_STATUS      = 10'h005;
  localparam logic [9:0] ADDR_SYMBOLS     = 10'h006;
  localparam logic [9:0] ADDR_OVERFLOW    = 10'h008;
  localparam logic [9:0] ADDR_DROPS       = 10'h009;
  localparam logic [9:0] ADDR_WIN_ADDR    = 10'h010;
  localparam logic [9:0] ADDR_WIN_WDATA_I = 10'h011;
  localparam logic [9:0] ADDR_WIN_WDATA_Q = 10'h012;
  localparam logic [9:0] ADDR_WIN_CMD     = 10'h013;
  localparam logic [9:0] ADDR_WIN_RDATA_I = 10'h014;
  localparam logic [9:0] ADDR_WIN_RDATA_Q = 10'h015;

  localparam logic [31:0] ID_VALUE     = 32'hDA5E_0100 | LANES;
  localparam logic [31:0] CTRL_RESET   = 32'h0005_0000;
  localparam logic [31:0] STEP_RESET   = 32'h0005_0F88;
  localparam logic [31:0] DETECT_RESET = 32'h0000_1820;
  localparam logic [31:0] CTRL_MASK    = 32'h000F_0333;
  localparam logic [31:0] STEP_MASK    = 32'h000F_0FFF;
  localparam logic [31:0] DETECT_MASK  = 32'h0000_FFFF;
  localparam logic [31:0] WIN_MASK     = 32'h0000_017F;

  localparam logic [1:0] KIND_STATUS    = 2'd0;
  localparam logic [1:0] KIND_SYMBOLS   = 2'd1;
  localparam logic [1:0] KIND_WIN_READ  = 2'd2;
  localparam logic [1:0] KIND_WIN_WRITE = 2'd3;

  logic [9:0]  word_addr;
  logic        access_start;
  logic        local_hit;
  logic        local_error;
  logic [31:0] local_rdata;
  logic        core_hit;
  logic [1:0]  core_kind;
  logic        win_reg_hit;
  logic        stall;
  logic        send_access;
  logic        local_write;
  logic        config_write;
  logic [1:0]  clear_write;

  logic [31:0] ctrl_reg;
  logic [31:0] step_reg;
  logic [31:0] detect_reg;
  logic [31:0] win_addr_reg;
  logic [31:0] win_wdata_i_reg;
  logic [31:0] win_wdata_q_reg;
  logic [31:0] win_rdata_i_reg;
  logic [31:0] win_rdata_q_reg;
  logic        waiting;
  logic [1:0]  access_kind;
  logic [1:0]  request_kind;
  logic        request_channel;
  logic [2:0]  request_target;
  logic [3:0]  request_slot;
  logic [31:0] request_wdata_i;
  logic [31:0] request_wdata_q;

  logic        core_ready_apb;
  logic        access_req;
  logic        access_ack_apb;
  logic        access_busy;
  logic        access_req_core;
  logic        access_ack;
  logic [31:0] response_i;
  logic [31:0] response_q;

  logic        config_dirty;
  logic        config_req;
  logic        config_ack_apb;
  logic        config_busy;
  logic [41:0] config_hold;
  logic        config_req_core;
  logic        config_ack;

  logic        status_load;
  logic        status_req;
  logic        status_ack_fe;
  logic [33:0] status_hold;
  logic        status_capture;
  logic        status_req_apb;
  logic        status_ack;
  logic [1:0]  overflow_reg;
  logic [15:0] drops0_reg;
  logic [15:0] drops1_reg;
  logic [1:0]  status_mask;

  logic        clear_req;
  logic        clear_ack_apb;
  logic        clear_busy;
  logic        clear_busy_last;
  logic        clear_settle;
  logic        clear_send;
  logic [1:0]  clear_pending;
  logic [1:0]  clear_hold;
  logic        clear_req_fe;
  logic        clear_ack;
  logic        clear_done;

  logic        wdata_i_load;
  logic        wdata_q_load;
  logic        rdata_load;
  logic        hold_load;
  logic        config_load;
  logic        request_load;
  logic        response_load;
  logic        wdata_i_clk;
  logic        wdata_q_clk;
  logic        rdata_clk;
  logic        send_clk;
  logic        hold_clk;
  logic        config_clk;
  logic        request_clk;
  logic        response_clk;
  logic        unused;

  assign word_addr    = apb_paddr[11:2];
  assign access_start = apb_psel & apb_penable & ~apb_pready & ~waiting;
  assign access_busy  = access_req ^ access_ack_apb;

  // address decode
  always_comb begin
    local_hit   = 1'b1;
    local_error = 1'b0;
    local_rdata = '0;
    core_hit    = 1'b0;
    core_kind   = KIND_STATUS;
    win_reg_hit = 1'b0;
    case (word_addr)
      ADDR_ID: begin
        local_rdata = ID_VALUE;
        local_error = apb_pwrite;
      end
      ADDR_CTRL: begin
        local_rdata = ctrl_reg;
      end
      ADDR_STEP: begin
        local_rdata = step_reg;
      end
      ADDR_DETECT: begin
        local_rdata = detect_reg;
      end
      ADDR_READY: begin
        local_rdata = {31'd0, core_ready_apb};
        local_error = apb_pwrite;
      end
      ADDR_STATUS: begin
        local_hit   = apb_pwrite;
        local_error = apb_pwrite;
        core_hit    = ~apb_pwrite;
        core_kind   = KIND_STATUS;
      end
      ADDR_SYMBOLS: begin
        local_hit   = apb_pwrite;
        local_error = apb_pwrite;
        core_hit    = ~apb_pwrite;
        core_kind   = KIND_SYMBOLS;
      end
      ADDR_OVERFLOW: begin
        local_rdata = {30'd0, overflow_reg};
      end
      ADDR_DROPS: begin
        local_rdata = {drops1_reg, drops0_reg};
        local_error = apb_pwrite;
      end
      ADDR_WIN_ADDR: begin
        local_rdata = win_addr_reg;
        win_reg_hit = apb_pwrite;
      end
      ADDR_WIN_WDATA_I: begin
        local_rdata = win_wdata_i_reg;
        win_reg_hit = apb_pwrite;
      end
      ADDR_WIN_WDATA_Q: begin
        local_rdata = win_wdata_q_reg;
        win_reg_hit = apb_pwrite;
      end
      ADDR_WIN_CMD: begin
        // a read, or a command that is not exactly one of READ and WRITE, does nothing
        local_hit   = 1'b0;
        core_hit    = apb_pwrite & (apb_pwdata[1] ^ apb_pwdata[0]);
        core_kind   = apb_pwdata[1] ? KIND_WIN_WRITE : KIND_WIN_READ;
      end
      ADDR_WIN_RDATA_I: begin
        local_rdata = win_rdata_i_reg;
        local_error = apb_pwrite;
      end
      ADDR_WIN_RDATA_Q: begin
        local_rdata = win_rdata_q_reg;
        local_error = apb_pwrite;
      end
      default: begin
        local_error = 1'b1;
      end
    endcase
  end

  // window registers and core accesses wait while an access is still outstanding
  assign stall        = access_busy & core_ready_apb & (core_hit | win_reg_hit);
  assign send_access  = access_start & core_hit & core_ready_apb & ~access_busy;
  assign local_write  = access_start & local_hit & ~local_error & ~stall & apb_pwrite;
  assign config_write = local_write & (word_addr == ADDR_CTRL || word_addr == ADDR_STEP || word_addr == ADDR_DETECT);
  assign clear_write  = (local_write && word_addr == ADDR_OVERFLOW) ? apb_pwdata[1:0] : 2'b00;

  // apb slave
  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready      <= 1'b0;
      apb_pslverr     <= 1'b0;
      apb_prdata      <= '0;
      waiting         <= 1'b0;
      access_kind     <= KIND_STATUS;
    end else begin
      if (apb_pready) begin
        apb_pready  <= 1'b0;
        apb_pslverr <= 1'b0;
      end else if (access_start && !stall) begin
        if (local_hit) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= local_error;
          apb_prdata  <= (local_error || apb_pwrite) ? 32'd0 : local_rdata;
        end else if (!core_ready_apb) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= '0;
        end else if (core_hit) begin
          waiting     <= 1'b1;
          access_kind <= core_kind;
        end else begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b0;
          apb_prdata  <= '0;
        end
      end else if (waiting) begin
        if (!core_ready_apb) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b1;
          apb_prdata  <= '0;
          waiting     <= 1'b0;
        end else if (!access_busy) begin
          apb_pready  <= 1'b1;
          apb_pslverr <= 1'b0;
          apb_prdata  <= access_kind[1] ? 32'd0 : response_i;
          waiting     <= 1'b0;
        end
      end
    end
  end

  // register file
  always_ff @(posedge clk_apb or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ctrl_reg        <= CTRL_RESET;
      step_reg        <= STEP_RESET;
      detect_reg      <= DETECT_RESET;
      win_addr_reg    <= '0;
    end else if (local_write) begin
      case (word_addr)
        ADDR_CTRL: begin
          ctrl_reg <= apb_pwdata & CTRL_MASK;
        end
        ADDR_STEP: begin
          step_reg <= apb_pwdata & STEP_MASK;
        end
        ADDR_DETECT: begin
          detect_reg <= apb_pwdata & DETECT_MASK;
        end
        ADDR_WIN_ADDR: begin
          win_addr_reg <= apb_pwdata & WIN_MASK;
        end
        default: begin
        end
      endcase
    end
  end

  // wide groups load through clock gates
  assign wdata_i_load = local_write & (word_addr == ADDR_WIN_WDATA_I);
  assign wdata_q_load = local_write & (word_addr == ADDR_WIN_WDATA_Q);
  assign rdata_load   = waiting & core_ready_apb & ~access_busy & (access_kind == KIND_WIN_READ);

  eq_clock_gate u_wdata_i_gate (
    .clk         (clk_apb),
    .enable      (wdata_i_load),
    .test_enable (scan_en),
    .gated_clk   (wdata_i_clk)
  );

  eq_clock_gate u_wdata_q_gate (
    .clk         (clk_apb),
    .enable      (wdata_q_load),
    .test_enable (scan_en),
    .gated_clk   (wdata_q_clk)
  );

  eq_clock_gate u_rdata_gate (
    .clk         (clk_apb),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge wdata_i_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      win_wdata_i_reg <= '0;
    end else begin
      win_wdata_i_reg <= apb_pwdata;
    end
  end

  always_ff @(posedge wdata_q_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      win_wdata_q_reg <= '0;
    end else begin
      win_wdata_q_reg <= apb_pwdata;
    end
  end

  always_ff @(posedge rdata_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      win_rdata_i_reg <= '0;
      win_rdata_q_reg <= '0;
    end else begin
      win_rdata_i_reg <= response_i;
      win_rdata_q_reg <= response_q;
    end
  end

  // core ready falls at the first clk_apb edge of a core reset through the synchronizer reset
  eq_sync #(.WIDTH(1), .STAGES(2)) u_core_ready_sync (
    .clk   (clk_apb),
    .rst_n (apb_hs_rst_n),
    .d     (core_ready),
    .q     (core_ready_apb)
  );

  // core register access, apb end
  always_ff @(posedge clk_apb or negedge apb_hs_rst_n) begin
    if (!apb_hs_rst_n) begin
      access_req <= 1'b0;
    end else if (send_access) begin
      access_req <= ~access_req;
    end
  end

  eq_sync #(.WIDTH(1), .STAGES(2)) u_access_ack_sync (
    .clk   (clk_apb),
    .rst_n (apb_hs_rst_n),
    .d     (access_ack),
    .q     (access_ack_apb)
  );

  // request words held for the core end
  eq_clock_gate u_send_gate (
    .clk         (clk_apb),
    .enable      (send_access),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk or negedge apb_core_rst_n) begin
    if (!apb_core_rst_n) begin
      request_kind    <= KIND_STATUS;
      request_channel <= 1'b0;
      request_target  <= '0;
      request_slot    <= '0;
      request_wdata_i <= '0;
      request_wdata_q <= '0;
    end else begin
      request_kind    <= core_kind;
      request_channel <= win_addr_reg[8];
      request_target  <= win_addr_reg[6:4];
      request_slot    <= win_addr_reg[3:0];
      request_wdata_i <= win_wdata_i_reg;
      request_wdata_q <= win_wdata_q_reg;
    end
  end

  // core register access, core end
  eq_sync #(.WIDTH(1), .STAGES(2)) u_access_req_sync (
    .clk   (clk_core),
    .rst_n (core_hs_rst_n),
    .d     (access_req),
    .q     (access_req_core)
  );

  // the gate enables follow from the synchronizer alone, so every request loads both groups
  assign request_load  = ~win_req & (access_req_core ^ access_ack);
  assign response_load = request_load | (win_req & win_done);

  always_ff @(posedge clk_core or negedge core_hs_rst_n) begin
    if (!core_hs_rst_n) begin
      access_ack <= 1'b0;
      win_req    <= 1'b0;
    end else if (win_req) begin
      if (win_done) begin
        win_req    <= 1'b0;
        access_ack <= ~access_ack;
      end
    end else if (access_req_core != access_ack) begin
      if (request_kind[1]) begin
        win_req <= 1'b1;
      end else begin
        access_ack <= ~access_ack;
      end
    end
  end

  eq_clock_gate u_request_gate (
    .clk         (clk_core),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk or negedge core_hs_rst_n) begin
    if (!core_hs_rst_n) begin
      win_write   <= 1'b0;
      win_channel <= 1'b0;
      win_target  <= '0;
      win_slot    <= '0;
      win_wdata_i <= '0;
      win_wdata_q <= '0;
    end else begin
      win_write   <= request_kind[0];
      win_channel <= request_channel;
      win_target  <= request_target;
      win_slot    <= request_slot;
      win_wdata_i <= request_wdata_i;
      win_wdata_q <= request_wdata_q;
    end
  end

  eq_clock_gate u_response_gate (
    .clk         (clk_core),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk or negedge core_apb_rst_n) begin
    if (!core_apb_rst_n) begin
      response_i <= '0;
      response_q <= '0;
    end else if (win_req) begin
      response_i <= win_rdata_i;
      response_q <= win_rdata_q;
    end else if (request_kind == KIND_SYMBOLS) begin
      response_i <= {symbols1, symbols0};
      response_q <= '0;
    end else begin
      response_i <= {30'd0, detect};
      response_q <= '0;
    end
  end

  // configuration copy, apb end
  assign config_busy = config_req ^ config_ack_apb;

  assign hold_load = config_dirty & ~config_busy;

  always_ff @(posedge clk_apb or negedge apb_hs_rst_n) begin
    if (!apb_hs_rst_n) begin
      config_dirty <= 1'b1;
      config_req   <= 1'b0;
    end else if (hold_load) begin
      config_dirty <= config_write;
      config_req   <= ~config_req;
    end else if (config_write) begin
      config_dirty <= 1'b1;
    end
  end

  eq_clock_gate u_hold_gate (
    .clk         (clk_apb),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge apb_core_rst_n) begin
    if (!apb_core_rst_n) begin
      config_hold <= {DETECT_RESET[15:0], STEP_RESET[19:16], STEP_RESET[11:0], CTRL_RESET[19:16],
                      CTRL_RESET[9:8], CTRL_RESET[5:4], CTRL_RESET[1:0]};
    end else begin
      config_hold <= {detect_reg[15:0], step_reg[19:16], step_reg[11:0], ctrl_reg[19:16],
                      ctrl_reg[9:8], ctrl_reg[5:4], ctrl_reg[1:0]};
    end
  end

  eq_sync #(.WIDTH(1), .STAGES(2)) u_config_ack_sync (
    .clk   (clk_apb),
    .rst_n (apb_hs_rst_n),
    .d     (config_ack),
    .q     (config_ack_apb)
  );

  // configuration copy, core end
  eq_sync #(.WIDTH(1), .STAGES(2)) u_config_req_sync (
    .clk   (clk_core),
    .rst_n (core_hs_rst_n),
    .d     (config_req),
    .q     (config_req_core)
  );

  assign config_load = config_req_core ^ config_ack;

  always_ff @(posedge clk_core or negedge core_hs_rst_n) begin
    if (!core_hs_rst_n) begin
      config_ack <= 1'b0;
      cfg_valid  <= 1'b0;
    end else if (config_load) begin
      config_ack <= config_req_core;
      cfg_valid  <= 1'b1;
    end
  end

  eq_clock_gate u_config_gate (
    .clk         (clk_core),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge core_hs_rst_n) begin
    if (!core_hs_rst_n) begin
      cfg_enable     <= CTRL_RESET[1:0];
      cfg_adapt      <= CTRL_RESET[5:4];
      cfg_pred_adapt <= CTRL_RESET[9:8];
      cfg_main_tap   <= CTRL_RESET[19:16];
      cfg_ffe_step   <= STEP_RESET[3:0];
      cfg_dfe_step   <= STEP_RESET[7:4];
      cfg_pred_step  <= STEP_RESET[11:8];
      cfg_alpha      <= STEP_RESET[19:16];
      cfg_on_gain    <= DETECT_RESET[7:0];
      cfg_off_gain   <= DETECT_RESET[15:8];
    end else begin
      cfg_enable     <= config_hold[1:0];
      cfg_adapt      <= config_hold[3:2];
      cfg_pred_adapt <= config_hold[5:4];
      cfg_main_tap   <= config_hold[9:6];
      cfg_ffe_step   <= config_hold[13:10];
      cfg_dfe_step   <= config_hold[17:14];
      cfg_pred_step  <= config_hold[21:18];
      cfg_alpha      <= config_hold[25:22];
      cfg_on_gain    <= config_hold[33:26];
      cfg_off_gain   <= config_hold[41:34];
    end
  end

  // front-end status snapshots, fe end
  assign status_load = (status_req == status_ack_fe);

  always_ff @(posedge clk_fe or negedge fe_hs_rst_n) begin
    if (!fe_hs_rst_n) begin
      status_req <= 1'b0;
    end else if (status_load) begin
      status_req <= ~status_req;
    end
  end

  always_ff @(posedge clk_fe or negedge fe_apb_rst_n) begin
    if (!fe_apb_rst_n) begin
      status_hold <= '0;
    end else if (status_load) begin
      status_hold <= {overflow, drops1, drops0};
    end
  end

  eq_sync #(.WIDTH(1), .STAGES(2)) u_status_ack_sync (
    .clk   (clk_fe),
    .rst_n (fe_hs_rst_n),
    .d     (status_ack),
    .q     (status_ack_fe)
  );

  // front-end status snapshots, apb end
  eq_sync #(.WIDTH(1), .STAGES(2)) u_status_req_sync (
    .clk   (clk_apb),
    .rst_n (apb_fe_hs_rst_n),
    .d     (status_req),
    .q     (status_req_apb)
  );

  // a channel being cleared keeps its cleared value until a snapshot taken after the clear arrives
  // the first snapshot taken after the acknowledge is the one that follows the next capture
  assign clear_busy     = clear_req ^ clear_ack_apb;
  assign status_capture = status_req_apb ^ status_ack;
  assign status_mask    = clear_pending | clear_write | ((clear_busy || clear_busy_last || clear_settle) ? clear_hold : 2'b00);
  assign clear_send     = ~clear_busy & ~clear_busy_last & ~clear_settle & ((clear_pending | clear_write) != 2'b00);

  always_ff @(posedge clk_apb or negedge apb_fe_hs_rst_n) begin
    if (!apb_fe_hs_rst_n) begin
      status_ack   <= 1'b0;
      overflow_reg <= '0;
      drops0_reg   <= '0;
      drops1_reg   <= '0;
    end else begin
      if (status_capture) begin
        status_ack <= status_req_apb;
        if (!status_mask[0]) begin
          overflow_reg[0] <= status_hold[32];
          drops0_reg      <= status_hold[15:0];
        end
        if (!status_mask[1]) begin
          overflow_reg[1] <= status_hold[33];
          drops1_reg      <= status_hold[31:16];
        end
      end
      if (clear_write[0]) begin
        overflow_reg[0] <= 1'b0;
        drops0_reg      <= '0;
      end
      if (clear_write[1]) begin
        overflow_reg[1] <= 1'b0;
        drops1_reg      <= '0;
      end
    end
  end

  // overflow clear, apb end
  always_ff @(posedge clk_apb or negedge apb_fe_hs_rst_n) begin
    if (!apb_fe_hs_rst_n) begin
      clear_req       <= 1'b0;
      clear_pending   <= '0;
      clear_busy_last <= 1'b0;
      clear_settle    <= 1'b0;
    end else begin
      clear_busy_last <= clear_busy;
      clear_settle    <= (clear_settle | (clear_busy_last & ~clear_busy)) & ~status_capture;
      if (clear_send) begin
        clear_req     <= ~clear_req;
        clear_pending <= '0;
      end else begin
        clear_pending <= clear_pending | clear_write;
      end
    end
  end

  always_ff @(posedge clk_apb or negedge apb_fe_rst_n) begin
    if (!apb_fe_rst_n) begin
      clear_hold <= '0;
    end else if (clear_send) begin
      clear_hold <= clear_pending | clear_write;
    end
  end

  eq_sync #(.WIDTH(1), .STAGES(2)) u_clear_ack_sync (
    .clk   (clk_apb),
    .rst_n (apb_fe_hs_rst_n),
    .d     (clear_done),
    .q     (clear_ack_apb)
  );

  // overflow clear, fe end
  eq_sync #(.WIDTH(1), .STAGES(2)) u_clear_req_sync (
    .clk   (clk_fe),
    .rst_n (fe_hs_rst_n),
    .d     (clear_req),
    .q     (clear_req_fe)
  );

  // the acknowledge waits one cycle so that a snapshot marked with it already shows the clear
  always_ff @(posedge clk_fe or negedge fe_hs_rst_n) begin
    if (!fe_hs_rst_n) begin
      clear_ack      <= 1'b0;
      clear_done     <= 1'b0;
      overflow_clear <= '0;
    end else begin
      clear_done <= clear_ack;
      if (clear_req_fe != clear_ack) begin
        clear_ack      <= clear_req_fe;
        overflow_clear <= clear_hold;
      end else begin
        overflow_clear <= '0;
      end
    end
  end

  assign unused = &{1'b0, test_mode, apb_paddr[1:0], win_addr_reg[31:9], win_addr_reg[7]};

endmodule
