`timescale 1ns/1ps

module line_rate_tb #(
  parameter int LANES = 4
);

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_READY = 12'h010;
  localparam logic [11:0] ADDR_OVERFLOW = 12'h020;
  localparam logic [11:0] ADDR_DROPS = 12'h024;
  localparam logic [31:0] CTRL_RUN = 32'h0005_0333;

  // samples per clk_fe edge in units of 1e-8: two a symbol at 5.360537 Msym/s, 100 MHz
  localparam longint LINE_STEP = 64'd10721074;
  localparam longint STEP_UNIT = 64'd100000000;

  logic        clk_core = 1'b0;
  logic        clk_fe = 1'b0;
  logic        clk_apb = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fe_n = 1'b0;
  logic        rst_apb_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic [1:0]  fe_valid = '0;
  logic [11:0] fe_i0 = '0;
  logic [11:0] fe_q0 = '0;
  logic [11:0] fe_i1 = '0;
  logic [11:0] fe_q1 = '0;
  wire         dec_valid;
  wire         dec_channel;
  wire  [15:0] dec_index;
  wire  [9:0]  dec_soft_i;
  wire  [9:0]  dec_soft_q;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  damson_eq #(.LANES(LANES)) dut (.*);

  // rated periods, out of phase with each other
  always #3.571 clk_core = ~clk_core;
  initial begin
    #1.3;
    forever #5.0 clk_fe = ~clk_fe;
  end
  initial begin
    #2.9;
    forever #10.0 clk_apb = ~clk_apb;
  end

  // 0 stopped, 1 line rate, 2 every clk_fe edge, 3 line rate until the pair is whole
  int     feed = 0;
  longint phase [2];
  longint samples [2];
  longint decisions [2];
  longint measured [2];
  realtime first_time [2];
  realtime last_time [2];
  bit     measuring = 1'b0;

  always @(posedge clk_fe) begin
    logic [1:0] valid;
    for (int channel = 0; channel < 2; channel++) begin
      valid[channel] = 1'b0;
      if (feed == 2) begin
        valid[channel] = 1'b1;
      end else if (feed == 1 || (feed == 3 && samples[channel][0])) begin
        phase[channel] += LINE_STEP;
        if (phase[channel] >= STEP_UNIT) begin
          phase[channel] -= STEP_UNIT;
          valid[channel] = 1'b1;
        end
      end
      if (valid[channel]) samples[channel]++;
    end
    fe_valid <= valid;
    fe_i0 <= 12'($urandom_range(0, 1279)) - 12'd640;
    fe_q0 <= 12'($urandom_range(0, 1279)) - 12'd640;
    fe_i1 <= 12'($urandom_range(0, 1279)) - 12'd640;
    fe_q1 <= 12'($urandom_range(0, 1279)) - 12'd640;
  end

  always @(posedge clk_core) begin
    if (dec_valid === 1'b1) begin
      decisions[dec_channel]++;
      if (measuring) begin
        if (measured[dec_channel] == 0) first_time[dec_channel] = $realtime;
        last_time[dec_channel] = $realtime;
        measured[dec_channel]++;
      end
    end
  end

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data);
    int waited;
    @(posedge clk_apb);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk_apb);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 64);
    read_data = apb_prdata;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      $display("RATE FAIL APB access to %h ended with pready %b pslverr %b", address, apb_pready, apb_pslverr);
      $finish;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    longint pairs [2];
    longint at_end [2];
    real    line_us;
    real    saturate_us;
    real    settle_us;
    realtime start;

    line_us = 1200.0;
    saturate_us = 60.0;
    settle_us = 10.0;
    void'($value$plusargs("line_us=%f", line_us));
    phase[0] = 0;
    phase[1] = STEP_UNIT / 2;

    #200;
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_apb_n = 1'b1;
    apb(1'b1, ADDR_CTRL, CTRL_RUN, value);
    value = '0;
    for (int poll = 0; poll < 200 && value[0] !== 1'b1; poll++) begin
      repeat (4) @(posedge clk_apb);
      apb(1'b0, ADDR_READY, '0, value);
    end
    if (value[0] !== 1'b1) begin
      $display("RATE FAIL core not ready after configuration");
      $finish;
    end
    repeat (8) @(posedge clk_apb);

    // line rate on both channels
    samples[0] = 0;
    samples[1] = 0;
    decisions[0] = 0;
    decisions[1] = 0;
    start = $realtime;
    feed = 1;
    #(line_us * 1000.0);
    feed = 3;
    repeat (24) @(posedge clk_fe);
    feed = 0;
    repeat (2) @(posedge clk_fe);
    at_end[0] = decisions[0];
    at_end[1] = decisions[1];
    pairs[0] = samples[0] / 2;
    pairs[1] = samples[1] / 2;
    #5000;
    apb(1'b0, ADDR_DROPS, '0, value);
    $display("RATE drops %h", value);
    apb(1'b0, ADDR_OVERFLOW, '0, value);
    $display("RATE overflow %h", value);
    for (int channel = 0; channel < 2; channel++) begin
      $display("RATE channel %0d samples %0d pairs %0d decisions_at_end %0d decisions %0d seconds %.9f", channel,
               samples[channel], pairs[channel], at_end[channel], decisions[channel], line_us * 1.0e-6);
    end

    // both channels saturated, rate taken from the decisions after the buffers fill
    feed = 2;
    #(settle_us * 1000.0);
    measuring = 1'b1;
    #(saturate_us * 1000.0);
    measuring = 1'b0;
    feed = 0;
    for (int channel = 0; channel < 2; channel++) begin
      if (measured[channel] < 2) begin
        $display("RATE FAIL channel %0d gave %0d decisions while saturated", channel, measured[channel]);
        $finish;
      end
      $display("RATE capacity channel %0d decisions %0d symbols_per_second %.1f", channel, measured[channel],
               real'(measured[channel] - 1) / ((last_time[channel] - first_time[channel]) * 1.0e-9));
    end
    $display("RATE DONE lanes %0d", LANES);
    $finish;
  end

  initial begin
    #3000000;
    $display("RATE TIMEOUT");
    $finish;
  end

endmodule
