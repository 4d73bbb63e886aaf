module eq_combiner #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               sum_valid,
  input  logic               sum_channel,
  input  logic [LANES*20-1:0] sum_y_i,
  input  logic [LANES*20-1:0] sum_y_q,
  input  logic [LANES*20-1:0] sum_p_i,
  input  logic [LANES*20-1:0] sum_p_q,
  input  logic [3:0]         cfg_dfe_step,
  input  logic [3:0]         cfg_pred_step,
  input  logic [3:0]         cfg_alpha,
  input  logic [7:0]         cfg_on_gain,
  input  logic [7:0]         cfg_off_gain,
  input  logic [1:0]         adapt_q,
  input  logic [1:0]         pred_adapt_q,
  input  logic               cwin_valid,
  input  logic               cwin_write,
  input  logic               cwin_channel,
  input  logic               cwin_slot,
  input  logic [31:0]        cwin_wdata_i,
  input  logic [31:0]        cwin_wdata_q,
  output logic [31:0]        cwin_rdata_i,
  output logic [31:0]        cwin_rdata_q,
  output logic               err_valid,
  output logic               err_channel,
  output logic               err_si,
  output logic               err_sq,
  output logic               pe_si,
  output logic               pe_sq,
  output logic               dr_valid,
  output logic               dr_channel,
  output logic [31:0]        dr_word,
  output logic               dec_valid,
  output logic               dec_channel,
  output logic [15:0]        dec_index,
  output logic [9:0]         dec_soft_i,
  output logic [9:0]         dec_soft_q,
  output logic [1:0]         detect,
  output logic [15:0]        symbols0,
  output logic [15:0]        symbols1
);

  localparam int GROUP_A = (LANES + 1) / 2;
  localparam int DFE = 0;

  // lane sums by part: y_i, y_q, p_i, p_q
  logic signed [19:0] lane_sum [4][LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sum[0][lane] = sum_y_i[20*lane +: 20];
      lane_sum[1][lane] = sum_y_q[20*lane +: 20];
      lane_sum[2][lane] = sum_p_i[20*lane +: 20];
      lane_sum[3][lane] = sum_p_q[20*lane +: 20];
    end
  end

  // stage 16: two groups of at most three lanes
  logic signed [21:0] group_a [4];
  logic signed [21:0] group_b [4];
  logic               valid_16;
  logic               channel_16;
  logic signed [21:0] group_a_16 [4];
  logic signed [21:0] group_b_16 [4];

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      group_a[part] = '0;
      group_b[part] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane < GROUP_A) begin
          group_a[part] = group_a[part] + 22'(lane_sum[part][lane]);
        end else begin
          group_b[part] = group_b[part] + 22'(lane_sum[part][lane]);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_16 <= 1'b0;
      channel_16 <= 1'b0;
      for (int part = 0; part < 4; part++) begin
        group_a_16[part] <= '0;
        group_b_16[part] <= '0;
      end
    end else begin
      valid_16 <= sum_valid;
      channel_16 <= sum_channel;
      for (int part = 0; part < 4; part++) begin
        group_a_16[part] <= group_a[part];
        group_b_16[part] <= group_b[part];
      end
    end
  end

  // stage 17: y and p with the first-tap products
  logic signed [16:0] product_b_i [2];
  logic signed [16:0] product_b_q [2];
  logic signed [17:0] product_w_i [2];
  logic signed [17:0] product_w_q [2];
  logic signed [23:0] first_tap [4];
  logic               valid_17;
  logic               channel_17;
  logic signed [23:0] total_17 [4];

  assign first_tap[0] = 24'(product_b_i[channel_16]);
  assign first_tap[1] = 24'(product_b_q[channel_16]);
  assign first_tap[2] = 24'(product_w_i[channel_16]);
  assign first_tap[3] = 24'(product_w_q[channel_16]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_17 <= 1'b0;
      channel_17 <= 1'b0;
      for (int part = 0; part < 4; part++) begin
        total_17[part] <= '0;
      end
    end else begin
      valid_17 <= valid_16;
      channel_17 <= channel_16;
      for (int part = 0; part < 4; part++) begin
        total_17[part] <= 24'(group_a_16[part]) + 24'(group_b_16[part]) + first_tap[part];
      end
    end
  end

  // stage 18: slicer input under the detect flag
  // only z[15:4] reaches the slicer, and sat(z, 16)[15:4] equals sat(z >>> 4, 12)
  logic signed [20:0] y_minus_p_i;
  logic signed [20:0] y_minus_p_q;
  logic signed [19:0] z_wide_i;
  logic signed [19:0] z_wide_q;
  logic signed [11:0] z_top_i;
  logic signed [11:0] z_top_q;

  assign y_minus_p_i = 21'((total_17[0] - total_17[2]) >>> 3);
  assign y_minus_p_q = 21'((total_17[1] - total_17[3]) >>> 3);
  assign z_wide_i = detect[channel_17] ? y_minus_p_i[20:1] : total_17[0][23:4];
  assign z_wide_q = detect[channel_17] ? y_minus_p_q[20:1] : total_17[1][23:4];

  eq_round_sat #(.IN_WIDTH(20), .SHIFT(0), .OUT_WIDTH(12)) u_z_i (.value(z_wide_i), .result(z_top_i));
  eq_round_sat #(.IN_WIDTH(20), .SHIFT(0), .OUT_WIDTH(12)) u_z_q (.value(z_wide_q), .result(z_top_q));

  logic               valid_18;
  logic               channel_18;
  logic signed [11:0] z_top_18_i;
  logic signed [11:0] z_top_18_q;
  logic signed [19:0] y_base_18_i;
  logic signed [19:0] y_base_18_q;
  logic signed [20:0] y_minus_p_top_18_i;
  logic signed [20:0] y_minus_p_top_18_q;

  // y stays within 23 bits, and bits 2:0 of y and y - p never matter
  // the residual's rounding and the odd half of d << 6 are taken here, off the decision path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_18 <= 1'b0;
      channel_18 <= 1'b0;
      z_top_18_i <= '0;
      z_top_18_q <= '0;
      y_base_18_i <= '0;
      y_base_18_q <= '0;
      y_minus_p_top_18_i <= '0;
      y_minus_p_top_18_q <= '0;
    end else begin
      valid_18 <= valid_17;
      channel_18 <= channel_17;
      z_top_18_i <= z_top_i;
      z_top_18_q <= z_top_q;
      y_base_18_i <= 20'(signed'(total_17[0][22:4])) + 20'(total_17[0][3]) - 20'sd64;
      y_base_18_q <= 20'(signed'(total_17[1][22:4])) + 20'(total_17[1][3]) - 20'sd64;
      y_minus_p_top_18_i <= y_minus_p_i;
      y_minus_p_top_18_q <= y_minus_p_q;
    end
  end

  // stages 19 and 20: decision, error, residual and outputs
  logic               valid_19;
  logic               channel_19;
  logic signed [4:0]  decision_i;
  logic signed [4:0]  decision_q;
  logic signed [10:0] next_residual_i;
  logic signed [10:0] next_residual_q;
  logic signed [10:0] residual_i;
  logic signed [10:0] residual_q;
  logic signed [10:0] pe_stored_i;
  logic signed [10:0] pe_stored_q;

  eq_slicer u_slicer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slice_valid(valid_18),
    .slice_channel(channel_18),
    .z_top_i(z_top_18_i),
    .z_top_q(z_top_18_q),
    .y_base_i(y_base_18_i),
    .y_base_q(y_base_18_q),
    .y_minus_p_top_i(y_minus_p_top_18_i),
    .y_minus_p_top_q(y_minus_p_top_18_q),
    .valid_19(valid_19),
    .channel_19(channel_19),
    .decision_i(decision_i),
    .decision_q(decision_q),
    .next_residual_i(next_residual_i),
    .next_residual_q(next_residual_q),
    .residual_i(residual_i),
    .residual_q(residual_q),
    .pe_stored_i(pe_stored_i),
    .pe_stored_q(pe_stored_q),
    .err_valid(err_valid),
    .err_channel(err_channel),
    .err_si(err_si),
    .err_sq(err_sq),
    .pe_si(pe_si),
    .pe_sq(pe_sq),
    .dr_valid(dr_valid),
    .dr_channel(dr_channel),
    .dr_word(dr_word),
    .dec_valid(dec_valid),
    .dec_channel(dec_channel),
    .dec_index(dec_index),
    .dec_soft_i(dec_soft_i),
    .dec_soft_q(dec_soft_q),
    .symbols0(symbols0),
    .symbols1(symbols1)
  );

  // detect flag, in force from cycle 30
  eq_detect u_detect (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .result_valid(valid_19),
    .result_channel(channel_19),
    .residual_i(residual_i),
    .residual_q(residual_q),
    .pe_i(pe_stored_i),
    .pe_q(pe_stored_q),
    .cfg_alpha(cfg_alpha),
    .cfg_on_gain(cfg_on_gain),
    .cfg_off_gain(cfg_off_gain),
    .detect(detect)
  );

  // pipeline steps after the slicer
  logic valid_20;
  logic valid_21;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_20 <= 1'b0;
      valid_21 <= 1'b0;
    end else begin
      valid_20 <= valid_19;
      valid_21 <= valid_20;
    end
  end

  // first-tap words, one shared read port
  // a pass reads the DFE word at cycle 17 and the predictor word at 18 for its products, and
  // adds their updates at 21 and 22. The port register samples each word one cycle before, which
  // is exact because no first-tap write lands at edges 17, 18, 21 or 22 of a pass. Window
  // accesses come at the last cycle of a grid interval, which is none of cycles 16, 17, 20 and 21
  // for P = 10 or 13, and take the mux when they come. For P = 13 that cycle is the predictor
  // update's, so each word takes the window data on its own window write and its update otherwise.
  logic signed [31:0] tap_word [2][2][2];
  logic               select_channel;
  logic               select_tap;
  logic               port_load;
  logic               port_clock;
  logic               port_channel;
  logic               port_tap;
  logic signed [31:0] selected_word_i;
  logic signed [31:0] selected_word_q;
  logic signed [31:0] port_word_i;
  logic signed [31:0] port_word_q;

  assign select_channel = (valid_16 || valid_17) ? (valid_16 ? channel_16 : channel_17) : channel_19;
  assign select_tap = valid_17 || valid_21;
  assign port_load = valid_16 || valid_17 || valid_20 || valid_21;
  assign port_channel = cwin_valid ? cwin_channel : select_channel;
  assign port_tap = cwin_valid ? cwin_slot : select_tap;
  assign selected_word_i = tap_word[port_channel][port_tap][0];
  assign selected_word_q = tap_word[port_channel][port_tap][1];

  eq_clock_gate u_port_gate (
    .clk(clk),
    .enable(port_load),
    .test_enable(scan_en),
    .gated_clk(port_clock)
  );

  always_ff @(posedge port_clock or negedge rst_n) begin
    if (!rst_n) begin
      port_word_i <= '0;
      port_word_q <= '0;
    end else begin
      port_word_i <= selected_word_i;
      port_word_q <= selected_word_q;
    end
  end

  // window read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cwin_rdata_i <= '0;
      cwin_rdata_q <= '0;
    end else if (cwin_valid && !cwin_write) begin
      cwin_rdata_i <= selected_word_i;
      cwin_rdata_q <= selected_word_q;
    end
  end

  // multiplier coefficients, the DFE tap's at 18 and the predictor tap's at 19
  logic signed [15:0] rounded_i;
  logic signed [15:0] rounded_q;
  logic               coefficient_b_clock;
  logic               coefficient_w_clock;
  logic signed [15:0] coefficient_b_i;
  logic signed [15:0] coefficient_b_q;
  logic signed [15:0] coefficient_w_i;
  logic signed [15:0] coefficient_w_q;

  eq_round_sat #(.IN_WIDTH(32), .SHIFT(16), .OUT_WIDTH(16)) u_round_i (.value(port_word_i), .result(rounded_i));
  eq_round_sat #(.IN_WIDTH(32), .SHIFT(16), .OUT_WIDTH(16)) u_round_q (.value(port_word_q), .result(rounded_q));

  eq_clock_gate u_coefficient_b_gate (
    .clk(clk),
    .enable(valid_17),
    .test_enable(scan_en),
    .gated_clk(coefficient_b_clock)
  );

  eq_clock_gate u_coefficient_w_gate (
    .clk(clk),
    .enable(valid_18),
    .test_enable(scan_en),
    .gated_clk(coefficient_w_clock)
  );

  always_ff @(posedge coefficient_b_clock or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_b_i <= '0;
      coefficient_b_q <= '0;
    end else begin
      coefficient_b_i <= rounded_i;
      coefficient_b_q <= rounded_q;
    end
  end

  always_ff @(posedge coefficient_w_clock or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_w_i <= '0;
      coefficient_w_q <= '0;
    end else begin
      coefficient_w_i <= rounded_i;
      coefficient_w_q <= rounded_q;
    end
  end

  // residual operands of the predictor tree as radix-4 booth digits, in the order of the real part
  // at 19 and swapped for the imaginary part at 20, so that no select or recoding sits in front of
  // the longer tree. The digit signs already hold the negation of the real part's second product.
  function automatic logic [17:0] booth_digits(input logic signed [10:0] operand, input logic negate);
    logic [12:0] extended;
    extended = {operand[10], operand, 1'b0};
    for (int digit = 0; digit < 6; digit++) begin
      logic [2:0] group;
      logic       one;
      logic       two;
      group = extended[2*digit +: 3];
      one = group[1] ^ group[0];
      two = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
      booth_digits[3*digit +: 3] = {(group[2] ^ negate) & (one | two), two, one};
    end
  endfunction

  logic [17:0] predictor_digits [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predictor_digits[0] <= '0;
      predictor_digits[1] <= '0;
    end else if (valid_18) begin
      predictor_digits[0] <= booth_digits(next_residual_i, 1'b0);
      predictor_digits[1] <= booth_digits(next_residual_q, 1'b1);
    end else if (valid_19) begin
      predictor_digits[0] <= booth_digits(residual_q, 1'b0);
      predictor_digits[1] <= booth_digits(residual_i, 1'b0);
    end
  end

  // first-tap products, real parts at cycle 19 and imaginary parts at 20 on the same trees
  // each tree sums radix-4 booth rows of c1 x1 + c2 x2 or c1 x1 - c2 x2 with the rounding bias
  logic               dfe_imaginary;
  logic signed [16:0] dfe_product;
  logic signed [17:0] predictor_product;

  assign dfe_imaginary = !valid_19;

  always_comb begin
    logic [5:0]  operand_dfe [2];
    logic [15:0] coefficient [2];
    logic [20:0] dfe_total;
    logic [27:0] predictor_total;

    operand_dfe[0] = 6'(dfe_imaginary ? decision_q : decision_i);
    operand_dfe[1] = 6'(dfe_imaginary ? decision_i : decision_q);

    // rounding bias and the offsets of the inverted row signs
    dfe_total = 21'd8;
    predictor_total = 28'd512;
    for (int product = 0; product < 2; product++) begin
      for (int digit = 0; digit < 3; digit++) begin
        dfe_total = dfe_total - (21'd1 << (16 + 2 * digit));
      end
      for (int digit = 0; digit < 6; digit++) begin
        predictor_total = predictor_total - (28'd1 << (16 + 2 * digit));
      end
    end

    coefficient[0] = coefficient_b_i;
    coefficient[1] = coefficient_b_q;
    for (int product = 0; product < 2; product++) begin
      logic [6:0]  extended;
      logic [20:0] corrections;
      logic        negate;
      negate = (product == 1) && !dfe_imaginary;
      extended = {operand_dfe[product], 1'b0};
      corrections = '0;
      for (int digit = 0; digit < 3; digit++) begin
        logic [2:0]  group;
        logic        one;
        logic        two;
        logic        negative;
        logic [16:0] selected;
        group = extended[2*digit +: 3];
        one = group[1] ^ group[0];
        two = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
        negative = (group[2] ^ negate) & (one | two);
        selected = '0;
        if (one) begin
          selected = {coefficient[product][15], coefficient[product]};
        end
        if (two) begin
          selected = {coefficient[product], 1'b0};
        end
        selected = selected ^ {17{negative}};
        dfe_total = dfe_total + (21'({~selected[16], selected[15:0]}) << (2 * digit));
        corrections[2*digit] = negative;
      end
      dfe_total = dfe_total + corrections;
    end

    coefficient[0] = coefficient_w_i;
    coefficient[1] = coefficient_w_q;
    for (int product = 0; product < 2; product++) begin
      logic [27:0] corrections;
      corrections = '0;
      for (int digit = 0; digit < 6; digit++) begin
        logic        one;
        logic        two;
        logic        negative;
        logic [16:0] selected;
        {negative, two, one} = predictor_digits[product][3*digit +: 3];
        selected = '0;
        if (one) begin
          selected = {coefficient[product][15], coefficient[product]};
        end
        if (two) begin
          selected = {coefficient[product], 1'b0};
        end
        selected = selected ^ {17{negative}};
        predictor_total = predictor_total + (28'({~selected[16], selected[15:0]}) << (2 * digit));
        corrections[2*digit] = negative;
      end
      predictor_total = predictor_total + corrections;
    end

    dfe_product = signed'(dfe_total[20:4]);
    predictor_product = signed'(predictor_total[27:10]);
  end

  logic               real_clock;
  logic signed [16:0] real_b;
  logic signed [17:0] real_w;

  eq_clock_gate u_real_gate (
    .clk(clk),
    .enable(valid_19),
    .test_enable(scan_en),
    .gated_clk(real_clock)
  );

  always_ff @(posedge real_clock or negedge rst_n) begin
    if (!rst_n) begin
      real_b <= '0;
      real_w <= '0;
    end else begin
      real_b <= dfe_product;
      real_w <= predictor_product;
    end
  end

  // per-channel products at 21 and the last decision and residual at 22
  logic signed [4:0]  last_decision_i [2];
  logic signed [4:0]  last_decision_q [2];
  logic signed [10:0] last_residual_i [2];
  logic signed [10:0] last_residual_q [2];

  for (genvar channel = 0; channel < 2; channel++) begin : g_history
    logic               product_clock;
    logic               history_clock;
    logic signed [16:0] held_b_i;
    logic signed [16:0] held_b_q;
    logic signed [17:0] held_w_i;
    logic signed [17:0] held_w_q;
    logic signed [4:0]  held_decision_i;
    logic signed [4:0]  held_decision_q;
    logic signed [10:0] held_residual_i;
    logic signed [10:0] held_residual_q;

    eq_clock_gate u_product_gate (
      .clk(clk),
      .enable(valid_20 && (channel_19 == channel[0])),
      .test_enable(scan_en),
      .gated_clk(product_clock)
    );

    eq_clock_gate u_history_gate (
      .clk(clk),
      .enable(valid_21 && (channel_19 == channel[0])),
      .test_enable(scan_en),
      .gated_clk(history_clock)
    );

    always_ff @(posedge product_clock or negedge rst_n) begin
      if (!rst_n) begin
        held_b_i <= '0;
        held_b_q <= '0;
        held_w_i <= '0;
        held_w_q <= '0;
      end else begin
        held_b_i <= real_b;
        held_b_q <= dfe_product;
        held_w_i <= real_w;
        held_w_q <= predictor_product;
      end
    end

    always_ff @(posedge history_clock or negedge rst_n) begin
      if (!rst_n) begin
        held_decision_i <= '0;
        held_decision_q <= '0;
        held_residual_i <= '0;
        held_residual_q <= '0;
      end else begin
        held_decision_i <= decision_i;
        held_decision_q <= decision_q;
        held_residual_i <= residual_i;
        held_residual_q <= residual_q;
      end
    end

    assign product_b_i[channel] = held_b_i;
    assign product_b_q[channel] = held_b_q;
    assign product_w_i[channel] = held_w_i;
    assign product_w_q[channel] = held_w_q;
    assign last_decision_i[channel] = held_decision_i;
    assign last_decision_q[channel] = held_decision_q;
    assign last_residual_i[channel] = held_residual_i;
    assign last_residual_q[channel] = held_residual_q;
  end

  // update terms, the DFE tap's at cycle 20 and the predictor tap's at 21
  // the enables are the grid's of cycle 19 and the steps those of cycle 20, the predictor's
  // through the registers below
  logic [3:0]         predictor_step_21;
  logic               predictor_enable_21;
  logic               dfe_update_21;
  logic               predictor_update_22;
  logic signed [11:0] history_i;
  logic signed [11:0] history_q;
  logic               sign_i;
  logic               sign_q;
  logic [3:0]         step_shift;
  logic signed [12:0] history_sum;
  logic signed [12:0] history_difference;
  logic signed [27:0] amount_i;
  logic signed [27:0] amount_q;
  logic               subtract_i;
  logic               subtract_q;
  logic signed [28:0] term_i;
  logic signed [28:0] term_q;
  logic               carry_i;
  logic               carry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predictor_step_21 <= '0;
      predictor_enable_21 <= 1'b0;
      dfe_update_21 <= 1'b0;
      predictor_update_22 <= 1'b0;
    end else begin
      predictor_step_21 <= cfg_pred_step;
      predictor_enable_21 <= adapt_q[channel_19] && pred_adapt_q[channel_19];
      dfe_update_21 <= valid_20 && adapt_q[channel_19];
      predictor_update_22 <= valid_21 && predictor_enable_21;
    end
  end

  assign history_i = valid_21 ? 12'(last_residual_i[channel_19]) : 12'(last_decision_i[channel_19]) <<< 6;
  assign history_q = valid_21 ? 12'(last_residual_q[channel_19]) : 12'(last_decision_q[channel_19]) <<< 6;
  assign sign_i = valid_21 ? pe_si : err_si;
  assign sign_q = valid_21 ? pe_sq : err_sq;
  assign step_shift = valid_21 ? predictor_step_21 : cfg_dfe_step;
  assign history_sum = 13'(history_i) + 13'(history_q);
  assign history_difference = 13'(history_i) - 13'(history_q);

  // with s = csgn(error) and X the operand: dI = sI XI + sQ XQ, dQ = sQ XI - sI XQ
  assign amount_i = 28'((sign_i == sign_q) ? history_sum : history_difference) <<< step_shift;
  assign amount_q = 28'((sign_i == sign_q) ? history_difference : history_sum) <<< step_shift;

  // the DFE tap moves against the step, the predictor tap with it
  assign subtract_i = valid_21 ? sign_i : !sign_i;
  assign subtract_q = valid_21 ? sign_q : !sign_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_i <= '0;
      term_q <= '0;
      carry_i <= 1'b0;
      carry_q <= 1'b0;
    end else begin
      term_i <= 29'(amount_i) ^ {29{subtract_i}};
      term_q <= 29'(amount_q) ^ {29{subtract_q}};
      carry_i <= subtract_i;
      carry_q <= subtract_q;
    end
  end

  // saturating add on the shared port, DFE word at cycle 21 and predictor word at 22
  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;
  logic signed [31:0] updated_i;
  logic signed [31:0] updated_q;
  logic               window_write;

  assign sum_i = 33'(port_word_i) + 33'(term_i) + 33'(carry_i);
  assign sum_q = 33'(port_word_q) + 33'(term_q) + 33'(carry_q);

  eq_round_sat #(.IN_WIDTH(33), .SHIFT(0), .OUT_WIDTH(32)) u_saturate_i (.value(sum_i), .result(updated_i));
  eq_round_sat #(.IN_WIDTH(33), .SHIFT(0), .OUT_WIDTH(32)) u_saturate_q (.value(sum_q), .result(updated_q));

  assign window_write = cwin_valid && cwin_write;

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    for (genvar tap = 0; tap < 2; tap++) begin : g_tap
      logic               tap_clock;
      logic               window_hit;
      logic               product_read;
      logic               window_newer;
      logic               update_hit;
      logic signed [31:0] word_i;
      logic signed [31:0] word_q;

      assign window_hit = window_write && (cwin_channel == channel[0]) && (cwin_slot == tap[0]);
      if (tap == DFE) begin : g_dfe
        assign product_read = valid_16 && (channel_16 == channel[0]);
        assign update_hit = dfe_update_21 && (channel_19 == channel[0]) && !window_newer;
      end else begin : g_predictor
        assign product_read = valid_17 && (channel_17 == channel[0]);
        assign update_hit = predictor_update_22 && (channel_19 == channel[0]) && !window_newer;
      end

      // a window write after the pass read the word for its products comes after that pass's
      // update, so the update is dropped and the written word stays
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          window_newer <= 1'b0;
        end else if (window_hit) begin
          window_newer <= 1'b1;
        end else if (product_read) begin
          window_newer <= 1'b0;
        end
      end

      eq_clock_gate u_gate (
        .clk(clk),
        .enable(window_hit || update_hit),
        .test_enable(scan_en),
        .gated_clk(tap_clock)
      );

      always_ff @(posedge tap_clock or negedge rst_n) begin
        if (!rst_n) begin
          word_i <= '0;
          word_q <= '0;
        end else begin
          word_i <= window_hit ? signed'(cwin_wdata_i) : updated_i;
          word_q <= window_hit ? signed'(cwin_wdata_q) : updated_q;
        end
      end

      assign tap_word[channel][tap][0] = word_i;
      assign tap_word[channel][tap][1] = word_q;
    end
  end

endmodule
