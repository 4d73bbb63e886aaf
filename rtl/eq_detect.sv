module eq_detect (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               result_valid,
  input  logic               result_channel,
  input  logic signed [10:0] residual_i,
  input  logic signed [10:0] residual_q,
  input  logic signed [10:0] pe_i,
  input  logic signed [10:0] pe_q,
  input  logic [3:0]         cfg_alpha,
  input  logic [7:0]         cfg_on_gain,
  input  logic [7:0]         cfg_off_gain,
  output logic [1:0]         detect
);

  function automatic logic [10:0] magnitude(input logic signed [10:0] value);
    if (value[10]) begin
      magnitude = 11'(-value);
    end else begin
      magnitude = value;
    end
  endfunction

  // the results hold from cycle 19 until the next pass, at least eight cycles, so Sp is
  // smoothed from cycle 19 and Sr one cycle later on the same adders
  logic        valid_20;
  logic        valid_21;
  logic [21:0] power_r [2];
  logic [21:0] power_p [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_20 <= 1'b0;
      valid_21 <= 1'b0;
    end else begin
      valid_20 <= result_valid;
      valid_21 <= valid_20;
    end
  end

  // one smoothing shift for the whole update, taken at cycle 19
  logic [3:0] alpha_held;
  logic [3:0] alpha;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alpha_held <= '0;
    end else if (result_valid) begin
      alpha_held <= cfg_alpha;
    end
  end

  assign alpha = result_valid ? cfg_alpha : alpha_held;

  // difference toward the new magnitude with the rounding half
  logic [11:0]        level;
  logic [21:0]        power_first;
  logic [23:0]        half;
  logic signed [23:0] difference;

  assign level = valid_20 ? 12'(magnitude(residual_i)) + 12'(magnitude(residual_q))
                          : 12'(magnitude(pe_i)) + 12'(magnitude(pe_q));
  assign power_first = valid_20 ? power_r[result_channel] : power_p[result_channel];
  assign half = (24'd1 << alpha) >> 1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference <= '0;
    end else begin
      difference <= signed'(24'({level, 8'd0})) - signed'(24'(power_first)) + signed'(half);
    end
  end

  // smoothed powers, Sp written at cycle 21 and Sr at 22
  logic [21:0] power_second;
  logic [21:0] power_next;

  assign power_second = valid_21 ? power_r[result_channel] : power_p[result_channel];

  // the sum never leaves 0 to 2^19, so it is kept at 22 bits without saturation
  assign power_next = 22'(signed'(24'(power_second)) + (difference >>> alpha));

  for (genvar channel = 0; channel < 2; channel++) begin : g_power
    logic        power_p_clock;
    logic        power_r_clock;
    logic [21:0] smoothed_p;
    logic [21:0] smoothed_r;

    eq_clock_gate u_power_p_gate (
      .clk(clk),
      .enable(valid_20 && (result_channel == channel[0])),
      .test_enable(scan_en),
      .gated_clk(power_p_clock)
    );

    eq_clock_gate u_power_r_gate (
      .clk(clk),
      .enable(valid_21 && (result_channel == channel[0])),
      .test_enable(scan_en),
      .gated_clk(power_r_clock)
    );

    always_ff @(posedge power_p_clock or negedge rst_n) begin
      if (!rst_n) begin
        smoothed_p <= '0;
      end else begin
        smoothed_p <= power_next;
      end
    end

    always_ff @(posedge power_r_clock or negedge rst_n) begin
      if (!rst_n) begin
        smoothed_r <= '0;
      end else begin
        smoothed_r <= power_next;
      end
    end

    assign power_p[channel] = smoothed_p;
    assign power_r[channel] = smoothed_r;
  end

  // gain times Sp, one gain bit per cycle from the least significant, cycles 21 to 28
  // a pass of the other channel starts its product at cycle 29 at the earliest, in the cycle
  // in which this one is compared, so the first step never adds to the old product
  logic        first_step;
  logic        busy;
  logic        finish;
  logic [2:0]  step_count;
  logic        job_channel;
  logic        step_channel;
  logic [7:0]  multiplier_in;
  logic [22:0] partial;
  logic [21:0] product_high;
  logic [7:0]  product_low;

  assign first_step = valid_21;
  assign step_channel = first_step ? result_channel : job_channel;
  assign multiplier_in = !first_step ? product_low : (detect[result_channel] ? cfg_off_gain : cfg_on_gain);
  assign partial = (first_step ? 23'd0 : 23'(product_high)) + (multiplier_in[0] ? 23'(power_p[step_channel]) : 23'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      finish <= 1'b0;
      step_count <= '0;
      job_channel <= 1'b0;
      product_high <= '0;
      product_low <= '0;
    end else begin
      if (first_step || busy) begin
        product_high <= partial[22:1];
        product_low <= {partial[0], multiplier_in[7:1]};
      end
      if (first_step) begin
        job_channel <= result_channel;
        step_count <= 3'd1;
        busy <= 1'b1;
      end else if (busy) begin
        step_count <= step_count + 3'd1;
        busy <= (step_count != 3'd7);
      end
      finish <= busy && !first_step && (step_count == 3'd7);
    end
  end

  // the flag sets when 16 Sr > gain Sp and, once set, clears when 16 Sr < gain Sp, so the
  // next flag is (16 Sr + flag > gain Sp) in both states
  logic [29:0] scaled_r;
  logic        next_flag;

  assign scaled_r = 30'({power_r[job_channel], 4'd0}) + 30'(detect[job_channel]);
  assign next_flag = scaled_r > {product_high, product_low};

  for (genvar channel = 0; channel < 2; channel++) begin : g_flag
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        detect[channel] <= 1'b0;
      end else if (finish && (job_channel == channel[0])) begin
        detect[channel] <= next_flag;
      end
    end
  end

endmodule
