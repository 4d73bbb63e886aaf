module eq_lane #(
  parameter int LANES = 4,
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_hold,
  input  logic        scan_en,

  input  logic        read_slot_valid,
  input  logic [3:0]  read_slot_index,
  input  logic        read_slot_channel,
  input  logic [5:0]  read_slot_symbol,

  input  logic        slot_valid,
  input  logic [3:0]  slot_index,
  input  logic        slot_channel,
  input  logic        slot_update,

  input  logic        window_valid,
  input  logic        window_write,
  input  logic [31:0] window_data_i,
  input  logic [31:0] window_data_q,
  output logic [31:0] window_read_i,
  output logic [31:0] window_read_q,

  input  logic        bank_write_valid,
  input  logic        bank_write_sweep,
  input  logic [7:0]  bank_write_address,
  input  logic [31:0] bank_write_data,
  input  logic [3:0]  main_tap,

  input  logic [3:0]  ffe_step,
  input  logic [3:0]  dfe_step,
  input  logic [3:0]  pred_step,
  input  logic [1:0]  adapt,
  input  logic [1:0]  pred_adapt,

  input  logic        err_valid,
  input  logic        err_channel,
  input  logic        err_si,
  input  logic        err_sq,
  input  logic        pe_si,
  input  logic        pe_sq,

  output logic        sum_valid,
  output logic        sum_channel,
  output logic [19:0] sum_y_i,
  output logic [19:0] sum_y_q,
  output logic [19:0] sum_p_i,
  output logic [19:0] sum_p_q
);

  // slots per pass: the most taps any lane holds, which is ceil(34 / LANES) for 3 and 4 lanes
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

  localparam int SLOTS = slot_count(LANES);
  localparam int FFE_LOW = (12 * LANE) / LANES;
  localparam int FFE_HIGH = (12 * (LANE + 1)) / LANES - 1;
  localparam int DFE_LOW = 1 + (15 * LANE) / LANES;
  localparam int DFE_HIGH = (15 * (LANE + 1)) / LANES;
  localparam int PRED_LOW = 1 + (7 * LANE) / LANES;
  localparam int PRED_HIGH = (7 * (LANE + 1)) / LANES;
  localparam int FFE_START = SLOTS - (FFE_HIGH - FFE_LOW + 1);
  localparam int DFE_START = FFE_START - (DFE_HIGH - DFE_LOW + 1);
  localparam int PRED_START = DFE_START - (PRED_HIGH - PRED_LOW + 1);

  localparam logic [1:0] FILTER_FFE = 2'd1;
  localparam logic [1:0] FILTER_DFE = 2'd2;
  localparam logic [1:0] FILTER_PRED = 2'd3;

  localparam logic [1:0] SOURCE_PREVIOUS_SLOT = 2'd0;
  localparam logic [1:0] SOURCE_TWO_SLOTS_BACK = 2'd1;
  localparam logic [1:0] SOURCE_LAST_PASS = 2'd2;

  localparam int ACC_WIDTH = 32;

  typedef struct packed {
    logic       present;
    logic [1:0] filter;
    logic [5:0] offset;
    logic [1:0] source;
    logic       top;
    logic [1:0] top_index;
    logic       first;
    logic       last;
  } slot_info_t;

  typedef struct packed {
    logic       channel;
    logic [1:0] filter;
    logic       top;
    logic [1:0] top_index;
    logic       first;
    logic       last;
    logic       update;
    logic [3:0] slot;
  } stage_info_t;

  // tap of each slot: predictor, dfe, ffe, each descending, right-aligned
  function automatic slot_info_t decode_slot(input logic [3:0] slot);
    slot_info_t info;
    int s;
    int tap;
    s = int'(slot);
    info = '0;
    if (s >= PRED_START && s < DFE_START) begin
      tap = PRED_HIGH - (s - PRED_START);
      info.present = 1'b1;
      info.filter = FILTER_PRED;
      info.offset = 6'(-1 - tap);
      info.source = (s == PRED_START) ? SOURCE_LAST_PASS : SOURCE_PREVIOUS_SLOT;
      info.top = (s == PRED_START);
      info.top_index = 2'd3;
    end else if (s >= DFE_START && s < FFE_START) begin
      tap = DFE_HIGH - (s - DFE_START);
      info.present = 1'b1;
      info.filter = FILTER_DFE;
      info.offset = 6'(-1 - tap);
      info.source = (s == DFE_START) ? SOURCE_LAST_PASS : SOURCE_PREVIOUS_SLOT;
      info.top = (s == DFE_START);
      info.top_index = 2'd2;
    end else if (s >= FFE_START && s < SLOTS) begin
      tap = FFE_HIGH - (s - FFE_START);
      info.present = 1'b1;
      info.filter = FILTER_FFE;
      info.offset = 6'(1 - tap);
      info.source = (s < FFE_START + 2) ? SOURCE_LAST_PASS : SOURCE_TWO_SLOTS_BACK;
      info.top = (s < FFE_START + 2);
      info.top_index = (s == FFE_START) ? 2'd0 : 2'd1;
    end
    info.first = (s == PRED_START);
    info.last = (s == SLOTS - 1);
    return info;
  endfunction

  function automatic logic [23:0] select_operand(input logic [31:0] word, input logic [1:0] filter);
    logic [23:0] operand;
    case (filter)
      FILTER_DFE: operand = {word[31], word[31:27], 6'b0, word[26], word[26:22], 6'b0};
      FILTER_PRED: operand = {word[21], word[21:11], word[10], word[10:0]};
      default: operand = word[23:0];
    endcase
    return operand;
  endfunction

  function automatic logic [15:0] round_coefficient(input logic [31:15] word);
    logic [15:0] rounded;
    if (word[31:16] == 16'h7fff) begin
      rounded = 16'h7fff;
    end else begin
      rounded = word[31:16] + 16'(word[15]);
    end
    return rounded;
  endfunction

  // word plus two operand terms, each negated as ones' complement plus a carry in
  function automatic logic [31:0] apply_update(input logic [31:0] word,
                                               input logic [26:0] first_term,
                                               input logic first_negate,
                                               input logic [26:0] second_term,
                                               input logic second_negate);
    logic [32:0] extended;
    logic [32:0] first_flipped;
    logic [32:0] second_flipped;
    logic [32:0] partial_sum;
    logic [32:0] partial_carry;
    logic [32:0] total;
    logic [31:0] result;
    extended = {word[31], word};
    first_flipped = {{6{first_term[26]}}, first_term};
    second_flipped = {{6{second_term[26]}}, second_term};
    partial_sum = extended ^ first_flipped ^ second_flipped;
    partial_carry = {(extended[31:0] & first_flipped[31:0]) | (extended[31:0] & second_flipped[31:0])
                     | (first_flipped[31:0] & second_flipped[31:0]), first_negate};
    // the low one and second_negate carry the second increment into bit 0
    total = 33'(({partial_sum, 1'b1} + {partial_carry, second_negate}) >> 1);
    if (total[32] != total[31]) begin
      result = total[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    end else begin
      result = total[31:0];
    end
    return result;
  endfunction

  function automatic logic [19:0] round_sum(input logic [ACC_WIDTH-1:9] acc);
    logic [ACC_WIDTH-10:0] shifted;
    logic [19:0] result;
    shifted = {acc[ACC_WIDTH-1], acc[ACC_WIDTH-1:10]} + (ACC_WIDTH-9)'(acc[9]);
    if (shifted[ACC_WIDTH-10:19] != {(ACC_WIDTH-28){shifted[ACC_WIDTH-10]}}) begin
      result = shifted[ACC_WIDTH-10] ? 20'h8_0000 : 20'h7_ffff;
    end else begin
      result = shifted[19:0];
    end
    return result;
  endfunction

  slot_info_t read_decoded;
  logic       read_load;
  slot_info_t decoded;
  logic       address_load;

  logic        coef_a_men;
  logic        coef_a_wen;
  logic [7:0]  coef_a_address;
  logic        data_a_men;
  logic [7:0]  data_a_address;
  logic        address_valid;
  logic        address_window_read;
  stage_info_t address_info;
  logic [1:0]  address_source;

  logic        memory_valid;
  logic        memory_window_read;
  stage_info_t memory_info;
  logic [3:0]  memory_step;
  logic        memory_from_dfe;
  logic        memory_from_pred;
  logic        memory_from_operand;
  logic        memory_from_last;

  logic [31:0] coef_dout_i;
  logic [31:0] coef_dout_q;
  logic [31:0] data_dout;
  logic        data_read_valid;
  logic [31:0] capture_i;
  logic [31:0] capture_q;
  logic [31:0] capture_data;
  logic        capture_data_valid;
  logic [31:0] relay_data;
  logic        capture_valid;
  stage_info_t capture_info;

  logic [23:0] operand_next;
  logic [23:0] operand;
  logic [15:0] coefficient_i;
  logic [15:0] coefficient_q;
  logic        operand_valid;
  logic        operand_channel;
  logic        operand_pred;
  logic        operand_top;
  logic [1:0]  operand_top_index;
  logic        operand_first;
  logic        operand_last;

  logic [23:0] last_pass [2][4];
  logic [23:0] previous_operand;
  logic [3:0]  memory_signs;
  logic        memory_sign_i;
  logic        memory_sign_q;
  logic        memory_subtract;
  logic [26:0] shifted_i;
  logic [26:0] shifted_q;
  logic [26:0] delta_ii;
  logic [26:0] delta_iq;
  logic [26:0] delta_qi;
  logic [26:0] delta_qq;
  logic        negate_ii;
  logic        negate_iq;
  logic        negate_qi;
  logic        negate_qq;

  logic        relay_valid;
  logic        relay_channel;
  logic [3:0]  relay_signs;
  logic [3:0]  error_signs [2];
  logic        update_enable;
  logic        sweep_load;
  logic [31:0] sweep_word_i;
  logic        write_back_men;
  logic [7:0]  write_back_address;
  logic [31:0] write_back_i;
  logic [31:0] write_back_q;

  logic        data_b_men;
  logic [7:0]  data_b_address;
  logic [31:0] data_b_din;

  logic [27:0] product_ii;
  logic [27:0] product_qq;
  logic [27:0] product_iq;
  logic [27:0] product_qi;
  logic        first_valid;
  logic        first_channel;
  logic        first_pred;
  logic        first_first;
  logic        first_last;
  logic        second_valid;
  logic        second_channel;
  logic        second_pred;
  logic        second_first;
  logic        second_last;
  logic        second_y;
  logic        second_next;

  logic [ACC_WIDTH-1:0] base_i;
  logic [ACC_WIDTH-1:0] base_q;
  logic [ACC_WIDTH-1:0] real_part;
  logic [ACC_WIDTH-1:0] imaginary_part;
  logic [ACC_WIDTH-1:0] acc_y_i;
  logic [ACC_WIDTH-1:0] acc_y_q;
  logic [ACC_WIDTH-1:0] acc_p_i;
  logic [ACC_WIDTH-1:0] acc_p_q;
  logic                 acc_channel;

  logic clk_data_address;
  logic clk_capture_data;
  logic clk_relay_data;
  logic clk_address;
  logic clk_memory;
  logic clk_capture_coef;
  logic clk_capture_info;
  logic clk_operand;
  logic clk_delta;
  logic clk_write_back;
  logic clk_data_b;
  logic clk_first;
  logic clk_second;
  logic clk_acc;
  logic clk_sum;

  // data-bank address, cycle s - 1
  assign read_decoded = decode_slot(read_slot_index);
  assign read_load = read_slot_valid & read_decoded.present;

  eq_clock_gate u_gate_data_address (
    .clk(clk),
    .enable(read_load),
    .test_enable(scan_en),
    .gated_clk(clk_data_address)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_a_men <= 1'b0;
      data_read_valid <= 1'b0;
      capture_data_valid <= 1'b0;
    end else begin
      data_a_men <= read_load;
      data_read_valid <= data_a_men;
      capture_data_valid <= data_read_valid;
    end
  end

  always_ff @(posedge clk_data_address or negedge rst_n) begin
    if (!rst_n) begin
      data_a_address <= '0;
    end else if (read_decoded.filter == FILTER_FFE) begin
      data_a_address <= {read_slot_channel, 1'b0, {read_slot_symbol[4:0], 1'b0} + read_decoded.offset};
    end else begin
      data_a_address <= {read_slot_channel, 1'b1, read_slot_symbol + read_decoded.offset};
    end
  end

  // data-bank capture next to the macro, cycle s + 1
  eq_clock_gate u_gate_capture_data (
    .clk(clk),
    .enable(data_read_valid),
    .test_enable(scan_en),
    .gated_clk(clk_capture_data)
  );

  always_ff @(posedge clk_capture_data or negedge rst_n) begin
    if (!rst_n) begin
      capture_data <= '0;
    end else begin
      capture_data <= data_dout;
    end
  end

  // relay, cycle s + 2
  // The relay takes the capture register with no logic in front, so the wire round the
  // strip pair gets a cycle of its own.
  eq_clock_gate u_gate_relay_data (
    .clk(clk),
    .enable(capture_data_valid),
    .test_enable(scan_en),
    .gated_clk(clk_relay_data)
  );

  always_ff @(posedge clk_relay_data or negedge rst_n) begin
    if (!rst_n) begin
      relay_data <= '0;
    end else begin
      relay_data <= capture_data;
    end
  end

  // coefficient address, cycle s
  assign decoded = decode_slot(slot_index);
  assign address_load = (slot_valid & decoded.present) | window_valid;

  eq_clock_gate u_gate_address (
    .clk(clk),
    .enable(address_load),
    .test_enable(scan_en),
    .gated_clk(clk_address)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_a_men <= 1'b0;
      coef_a_wen <= 1'b0;
      address_valid <= 1'b0;
      address_window_read <= 1'b0;
    end else begin
      coef_a_men <= address_load;
      coef_a_wen <= window_valid & window_write;
      address_valid <= slot_valid & decoded.present;
      address_window_read <= window_valid & ~window_write;
    end
  end

  always_ff @(posedge clk_address or negedge rst_n) begin
    if (!rst_n) begin
      coef_a_address <= '0;
      address_info <= '0;
      address_source <= '0;
    end else begin
      coef_a_address <= {slot_channel, 3'b000, slot_index};
      address_info.channel <= slot_channel;
      address_info.filter <= decoded.filter;
      address_source <= decoded.source;
      address_info.top <= decoded.top;
      address_info.top_index <= decoded.top_index;
      address_info.first <= decoded.first;
      address_info.last <= decoded.last;
      address_info.update <= slot_update;
      address_info.slot <= slot_index;
    end
  end

  // memory access, cycle s + 1
  eq_clock_gate u_gate_memory (
    .clk(clk),
    .enable(address_valid),
    .test_enable(scan_en),
    .gated_clk(clk_memory)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_valid <= 1'b0;
      memory_window_read <= 1'b0;
    end else begin
      memory_valid <= address_valid;
      memory_window_read <= address_window_read;
    end
  end

  always_ff @(posedge clk_memory or negedge rst_n) begin
    if (!rst_n) begin
      memory_info <= '0;
      memory_step <= '0;
      memory_from_dfe <= 1'b0;
      memory_from_pred <= 1'b0;
      memory_from_operand <= 1'b0;
      memory_from_last <= 1'b0;
    end else begin
      memory_info <= address_info;
      case (address_info.filter)
        FILTER_DFE: memory_step <= dfe_step;
        FILTER_PRED: memory_step <= pred_step;
        default: memory_step <= ffe_step;
      endcase
      memory_from_dfe <= address_source == SOURCE_PREVIOUS_SLOT && address_info.filter == FILTER_DFE;
      memory_from_pred <= address_source == SOURCE_PREVIOUS_SLOT && address_info.filter == FILTER_PRED;
      memory_from_operand <= address_source == SOURCE_TWO_SLOTS_BACK;
      memory_from_last <= address_source == SOURCE_LAST_PASS;
    end
  end

  eq_sram_2p u_coef_i (
    .a_clk(clk),
    .a_men(coef_a_men),
    .a_wen(coef_a_wen),
    .a_ren(coef_a_men & ~coef_a_wen),
    .a_addr(coef_a_address),
    .a_din(window_data_i),
    .a_dout(coef_dout_i),
    .b_clk(clk),
    .b_men(write_back_men),
    .b_wen(write_back_men),
    .b_ren(1'b0),
    .b_addr(write_back_address),
    .b_din(write_back_i),
    // verilator lint_off PINCONNECTEMPTY
    .b_dout(),
    // verilator lint_on PINCONNECTEMPTY
    .test_hold(test_hold)
  );

  eq_sram_2p u_coef_q (
    .a_clk(clk),
    .a_men(coef_a_men),
    .a_wen(coef_a_wen),
    .a_ren(coef_a_men & ~coef_a_wen),
    .a_addr(coef_a_address),
    .a_din(window_data_q),
    .a_dout(coef_dout_q),
    .b_clk(clk),
    .b_men(write_back_men),
    .b_wen(write_back_men),
    .b_ren(1'b0),
    .b_addr(write_back_address),
    .b_din(write_back_q),
    // verilator lint_off PINCONNECTEMPTY
    .b_dout(),
    // verilator lint_on PINCONNECTEMPTY
    .test_hold(test_hold)
  );

  eq_sram_2p u_data (
    .a_clk(clk),
    .a_men(data_a_men),
    .a_wen(1'b0),
    .a_ren(data_a_men),
    .a_addr(data_a_address),
    .a_din(32'h0),
    .a_dout(data_dout),
    .b_clk(clk),
    .b_men(data_b_men),
    .b_wen(data_b_men),
    .b_ren(1'b0),
    .b_addr(data_b_address),
    .b_din(data_b_din),
    // verilator lint_off PINCONNECTEMPTY
    .b_dout(),
    // verilator lint_on PINCONNECTEMPTY
    .test_hold(test_hold)
  );

  // previous operand and error signs for the update, cycle s + 1
  always_comb begin
    previous_operand = ({24{memory_from_dfe}} & select_operand(relay_data, FILTER_DFE))
                       | ({24{memory_from_pred}} & select_operand(relay_data, FILTER_PRED))
                       | ({24{memory_from_operand}} & operand)
                       | ({24{memory_from_last}} & last_pass[memory_info.channel][memory_info.top_index]);

    // signs still in the relay at the closest pass spacing (slot 0 at cycle 21)
    if (relay_valid && relay_channel == memory_info.channel) begin
      memory_signs = relay_signs;
    end else begin
      memory_signs = error_signs[memory_info.channel];
    end
    if (memory_info.filter == FILTER_PRED) begin
      memory_sign_i = memory_signs[1];
      memory_sign_q = memory_signs[0];
      memory_subtract = 1'b0;
    end else begin
      memory_sign_i = memory_signs[3];
      memory_sign_q = memory_signs[2];
      memory_subtract = 1'b1;
    end

    shifted_i = {{15{previous_operand[23]}}, previous_operand[23:12]} << memory_step;
    shifted_q = {{15{previous_operand[11]}}, previous_operand[11:0]} << memory_step;
  end

  eq_clock_gate u_gate_delta (
    .clk(clk),
    .enable(memory_valid & memory_info.update),
    .test_enable(scan_en),
    .gated_clk(clk_delta)
  );

  // shifted operand parts in ones' complement where the update subtracts them
  always_ff @(posedge clk_delta or negedge rst_n) begin
    if (!rst_n) begin
      delta_ii <= '0;
      delta_iq <= '0;
      delta_qi <= '0;
      delta_qq <= '0;
      negate_ii <= 1'b0;
      negate_iq <= 1'b0;
      negate_qi <= 1'b0;
      negate_qq <= 1'b0;
    end else begin
      delta_ii <= shifted_i ^ {27{memory_sign_i ^ memory_subtract}};
      delta_iq <= shifted_q ^ {27{memory_sign_q ^ memory_subtract}};
      delta_qi <= shifted_i ^ {27{memory_sign_q ^ memory_subtract}};
      delta_qq <= shifted_q ^ {27{~(memory_sign_i ^ memory_subtract)}};
      negate_ii <= memory_sign_i ^ memory_subtract;
      negate_iq <= memory_sign_q ^ memory_subtract;
      negate_qi <= memory_sign_q ^ memory_subtract;
      negate_qq <= ~(memory_sign_i ^ memory_subtract);
    end
  end

  // coefficient capture next to the macros, cycle s + 2
  eq_clock_gate u_gate_capture_coef (
    .clk(clk),
    .enable(memory_valid | memory_window_read),
    .test_enable(scan_en),
    .gated_clk(clk_capture_coef)
  );

  eq_clock_gate u_gate_capture_info (
    .clk(clk),
    .enable(memory_valid),
    .test_enable(scan_en),
    .gated_clk(clk_capture_info)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= memory_valid;
    end
  end

  always_ff @(posedge clk_capture_coef or negedge rst_n) begin
    if (!rst_n) begin
      capture_i <= '0;
      capture_q <= '0;
    end else begin
      capture_i <= coef_dout_i;
      capture_q <= coef_dout_q;
    end
  end

  always_ff @(posedge clk_capture_info or negedge rst_n) begin
    if (!rst_n) begin
      capture_info <= '0;
    end else begin
      capture_info <= memory_info;
    end
  end

  assign window_read_i = capture_i;
  assign window_read_q = capture_q;

  // error signs: relay at cycle 21, per channel at 22
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      relay_valid <= 1'b0;
      relay_channel <= 1'b0;
      relay_signs <= '0;
      error_signs[0] <= '0;
      error_signs[1] <= '0;
    end else begin
      relay_valid <= err_valid;
      if (err_valid) begin
        relay_channel <= err_channel;
        relay_signs <= {err_si, err_sq, pe_si, pe_sq};
      end
      if (relay_valid) begin
        error_signs[relay_channel] <= relay_signs;
      end
    end
  end

  // tap update, cycle s + 2
  always_comb begin
    update_enable = capture_valid & capture_info.update & adapt[capture_info.channel];
    if (capture_info.filter == FILTER_PRED) begin
      update_enable = update_enable & pred_adapt[capture_info.channel];
    end
  end

  function automatic logic main_tap_word(input logic [6:0] address, input logic [3:0] tap);
    int index;
    index = int'(tap);
    return address[6:4] == 3'b000 && index >= FFE_LOW && index <= FFE_HIGH
           && int'(address[3:0]) == FFE_START + FFE_HIGH - index;
  endfunction

  assign sweep_load = bank_write_valid & bank_write_sweep;
  assign sweep_word_i = main_tap_word(bank_write_address[6:0], main_tap) ? 32'h4000_0000 : 32'h0;

  eq_clock_gate u_gate_write_back (
    .clk(clk),
    .enable(update_enable | sweep_load),
    .test_enable(scan_en),
    .gated_clk(clk_write_back)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_back_men <= 1'b0;
    end else begin
      write_back_men <= update_enable | sweep_load;
    end
  end

  always_ff @(posedge clk_write_back or negedge rst_n) begin
    if (!rst_n) begin
      write_back_address <= '0;
      write_back_i <= '0;
      write_back_q <= '0;
    end else if (sweep_load) begin
      write_back_address <= bank_write_address;
      write_back_i <= sweep_word_i;
      write_back_q <= '0;
    end else begin
      write_back_address <= {capture_info.channel, 3'b000, capture_info.slot};
      write_back_i <= apply_update(capture_i, delta_ii, negate_ii, delta_iq, negate_iq);
      write_back_q <= apply_update(capture_q, delta_qi, negate_qi, delta_qq, negate_qq);
    end
  end

  // data bank port b relay
  eq_clock_gate u_gate_data_b (
    .clk(clk),
    .enable(bank_write_valid),
    .test_enable(scan_en),
    .gated_clk(clk_data_b)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_b_men <= 1'b0;
    end else begin
      data_b_men <= bank_write_valid;
    end
  end

  always_ff @(posedge clk_data_b or negedge rst_n) begin
    if (!rst_n) begin
      data_b_address <= '0;
      data_b_din <= '0;
    end else begin
      data_b_address <= bank_write_address;
      data_b_din <= bank_write_sweep ? 32'h0 : bank_write_data;
    end
  end

  // operands at the multiplier, cycle s + 3
  assign operand_next = select_operand(relay_data, capture_info.filter);

  eq_clock_gate u_gate_operand (
    .clk(clk),
    .enable(capture_valid),
    .test_enable(scan_en),
    .gated_clk(clk_operand)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk_operand or negedge rst_n) begin
    if (!rst_n) begin
      operand <= '0;
      coefficient_i <= '0;
      coefficient_q <= '0;
      operand_channel <= 1'b0;
      operand_pred <= 1'b0;
      operand_top <= 1'b0;
      operand_top_index <= '0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      operand <= operand_next;
      coefficient_i <= round_coefficient(capture_i[31:15]);
      coefficient_q <= round_coefficient(capture_q[31:15]);
      operand_channel <= capture_info.channel;
      operand_pred <= capture_info.filter == FILTER_PRED;
      operand_top <= capture_info.top;
      operand_top_index <= capture_info.top_index;
      operand_first <= capture_info.first;
      operand_last <= capture_info.last;
    end
  end

  // operands of the top taps, kept per channel for the next pass
  for (genvar c = 0; c < 2; c++) begin : g_last_channel
    for (genvar t = 0; t < 4; t++) begin : g_last_tap
      logic clk_last;

      eq_clock_gate u_gate_last (
        .clk(clk),
        .enable(operand_valid & operand_top & operand_channel == 1'(c)
                & operand_top_index == 2'(t)),
        .test_enable(scan_en),
        .gated_clk(clk_last)
      );

      logic [23:0] stored;

      always_ff @(posedge clk_last or negedge rst_n) begin
        if (!rst_n) begin
          stored <= '0;
        end else begin
          stored <= operand;
        end
      end

      assign last_pass[c][t] = stored;
    end
  end

  // complex multiply, cycles s + 4 and s + 5
  eq_clock_gate u_gate_first (
    .clk(clk),
    .enable(operand_valid),
    .test_enable(scan_en),
    .gated_clk(clk_first)
  );

  eq_clock_gate u_gate_second (
    .clk(clk),
    .enable(first_valid),
    .test_enable(scan_en),
    .gated_clk(clk_second)
  );

  eq_booth_mul u_mul_ii (
    .clk_first(clk_first),
    .clk_second(clk_second),
    .rst_n(rst_n),
    .multiplicand(coefficient_i),
    .multiplier(operand[23:12]),
    .product(product_ii)
  );

  eq_booth_mul u_mul_qq (
    .clk_first(clk_first),
    .clk_second(clk_second),
    .rst_n(rst_n),
    .multiplicand(coefficient_q),
    .multiplier(operand[11:0]),
    .product(product_qq)
  );

  eq_booth_mul u_mul_iq (
    .clk_first(clk_first),
    .clk_second(clk_second),
    .rst_n(rst_n),
    .multiplicand(coefficient_i),
    .multiplier(operand[11:0]),
    .product(product_iq)
  );

  eq_booth_mul u_mul_qi (
    .clk_first(clk_first),
    .clk_second(clk_second),
    .rst_n(rst_n),
    .multiplicand(coefficient_q),
    .multiplier(operand[23:12]),
    .product(product_qi)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= operand_valid;
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge clk_first or negedge rst_n) begin
    if (!rst_n) begin
      first_channel <= 1'b0;
      first_pred <= 1'b0;
      first_first <= 1'b0;
      first_last <= 1'b0;
    end else begin
      first_channel <= operand_channel;
      first_pred <= operand_pred;
      first_first <= operand_first;
      first_last <= operand_last;
    end
  end

  always_ff @(posedge clk_second or negedge rst_n) begin
    if (!rst_n) begin
      second_channel <= 1'b0;
      second_pred <= 1'b0;
      second_first <= 1'b0;
      second_last <= 1'b0;
      second_y <= 1'b0;
      second_next <= 1'b0;
    end else begin
      second_channel <= first_channel;
      second_pred <= first_pred;
      second_first <= first_first;
      second_last <= first_last;
      second_y <= ~first_pred;
      second_next <= ~first_first;
    end
  end

  // accumulation, cycle s + 6
  // the q half selects with inverted copies of the flags, which synthesis keeps as separate flip-flops
  always_comb begin
    if (second_first) begin
      base_i = '0;
    end else if (second_pred) begin
      base_i = acc_p_i;
    end else begin
      base_i = acc_y_i;
    end
    if (!second_next) begin
      base_q = '0;
    end else if (second_y) begin
      base_q = acc_y_q;
    end else begin
      base_q = acc_p_q;
    end
    real_part = base_i + ACC_WIDTH'($signed(product_ii)) - ACC_WIDTH'($signed(product_qq));
    imaginary_part = base_q + ACC_WIDTH'($signed(product_iq)) + ACC_WIDTH'($signed(product_qi));
  end

  eq_clock_gate u_gate_acc (
    .clk(clk),
    .enable(second_valid),
    .test_enable(scan_en),
    .gated_clk(clk_acc)
  );

  always_ff @(posedge clk_acc or negedge rst_n) begin
    if (!rst_n) begin
      acc_y_i <= '0;
      acc_y_q <= '0;
      acc_p_i <= '0;
      acc_p_q <= '0;
      acc_channel <= 1'b0;
    end else begin
      acc_channel <= second_channel;
      if (second_pred) begin
        acc_p_i <= real_part;
        if (second_first) begin
          acc_y_i <= '0;
        end
      end else begin
        acc_y_i <= real_part;
        if (second_first) begin
          acc_p_i <= '0;
        end
      end
      if (!second_y) begin
        acc_p_q <= imaginary_part;
        if (!second_next) begin
          acc_y_q <= '0;
        end
      end else begin
        acc_y_q <= imaginary_part;
        if (!second_next) begin
          acc_p_q <= '0;
        end
      end
    end
  end

  // lane sums, cycle 15
  logic acc_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      acc_done <= second_valid & second_last;
      sum_valid <= acc_done;
    end
  end

  eq_clock_gate u_gate_sum (
    .clk(clk),
    .enable(acc_done),
    .test_enable(scan_en),
    .gated_clk(clk_sum)
  );

  always_ff @(posedge clk_sum or negedge rst_n) begin
    if (!rst_n) begin
      sum_channel <= 1'b0;
      sum_y_i <= '0;
      sum_y_q <= '0;
      sum_p_i <= '0;
      sum_p_q <= '0;
    end else begin
      sum_channel <= acc_channel;
      sum_y_i <= round_sum(acc_y_i[ACC_WIDTH-1:9]);
      sum_y_q <= round_sum(acc_y_q[ACC_WIDTH-1:9]);
      sum_p_i <= round_sum(acc_p_i[ACC_WIDTH-1:9]);
      sum_p_q <= round_sum(acc_p_q[ACC_WIDTH-1:9]);
    end
  end

endmodule
