`timescale 1ns/1ps

module alpha_update_tb;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STEP = 12'h008;
  localparam logic [11:0] ADDR_READY = 12'h010;
  // channel 0 enabled with both adaptation enables, channel 1 idle
  localparam logic [31:0] CTRL_RUN = 32'h0005_0111;
  localparam logic [31:0] STEP_SHIFTS = 32'h0000_0F88;
  localparam int BINS = 20;
  localparam int FIRST_BIN = 10;
  localparam int TRANSITIONS = 5;
  localparam int MAX_WRITES = 3000;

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

  damson_eq #(.LANES(4)) dut (.*);

  always #3.571 clk_core = ~clk_core;
  initial begin
    #1.3;
    forever #5.0 clk_fe = ~clk_fe;
  end
  initial begin
    #2.9;
    forever #10.0 clk_apb = ~clk_apb;
  end

  // channel 0 saturated, so its passes are 20 cycles apart
  bit streaming = 1'b0;

  always @(posedge clk_fe) begin
    fe_valid <= {1'b0, streaming};
    fe_i0 <= 12'($urandom);
    fe_q0 <= 12'($urandom);
  end

  // ALPHA sequence 0, 5, 0, 3, 9, then again from 5
  int alpha_sequence [TRANSITIONS] = '{5, 0, 3, 9, 0};
  int transition_from [TRANSITIONS] = '{0, 5, 0, 3, 9};

  function automatic longint smoothed(input longint power, input longint level, input int shift);
    longint difference;
    difference = (level <<< 8) - power;
    if (shift > 0) difference = (difference + (longint'(1) <<< (shift - 1))) >>> shift;
    return power + difference;
  endfunction

  function automatic longint magnitude(input logic signed [10:0] value);
    return (value < 0) ? -longint'(value) : longint'(value);
  endfunction

  function automatic string shifts(input logic [15:0] mask);
    string text;
    text = "";
    for (int shift = 0; shift < 16; shift++) begin
      if (mask[shift]) text = {text, $sformatf(" %0d", shift)};
    end
    return (text == "") ? " none" : text;
  endfunction

  // core edges, and the edge count at cycle 19 of channel 0's latest pass
  longint core_edges = 0;
  longint update_edge = -1;

  always @(posedge clk_core) core_edges++;

  function automatic int pass_cycle();
    int cycle;
    cycle = 19 + int'(core_edges - update_edge);
    return (cycle < FIRST_BIN + BINS) ? cycle : cycle - BINS;
  endfunction

  // each update of channel 0, checked against every ALPHA at u_detect's input during cycles 19 to 22,
  // and against the one of cycle 19 alone
  int          updates = 0;
  int          met = 0;
  int          mixed = 0;
  int          late = 0;
  int          update_cycle = -1;
  longint      sr_before;
  longint      sp_before;
  longint      level_r;
  longint      level_p;
  logic [15:0] candidates;
  logic [15:0] first_alpha;
  int          last_transition = -1;
  int          last_bin = -1;
  int          mixed_count [TRANSITIONS][BINS];
  logic [3:0]  alpha_seen;
  int          arrival_edges [8];
  longint      completion_edge = -1;
  bit          arrival_pending = 1'b0;
  bit          monitoring = 1'b0;

  always @(negedge clk_core) begin
    if (monitoring) begin
      if (dut.u_comb.u_detect.cfg_alpha !== alpha_seen) begin
        if (arrival_pending) begin
          arrival_edges[(core_edges - completion_edge) < 8 ? (core_edges - completion_edge) : 7]++;
          arrival_pending = 1'b0;
        end
        alpha_seen = dut.u_comb.u_detect.cfg_alpha;
      end
      if (dut.u_comb.u_detect.result_valid === 1'b1 && dut.u_comb.u_detect.result_channel === 1'b0) begin
        update_edge = core_edges;
        update_cycle = 19;
        sr_before = longint'(dut.u_comb.u_detect.power_r[0]);
        sp_before = longint'(dut.u_comb.u_detect.power_p[0]);
        level_r = magnitude(dut.u_comb.u_detect.residual_i) + magnitude(dut.u_comb.u_detect.residual_q);
        level_p = magnitude(dut.u_comb.u_detect.pe_i) + magnitude(dut.u_comb.u_detect.pe_q);
        candidates = '0;
        first_alpha = '0;
        first_alpha[dut.u_comb.u_detect.cfg_alpha] = 1'b1;
      end else if (update_cycle >= 0) begin
        update_cycle++;
      end
      if (update_cycle >= 19 && update_cycle <= 22) candidates[dut.u_comb.u_detect.cfg_alpha] = 1'b1;
      if (update_cycle == 25) begin
        longint     sr_after;
        longint     sp_after;
        logic [15:0] fits_r;
        logic [15:0] fits_p;
        sr_after = longint'(dut.u_comb.u_detect.power_r[0]);
        sp_after = longint'(dut.u_comb.u_detect.power_p[0]);
        for (int shift = 0; shift < 16; shift++) begin
          fits_r[shift] = (smoothed(sr_before, level_r, shift) == sr_after);
          fits_p[shift] = (smoothed(sp_before, level_p, shift) == sp_after);
        end
        updates++;
        if ($countones(candidates) > 1) met++;
        if ((fits_r & fits_p & first_alpha) == '0) late++;
        if ((fits_r & fits_p & candidates) == '0) begin
          mixed++;
          if (last_transition >= 0) mixed_count[last_transition][last_bin - FIRST_BIN]++;
          if (mixed <= 8) begin
            $display("ALPHA mixed update at %0t ps: ALPHA at cycles 19 to 22%s, Sr %0d -> %0d fits%s, Sp %0d -> %0d fits%s",
                     $time, shifts(candidates), sr_before, sr_after, shifts(fits_r), sp_before, sp_after, shifts(fits_p));
          end
        end
        update_cycle = -1;
      end
    end
  end

  int write_bins [TRANSITIONS][BINS];

  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output int bin);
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
    bin = pass_cycle();
    completion_edge = core_edges;
    read_data = apb_prdata;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0) begin
      $display("ALPHA FAIL APB access to %h ended with pready %b pslverr %b", address, apb_pready, apb_pslverr);
      $finish;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  function automatic bit covered();
    for (int transition = 0; transition < TRANSITIONS; transition++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        if (write_bins[transition][bin] == 0) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    logic [31:0] value;
    int          bin;
    int          writes;
    int          index;

    #200;
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_apb_n = 1'b1;
    apb(1'b1, ADDR_STEP, STEP_SHIFTS, value, bin);
    apb(1'b1, ADDR_CTRL, CTRL_RUN, value, bin);
    value = '0;
    for (int poll = 0; poll < 200 && value[0] !== 1'b1; poll++) begin
      repeat (4) @(posedge clk_apb);
      apb(1'b0, ADDR_READY, '0, value, bin);
    end
    if (value[0] !== 1'b1) begin
      $display("ALPHA FAIL core not ready after configuration");
      $finish;
    end

    // let the predictor taps move away from zero before the sweep
    streaming = 1'b1;
    repeat (4000) @(posedge clk_apb);
    alpha_seen = dut.u_comb.u_detect.cfg_alpha;
    monitoring = 1'b1;
    repeat (100) @(posedge clk_apb);

    // STEP writes until each transition has completed in every cycle of the 20-cycle pass spacing
    writes = 0;
    index = 0;
    while (!covered() && writes < MAX_WRITES) begin
      apb(1'b1, ADDR_STEP, STEP_SHIFTS | (32'(alpha_sequence[index]) << 16), value, bin);
      arrival_pending = 1'b1;
      write_bins[index][bin - FIRST_BIN]++;
      last_transition = index;
      last_bin = bin;
      writes++;
      index = (index + 1) % TRANSITIONS;
      repeat (15 + $urandom_range(0, 9)) @(posedge clk_apb);
    end
    monitoring = 1'b0;

    for (int transition = 0; transition < TRANSITIONS; transition++) begin
      for (bin = 0; bin < BINS; bin++) begin
        $display("ALPHA bin from %0d to %0d cycle %0d writes %0d mixed %0d", transition_from[transition],
                 alpha_sequence[transition], bin + FIRST_BIN, write_bins[transition][bin], mixed_count[transition][bin]);
      end
    end
    for (int edges = 0; edges < 8; edges++) begin
      if (arrival_edges[edges] > 0) $display("ALPHA arrival edge %0d writes %0d", edges, arrival_edges[edges]);
    end
    $display("ALPHA updates %0d met %0d mixed %0d late %0d writes %0d", updates, met, mixed, late, writes);
    if (!covered()) $display("ALPHA FAIL %0d writes left a transition and cycle without a write", writes);
    $display("ALPHA DONE");
    $finish;
  end

  initial begin
    #5000000;
    $display("ALPHA TIMEOUT");
    $finish;
  end

endmodule
