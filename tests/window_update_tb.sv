`timescale 1ns/1ps

module window_update_tb #(
  parameter int LANES = 4
);

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STEP = 12'h008;
  localparam logic [11:0] ADDR_READY = 12'h010;
  localparam logic [11:0] ADDR_WIN_ADDR = 12'h040;
  localparam logic [11:0] ADDR_WIN_WDATA_I = 12'h044;
  localparam logic [11:0] ADDR_WIN_WDATA_Q = 12'h048;
  localparam logic [11:0] ADDR_WIN_CMD = 12'h04C;
  localparam logic [11:0] ADDR_WIN_RDATA_I = 12'h050;
  localparam logic [11:0] ADDR_WIN_RDATA_Q = 12'h054;
  // both channels enabled and adapting, MAIN_TAP 5, channel 1 given no pairs
  localparam logic [31:0] CTRL_RUN = 32'h0005_0333;
  localparam logic [31:0] STEP_SHIFTS = 32'h0005_0CC0;
  localparam logic [31:0] PREDICTOR_I = 32'h0007_A000;
  localparam logic [31:0] PREDICTOR_Q = 32'hFFFA_4000;
  localparam logic [31:0] CHANNEL1_I = 32'h0001_2345;
  localparam logic [31:0] CHANNEL1_Q = 32'hFFFE_DCBA;
  localparam int PAIRS_BEFORE = 4;
  localparam int ACCESSES = 4;
  // request start from the target pair's base time, in ns
  localparam int FIRST_REQUEST = -260;
  localparam int LAST_REQUEST = 360;
  localparam int REQUEST_STEP = 5;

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

  always #3.571 clk_core = ~clk_core;
  initial begin
    #1.3;
    forever #5.0 clk_fe = ~clk_fe;
  end
  initial begin
    #2.9;
    forever #10.0 clk_apb = ~clk_apb;
  end

  // access kinds: none, read of channel 0 SLOT 0, read of channel 0 SLOT 1, write of channel 1 SLOT 0
  string       access_name [ACCESSES] = '{"none", "read_c0_s0", "read_c0_s1", "write_c1_s0"};
  logic [11:0] access_address [ACCESSES] = '{12'h070, 12'h070, 12'h071, 12'h170};
  logic [31:0] access_command [ACCESSES] = '{32'h0, 32'h1, 32'h1, 32'h2};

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
      $display("WINDOW FAIL APB access to %h ended with pready %b pslverr %b", address, apb_pready, apb_pslverr);
      $finish;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // one pair on channel 0, two samples on consecutive clk_fe edges
  function automatic logic [11:0] sample(input int symbol, input int phase, input int part);
    int point;
    int noise;
    point = ((symbol * 7 + phase * 3 + part * 5) % 16) * 2 - 15;
    noise = ((symbol * 13 + phase * 5 + part * 11) % 41) - 20;
    return 12'(point * 64 + noise);
  endfunction

  int decisions = 0;

  always @(posedge clk_core) begin
    if (dec_valid === 1'b1 && dec_channel === 1'b0) decisions++;
  end

  task automatic feed_pair(input int symbol);
    for (int phase = 0; phase < 2; phase++) begin
      @(posedge clk_fe);
      fe_valid <= 2'b01;
      fe_i0 <= sample(symbol, phase, 0);
      fe_q0 <= sample(symbol, phase, 1);
    end
    @(posedge clk_fe);
    fe_valid <= 2'b00;
  endtask

  task automatic wait_decision(input int count);
    int waited;
    waited = 0;
    while (decisions < count && waited < 400) begin
      @(posedge clk_core);
      waited++;
    end
    if (decisions < count) begin
      $display("WINDOW FAIL decision %0d of channel 0 did not come", count);
      $finish;
    end
  endtask

  // target pass events by pass cycle: start is high in cycle -3, before the decision edge, and an
  // update enable in the cycle that ends with the word's write
  longint core_edges = 0;
  bit     armed = 1'b0;
  longint decide_edge = -1;
  longint cwin_edge = -1;
  int     dfe_cycle = -1;
  int     predictor_cycle = -1;
  bit     dfe_met = 1'b0;
  bit     predictor_met = 1'b0;

  always @(posedge clk_core) core_edges++;

  always @(negedge clk_core) begin
    if (armed) begin
      if (decide_edge < 0 && dut.u_seq.start === 1'b1 && dut.u_seq.start_channel === 1'b0) decide_edge = core_edges;
      if (dut.u_comb.cwin_valid === 1'b1) cwin_edge = core_edges;
      if (decide_edge >= 0 && dut.u_comb.channel_19 === 1'b0) begin
        if (dut.u_comb.dfe_update_21 === 1'b1) begin
          dfe_cycle = int'(core_edges - decide_edge) - 3;
          dfe_met = dut.u_comb.cwin_valid === 1'b1;
        end
        if (dut.u_comb.predictor_update_22 === 1'b1) begin
          predictor_cycle = int'(core_edges - decide_edge) - 3;
          predictor_met = dut.u_comb.cwin_valid === 1'b1;
        end
      end
    end
  end

  task automatic window_read(input logic [11:0] address, output logic [31:0] word_i, output logic [31:0] word_q);
    logic [31:0] value;
    apb(1'b1, ADDR_WIN_ADDR, 32'(address), value);
    apb(1'b1, ADDR_WIN_CMD, 32'h1, value);
    apb(1'b0, ADDR_WIN_RDATA_I, '0, word_i);
    apb(1'b0, ADDR_WIN_RDATA_Q, '0, word_q);
  endtask

  // one trial from reset: the predictor first tap set, PAIRS_BEFORE pairs, then the target pair
  // with the access's WIN_CMD write started request_time ns after the target's base time
  task automatic trial(input int access, input int request_time);
    logic [31:0] value;
    logic [31:0] words [4];
    logic [31:0] start_words [4];
    string       served;
    int          polls;

    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    rst_apb_n = 1'b0;
    #200;
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_apb_n = 1'b1;
    decisions = 0;
    apb(1'b1, ADDR_STEP, STEP_SHIFTS, value);
    apb(1'b1, ADDR_CTRL, CTRL_RUN, value);
    value = '0;
    for (polls = 0; polls < 200 && value[0] !== 1'b1; polls++) begin
      repeat (4) @(posedge clk_apb);
      apb(1'b0, ADDR_READY, '0, value);
    end
    if (value[0] !== 1'b1) begin
      $display("WINDOW FAIL core not ready after configuration");
      $finish;
    end
    apb(1'b1, ADDR_WIN_ADDR, 32'h071, value);
    apb(1'b1, ADDR_WIN_WDATA_I, PREDICTOR_I, value);
    apb(1'b1, ADDR_WIN_WDATA_Q, PREDICTOR_Q, value);
    apb(1'b1, ADDR_WIN_CMD, 32'h2, value);

    for (int symbol = 0; symbol < PAIRS_BEFORE; symbol++) begin
      feed_pair(symbol);
      wait_decision(symbol + 1);
      repeat (30) @(posedge clk_core);
    end

    // the access's address and data wait in the APB registers for the timed command
    apb(1'b1, ADDR_WIN_ADDR, 32'(access_address[access]), value);
    apb(1'b1, ADDR_WIN_WDATA_I, CHANNEL1_I, value);
    apb(1'b1, ADDR_WIN_WDATA_Q, CHANNEL1_Q, value);
    start_words[0] = dut.u_comb.tap_word[0][0][0];
    start_words[1] = dut.u_comb.tap_word[0][0][1];
    start_words[2] = dut.u_comb.tap_word[0][1][0];
    start_words[3] = dut.u_comb.tap_word[0][1][1];
    decide_edge = -1;
    cwin_edge = -1;
    dfe_cycle = -1;
    predictor_cycle = -1;
    dfe_met = 1'b0;
    predictor_met = 1'b0;
    armed = 1'b1;
    @(posedge clk_fe);
    fork
      begin
        if (request_time < 0) #(-request_time);
        feed_pair(PAIRS_BEFORE);
      end
      begin
        if (access > 0) begin
          if (request_time > 0) #(request_time);
          apb(1'b1, ADDR_WIN_CMD, access_command[access], value);
        end
      end
    join
    wait_decision(PAIRS_BEFORE + 1);
    repeat (60) @(posedge clk_core);
    armed = 1'b0;

    window_read(12'h070, words[0], words[1]);
    window_read(12'h071, words[2], words[3]);
    served = (cwin_edge >= 0 && decide_edge >= 0) ? $sformatf("%0d", int'(cwin_edge - decide_edge) - 3) : "none";
    $display("WINDOW trial lanes %0d access %s request %0d served %s dfe %0d %0d predictor %0d %0d moved %0d %0d words %h %h %h %h",
             LANES, access_name[access], request_time, served, dfe_cycle, dfe_met, predictor_cycle, predictor_met,
             {start_words[0], start_words[1]} != {words[0], words[1]}, {start_words[2], start_words[3]} != {words[2], words[3]},
             words[0], words[1], words[2], words[3]);
  endtask

  initial begin
    trial(0, 0);
    for (int request_time = FIRST_REQUEST; request_time <= LAST_REQUEST; request_time += REQUEST_STEP) begin
      for (int access = 1; access < ACCESSES; access++) begin
        trial(access, request_time);
      end
    end
    trial(0, 0);
    $display("WINDOW DONE lanes %0d", LANES);
    $finish;
  end

  initial begin
    #50000000;
    $display("WINDOW TIMEOUT");
    $finish;
  end

endmodule
