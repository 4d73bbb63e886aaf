module damson_eq #(
  parameter int LANES = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_fe,
  input  logic        rst_fe_n,
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic [1:0]  fe_valid,
  input  logic [11:0] fe_i0,
  input  logic [11:0] fe_q0,
  input  logic [11:0] fe_i1,
  input  logic [11:0] fe_q1,
  output logic        dec_valid,
  output logic        dec_channel,
  output logic [15:0] dec_index,
  output logic [9:0]  dec_soft_i,
  output logic [9:0]  dec_soft_q,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_rst_n;
  logic core_fe_rst_n;
  logic core_apb_rst_n;
  logic fe_rst_n;
  logic fe_core_rst_n;
  logic fe_apb_rst_n;
  logic apb_rst_n;
  logic apb_core_rst_n;
  logic apb_fe_rst_n;
  logic core_buffer_rst_n;
  logic core_hs_rst_n;
  logic fe_flush_n;
  logic fe_hs_rst_n;
  logic apb_hs_rst_n;
  logic apb_fe_hs_rst_n;
  logic test_hold;

  logic        core_ready;
  logic        core_ready_fe;
  logic [1:0]  pair_ready;
  logic [1:0]  pop;
  logic [1:0]  rd_valid;
  logic [23:0] rd_sample0;
  logic [23:0] rd_sample1;
  logic [1:0]  overflow;
  logic [15:0] drops0;
  logic [15:0] drops1;
  logic [1:0]  overflow_clear;

  logic [1:0]  cfg_enable;
  logic [1:0]  cfg_adapt;
  logic [1:0]  cfg_pred_adapt;
  logic [3:0]  cfg_main_tap;
  logic [3:0]  cfg_ffe_step;
  logic [3:0]  cfg_dfe_step;
  logic [3:0]  cfg_pred_step;
  logic [3:0]  cfg_alpha;
  logic [7:0]  cfg_on_gain;
  logic [7:0]  cfg_off_gain;
  logic        cfg_valid;
  logic        win_req;
  logic        win_write;
  logic        win_channel;
  logic [2:0]  win_target;
  logic [3:0]  win_slot;
  logic [31:0] win_wdata_i;
  logic [31:0] win_wdata_q;
  logic        win_done;
  logic [31:0] win_rdata_i;
  logic [31:0] win_rdata_q;
  logic [1:0]  detect;
  logic [15:0] symbols0;
  logic [15:0] symbols1;

  logic [1:0]  adapt_q;
  logic [1:0]  pred_adapt_q;
  logic [3:0]  ffe_step_q;
  logic [3:0]  dfe_step_q;
  logic [3:0]  pred_step_q;
  logic        read_slot_valid;
  logic [3:0]  read_slot_index;
  logic        read_slot_channel;
  logic [5:0]  read_slot_symbol;
  logic        slot_valid;
  logic [3:0]  slot_index;
  logic        slot_channel;
  logic        slot_update;
  logic [LANES-1:0]    window_valid;
  logic                window_write;
  logic [31:0]         window_data_i;
  logic [31:0]         window_data_q;
  logic [LANES*32-1:0] window_read_i;
  logic [LANES*32-1:0] window_read_q;
  logic        bank_write_valid;
  logic        bank_write_sweep;
  logic [7:0]  bank_write_address;
  logic [31:0] bank_write_data;
  logic [3:0]  main_tap;
  logic        cwin_valid;
  logic        cwin_write;
  logic        cwin_channel;
  logic        cwin_slot;
  logic [31:0] cwin_wdata_i;
  logic [31:0] cwin_wdata_q;
  logic [31:0] cwin_rdata_i;
  logic [31:0] cwin_rdata_q;
  logic        dr_valid;
  logic        dr_channel;
  logic [31:0] dr_word;

  logic [LANES-1:0]    sum_valid;
  logic [LANES-1:0]    sum_channel;
  logic [LANES*20-1:0] sum_y_i;
  logic [LANES*20-1:0] sum_y_q;
  logic [LANES*20-1:0] sum_p_i;
  logic [LANES*20-1:0] sum_p_q;
  logic        err_valid;
  logic        err_channel;
  logic        err_si;
  logic        err_sq;
  logic        pe_si;
  logic        pe_sq;
  logic        unused;

  // reset synchronizers, three per domain, foreign ones asserting at an edge
  eq_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  eq_reset_sync #(.ASYNC_ASSERT(1'b0)) u_rst_core_fe (
    .clk       (clk_core),
    .rst_in_n  (rst_fe_n),
    .test_mode (test_mode),
    .rst_out_n (core_fe_rst_n)
  );

  eq_reset_sync #(.ASYNC_ASSERT(1'b0)) u_rst_core_apb (
    .clk       (clk_core),
    .rst_in_n  (rst_apb_n),
    .test_mode (test_mode),
    .rst_out_n (core_apb_rst_n)
  );

  eq_reset_sync u_rst_fe (
    .clk       (clk_fe),
    .rst_in_n  (rst_fe_n),
    .test_mode (test_mode),
    .rst_out_n (fe_rst_n)
  );

  eq_reset_sync #(.ASYNC_ASSERT(1'b0)) u_rst_fe_core (
    .clk       (clk_fe),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (fe_core_rst_n)
  );

  eq_reset_sync #(.ASYNC_ASSERT(1'b0)) u_rst_fe_apb (
    .clk       (clk_fe),
    .rst_in_n  (rst_apb_n),
    .test_mode (test_mode),
    .rst_out_n (fe_apb_rst_n)
  );

  eq_reset_sync u_rst_apb (
    .clk       (clk_apb),
    .rst_in_n  (rst_apb_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  eq_reset_sync #(.ASYNC_ASSERT(1'b0)) u_rst_apb_core (
    .clk       (clk_apb),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (apb_core_rst_n)
  );

  eq_reset_sync #(.ASYNC_ASSERT(1'b0)) u_rst_apb_fe (
    .clk       (clk_apb),
    .rst_in_n  (rst_fe_n),
    .test_mode (test_mode),
    .rst_out_n (apb_fe_rst_n)
  );

  // combined resets
  assign core_buffer_rst_n = core_rst_n & core_fe_rst_n;
  assign core_hs_rst_n     = core_rst_n & core_apb_rst_n;
  assign fe_flush_n        = fe_rst_n & fe_core_rst_n;
  assign fe_hs_rst_n       = fe_rst_n & fe_apb_rst_n;
  assign apb_hs_rst_n      = apb_rst_n & apb_core_rst_n;
  assign apb_fe_hs_rst_n   = apb_rst_n & apb_fe_rst_n;

  assign test_hold = test_mode | scan_en;

  // a front-end reset leaves this synchronizer alone, so the first pair after it is accepted
  eq_sync #(.WIDTH(1), .STAGES(2)) u_core_ready_sync (
    .clk   (clk_fe),
    .rst_n (fe_core_rst_n),
    .d     (core_ready),
    .q     (core_ready_fe)
  );

  // elastic buffers
  eq_elastic_buffer u_eb0 (
    .clk_fe         (clk_fe),
    .fe_rst_n       (fe_rst_n),
    .fe_flush_n     (fe_flush_n),
    .core_ready_fe  (core_ready_fe),
    .fe_valid       (fe_valid[0]),
    .fe_i           (fe_i0),
    .fe_q           (fe_q0),
    .overflow       (overflow[0]),
    .drop_count     (drops0),
    .overflow_clear (overflow_clear[0]),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .core_flush_n   (core_buffer_rst_n),
    .pair_ready     (pair_ready[0]),
    .pop            (pop[0]),
    .rd_valid       (rd_valid[0]),
    .rd_sample      (rd_sample0),
    .test_hold      (test_hold),
    .scan_en        (scan_en)
  );

  eq_elastic_buffer u_eb1 (
    .clk_fe         (clk_fe),
    .fe_rst_n       (fe_rst_n),
    .fe_flush_n     (fe_flush_n),
    .core_ready_fe  (core_ready_fe),
    .fe_valid       (fe_valid[1]),
    .fe_i           (fe_i1),
    .fe_q           (fe_q1),
    .overflow       (overflow[1]),
    .drop_count     (drops1),
    .overflow_clear (overflow_clear[1]),
    .clk_core       (clk_core),
    .core_rst_n     (core_rst_n),
    .core_flush_n   (core_buffer_rst_n),
    .pair_ready     (pair_ready[1]),
    .pop            (pop[1]),
    .rd_valid       (rd_valid[1]),
    .rd_sample      (rd_sample1),
    .test_hold      (test_hold),
    .scan_en        (scan_en)
  );

  // registers
  eq_apb_regs #(.LANES(LANES)) u_regs (
    .clk_apb         (clk_apb),
    .apb_rst_n       (apb_rst_n),
    .apb_hs_rst_n    (apb_hs_rst_n),
    .apb_fe_hs_rst_n (apb_fe_hs_rst_n),
    .apb_core_rst_n  (apb_core_rst_n),
    .apb_fe_rst_n    (apb_fe_rst_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk_core        (clk_core),
    .core_hs_rst_n   (core_hs_rst_n),
    .core_apb_rst_n  (core_apb_rst_n),
    .cfg_enable      (cfg_enable),
    .cfg_adapt       (cfg_adapt),
    .cfg_pred_adapt  (cfg_pred_adapt),
    .cfg_main_tap    (cfg_main_tap),
    .cfg_ffe_step    (cfg_ffe_step),
    .cfg_dfe_step    (cfg_dfe_step),
    .cfg_pred_step   (cfg_pred_step),
    .cfg_alpha       (cfg_alpha),
    .cfg_on_gain     (cfg_on_gain),
    .cfg_off_gain    (cfg_off_gain),
    .cfg_valid       (cfg_valid),
    .core_ready      (core_ready),
    .win_req         (win_req),
    .win_write       (win_write),
    .win_channel     (win_channel),
    .win_target      (win_target),
    .win_slot        (win_slot),
    .win_wdata_i     (win_wdata_i),
    .win_wdata_q     (win_wdata_q),
    .win_done        (win_done),
    .win_rdata_i     (win_rdata_i),
    .win_rdata_q     (win_rdata_q),
    .detect          (detect),
    .symbols0        (symbols0),
    .symbols1        (symbols1),
    .clk_fe          (clk_fe),
    .fe_hs_rst_n     (fe_hs_rst_n),
    .fe_apb_rst_n    (fe_apb_rst_n),
    .overflow        (overflow),
    .drops0          (drops0),
    .drops1          (drops1),
    .overflow_clear  (overflow_clear),
    .test_mode       (test_mode),
    .scan_en         (scan_en)
  );

  // sequencer
  eq_sequencer #(.LANES(LANES)) u_seq (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .cfg_enable         (cfg_enable),
    .cfg_adapt          (cfg_adapt),
    .cfg_pred_adapt     (cfg_pred_adapt),
    .cfg_main_tap       (cfg_main_tap),
    .cfg_ffe_step       (cfg_ffe_step),
    .cfg_dfe_step       (cfg_dfe_step),
    .cfg_pred_step      (cfg_pred_step),
    .cfg_valid          (cfg_valid),
    .core_ready         (core_ready),
    .pair_ready         (pair_ready),
    .pop                (pop),
    .rd_valid           (rd_valid),
    .rd_sample0         (rd_sample0),
    .rd_sample1         (rd_sample1),
    .adapt_q            (adapt_q),
    .pred_adapt_q       (pred_adapt_q),
    .ffe_step_q         (ffe_step_q),
    .dfe_step_q         (dfe_step_q),
    .pred_step_q        (pred_step_q),
    .read_slot_valid    (read_slot_valid),
    .read_slot_index    (read_slot_index),
    .read_slot_channel  (read_slot_channel),
    .read_slot_symbol   (read_slot_symbol),
    .slot_valid         (slot_valid),
    .slot_index         (slot_index),
    .slot_channel       (slot_channel),
    .slot_update        (slot_update),
    .window_valid       (window_valid),
    .window_write       (window_write),
    .window_data_i      (window_data_i),
    .window_data_q      (window_data_q),
    .window_read_i      (window_read_i),
    .window_read_q      (window_read_q),
    .bank_write_valid   (bank_write_valid),
    .bank_write_sweep   (bank_write_sweep),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .main_tap           (main_tap),
    .win_req            (win_req),
    .win_write          (win_write),
    .win_channel        (win_channel),
    .win_target         (win_target),
    .win_slot           (win_slot),
    .win_wdata_i        (win_wdata_i),
    .win_wdata_q        (win_wdata_q),
    .win_done           (win_done),
    .win_rdata_i        (win_rdata_i),
    .win_rdata_q        (win_rdata_q),
    .cwin_valid         (cwin_valid),
    .cwin_write         (cwin_write),
    .cwin_channel       (cwin_channel),
    .cwin_slot          (cwin_slot),
    .cwin_wdata_i       (cwin_wdata_i),
    .cwin_wdata_q       (cwin_wdata_q),
    .cwin_rdata_i       (cwin_rdata_i),
    .cwin_rdata_q       (cwin_rdata_q),
    .dr_valid           (dr_valid),
    .dr_channel         (dr_channel),
    .dr_word            (dr_word)
  );

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : u_lane
    eq_lane #(.LANES(LANES), .LANE(l)) u_unit (
      .clk                (clk_core),
      .rst_n              (core_rst_n),
      .test_hold          (test_hold),
      .scan_en            (scan_en),
      .read_slot_valid    (read_slot_valid),
      .read_slot_index    (read_slot_index),
      .read_slot_channel  (read_slot_channel),
      .read_slot_symbol   (read_slot_symbol),
      .slot_valid         (slot_valid),
      .slot_index         (slot_index),
      .slot_channel       (slot_channel),
      .slot_update        (slot_update),
      .window_valid       (window_valid[l]),
      .window_write       (window_write),
      .window_data_i      (window_data_i),
      .window_data_q      (window_data_q),
      .window_read_i      (window_read_i[32*l +: 32]),
      .window_read_q      (window_read_q[32*l +: 32]),
      .bank_write_valid   (bank_write_valid),
      .bank_write_sweep   (bank_write_sweep),
      .bank_write_address (bank_write_address),
      .bank_write_data    (bank_write_data),
      .main_tap           (main_tap),
      .ffe_step           (ffe_step_q),
      .dfe_step           (dfe_step_q),
      .pred_step          (pred_step_q),
      .adapt              (adapt_q),
      .pred_adapt         (pred_adapt_q),
      .err_valid          (err_valid),
      .err_channel        (err_channel),
      .err_si             (err_si),
      .err_sq             (err_sq),
      .pe_si              (pe_si),
      .pe_sq              (pe_sq),
      .sum_valid          (sum_valid[l]),
      .sum_channel        (sum_channel[l]),
      .sum_y_i            (sum_y_i[20*l +: 20]),
      .sum_y_q            (sum_y_q[20*l +: 20]),
      .sum_p_i            (sum_p_i[20*l +: 20]),
      .sum_p_q            (sum_p_q[20*l +: 20])
    );
  end

  // combiner with its own slicer and detect
  eq_combiner #(.LANES(LANES)) u_comb (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .sum_valid     (sum_valid[0]),
    .sum_channel   (sum_channel[0]),
    .sum_y_i       (sum_y_i),
    .sum_y_q       (sum_y_q),
    .sum_p_i       (sum_p_i),
    .sum_p_q       (sum_p_q),
    .cfg_dfe_step  (dfe_step_q),
    .cfg_pred_step (pred_step_q),
    .cfg_alpha     (cfg_alpha),
    .cfg_on_gain   (cfg_on_gain),
    .cfg_off_gain  (cfg_off_gain),
    .adapt_q       (adapt_q),
    .pred_adapt_q  (pred_adapt_q),
    .cwin_valid    (cwin_valid),
    .cwin_write    (cwin_write),
    .cwin_channel  (cwin_channel),
    .cwin_slot     (cwin_slot),
    .cwin_wdata_i  (cwin_wdata_i),
    .cwin_wdata_q  (cwin_wdata_q),
    .cwin_rdata_i  (cwin_rdata_i),
    .cwin_rdata_q  (cwin_rdata_q),
    .err_valid     (err_valid),
    .err_channel   (err_channel),
    .err_si        (err_si),
    .err_sq        (err_sq),
    .pe_si         (pe_si),
    .pe_sq         (pe_sq),
    .dr_valid      (dr_valid),
    .dr_channel    (dr_channel),
    .dr_word       (dr_word),
    .dec_valid     (dec_valid),
    .dec_channel   (dec_channel),
    .dec_index     (dec_index),
    .dec_soft_i    (dec_soft_i),
    .dec_soft_q    (dec_soft_q),
    .detect        (detect),
    .symbols0      (symbols0),
    .symbols1      (symbols1)
  );

  // scan chains are stitched in the flow
  assign scan_out = '0;

  // every lane drives the same pass tag, lane 0's is used
  assign unused = &{1'b0, sum_valid[LANES-1:1], sum_channel[LANES-1:1], scan_in};

endmodule
