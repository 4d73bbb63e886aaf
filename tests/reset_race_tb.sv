`timescale 1ns/1ps

module reset_race_tb;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STEP = 12'h008;
  localparam logic [11:0] ADDR_DETECT = 12'h00C;
  localparam logic [11:0] ADDR_READY = 12'h010;
  localparam logic [11:0] ADDR_SYMBOLS = 12'h018;
  localparam logic [11:0] ADDR_OVERFLOW = 12'h020;
  localparam logic [11:0] ADDR_DROPS = 12'h024;

  localparam realtime CORE_PERIOD = 7.142;
  localparam realtime FE_PERIOD = 10.0;
  localparam realtime APB_PERIOD = 20.0;
  localparam realtime RESET_LENGTH = 100.0;

  // one clear net arrives this much after the others
  localparam realtime LATE = 0.3;

  // offsets of the reset assertion from the race edge: 0.05 ns steps within 1 ns of the edge,
  // 1 ns steps over the rest of the period; no offset lands on the edge itself
  localparam realtime FINE_STEP = 0.05;
  localparam int FINE_STEPS = 40;

  // configuration of case d and the reset values it must not mix with
  localparam logic [31:0] CTRL_RUN = 32'h0005_0333;
  localparam logic [31:0] STEP_RUN = 32'h0002_0CCC;
  localparam logic [31:0] DETECT_RUN = 32'h0000_4060;
  localparam logic [31:0] CTRL_RESET = 32'h0005_0000;
  localparam logic [31:0] STEP_RESET = 32'h0005_0F88;
  localparam logic [31:0] DETECT_RESET = 32'h0000_1820;

  // late clears, one bit each
  localparam int READY_APB = 0;
  localparam int ACCESS_REQ = 1;
  localparam int READY_FE = 2;
  localparam int RD_GRAY = 3;
  localparam int CLEAR0 = 4;
  localparam int CLEAR1 = 5;
  localparam int ENABLE = 6;
  localparam int STEPS = 7;
  localparam int ALPHA = 8;
  localparam int GAINS = 9;
  localparam int PAIR_READY = 10;
  localparam int IN_VALID = 11;
  localparam int WR_POINTER = 12;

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

  damson_eq dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial begin
    #1.3;
    forever #(FE_PERIOD / 2) clk_fe = ~clk_fe;
  end
  initial begin
    #2.9;
    forever #(APB_PERIOD / 2) clk_apb = ~clk_apb;
  end

  string   case_name;
  string   order_name;
  int      late = 0;
  int      trials = 0;
  int      failures = 0;
  int      errors = 0;
  realtime race_edge = -1.0;
  event    access_phase;
  event    pair_started;

  function automatic bit at_race_edge();
    return ($realtime > race_edge - 0.001) && ($realtime < race_edge + 0.001);
  endfunction

  task automatic scenario_error(input string message);
    errors++;
    $display("RACE ERROR %s %s: %s at %0.3f ns", case_name, order_name, message, $realtime);
  endtask

  task automatic verdict(input realtime offset, input bit good, input string outcome);
    trials++;
    if (!good) failures++;
    $display("RACE TRIAL %s %s offset %0.3f %s %s (%0.0f ns)", case_name, order_name, offset, good ? "PASS" : "FAIL", outcome, $realtime);
  endtask

  // Late clear models: the register's outputs keep their value for LATE after its clear net falls,
  // then take the reset value until the clear ends. Icarus merges a port with the net it connects,
  // so the outputs are held rather than the clear pin delayed.
  logic       held_ready_apb;
  logic       held_access_req;
  logic       held_ready_fe;
  logic [7:0] held_rd_gray;
  logic       held_clear0;
  logic       held_clear1;
  logic [1:0] held_enable;
  logic [1:0] held_adapt;
  logic [1:0] held_pred_adapt;
  logic [3:0] held_ffe_step;
  logic [3:0] held_dfe_step;
  logic [3:0] held_pred_step;
  logic [3:0] held_alpha;
  logic [7:0] held_on_gain;
  logic [7:0] held_off_gain;
  logic       held_pair_ready;
  logic       held_in_valid;
  logic [8:0] held_wr_ptr;

  always @(negedge dut.u_regs.u_core_ready_sync.rst_n) begin
    if (late[READY_APB]) begin
      held_ready_apb = dut.u_regs.core_ready_apb;
      force dut.u_regs.core_ready_apb = held_ready_apb;
      #(LATE);
      force dut.u_regs.core_ready_apb = 1'b0;
      @(posedge dut.u_regs.u_core_ready_sync.rst_n);
      release dut.u_regs.core_ready_apb;
    end
  end

  always @(negedge dut.u_regs.apb_hs_rst_n) begin
    if (late[ACCESS_REQ]) begin
      held_access_req = dut.u_regs.access_req;
      force dut.u_regs.access_req = held_access_req;
      #(LATE);
      force dut.u_regs.access_req = 1'b0;
      @(posedge dut.u_regs.apb_hs_rst_n);
      release dut.u_regs.access_req;
    end
  end

  always @(negedge dut.u_core_ready_sync.rst_n) begin
    if (late[READY_FE]) begin
      held_ready_fe = dut.core_ready_fe;
      force dut.core_ready_fe = held_ready_fe;
      #(LATE);
      force dut.core_ready_fe = 1'b0;
      @(posedge dut.u_core_ready_sync.rst_n);
      release dut.core_ready_fe;
    end
  end

  always @(negedge dut.u_eb0.u_rd_gray_sync.rst_n) begin
    if (late[RD_GRAY]) begin
      held_rd_gray = dut.u_eb0.rd_gray_fe;
      force dut.u_eb0.rd_gray_fe = held_rd_gray;
      #(LATE);
      force dut.u_eb0.rd_gray_fe = 8'd0;
      @(posedge dut.u_eb0.u_rd_gray_sync.rst_n);
      release dut.u_eb0.rd_gray_fe;
    end
  end

  always @(negedge dut.u_regs.fe_hs_rst_n) begin
    if (late[CLEAR0]) begin
      held_clear0 = dut.u_eb0.overflow_clear;
      force dut.u_eb0.overflow_clear = held_clear0;
      #(LATE);
      force dut.u_eb0.overflow_clear = 1'b0;
      @(posedge dut.u_regs.fe_hs_rst_n);
      release dut.u_eb0.overflow_clear;
    end
  end

  always @(negedge dut.u_regs.fe_hs_rst_n) begin
    if (late[CLEAR1]) begin
      held_clear1 = dut.u_eb1.overflow_clear;
      force dut.u_eb1.overflow_clear = held_clear1;
      #(LATE);
      force dut.u_eb1.overflow_clear = 1'b0;
      @(posedge dut.u_regs.fe_hs_rst_n);
      release dut.u_eb1.overflow_clear;
    end
  end

  always @(negedge dut.u_regs.core_hs_rst_n) begin
    if (late[ENABLE]) begin
      held_enable = dut.cfg_enable;
      force dut.cfg_enable = held_enable;
      #(LATE);
      force dut.cfg_enable = CTRL_RESET[1:0];
      @(posedge dut.u_regs.core_hs_rst_n);
      release dut.cfg_enable;
    end
  end

  always @(negedge dut.u_regs.core_hs_rst_n) begin
    if (late[STEPS]) begin
      held_adapt = dut.cfg_adapt;
      held_pred_adapt = dut.cfg_pred_adapt;
      held_ffe_step = dut.cfg_ffe_step;
      held_dfe_step = dut.cfg_dfe_step;
      held_pred_step = dut.cfg_pred_step;
      force dut.cfg_adapt = held_adapt;
      force dut.cfg_pred_adapt = held_pred_adapt;
      force dut.cfg_ffe_step = held_ffe_step;
      force dut.cfg_dfe_step = held_dfe_step;
      force dut.cfg_pred_step = held_pred_step;
      #(LATE);
      force dut.cfg_adapt = CTRL_RESET[5:4];
      force dut.cfg_pred_adapt = CTRL_RESET[9:8];
      force dut.cfg_ffe_step = STEP_RESET[3:0];
      force dut.cfg_dfe_step = STEP_RESET[7:4];
      force dut.cfg_pred_step = STEP_RESET[11:8];
      @(posedge dut.u_regs.core_hs_rst_n);
      release dut.cfg_adapt;
      release dut.cfg_pred_adapt;
      release dut.cfg_ffe_step;
      release dut.cfg_dfe_step;
      release dut.cfg_pred_step;
    end
  end

  always @(negedge dut.u_regs.core_hs_rst_n) begin
    if (late[ALPHA]) begin
      held_alpha = dut.cfg_alpha;
      force dut.cfg_alpha = held_alpha;
      #(LATE);
      force dut.cfg_alpha = STEP_RESET[19:16];
      @(posedge dut.u_regs.core_hs_rst_n);
      release dut.cfg_alpha;
    end
  end

  always @(negedge dut.u_regs.core_hs_rst_n) begin
    if (late[GAINS]) begin
      held_on_gain = dut.cfg_on_gain;
      held_off_gain = dut.cfg_off_gain;
      force dut.cfg_on_gain = held_on_gain;
      force dut.cfg_off_gain = held_off_gain;
      #(LATE);
      force dut.cfg_on_gain = DETECT_RESET[7:0];
      force dut.cfg_off_gain = DETECT_RESET[15:8];
      @(posedge dut.u_regs.core_hs_rst_n);
      release dut.cfg_on_gain;
      release dut.cfg_off_gain;
    end
  end

  always @(negedge dut.u_eb0.core_flush_n) begin
    if (late[PAIR_READY]) begin
      held_pair_ready = dut.u_eb0.pair_ready;
      force dut.u_eb0.pair_ready = held_pair_ready;
      #(LATE);
      force dut.u_eb0.pair_ready = 1'b0;
      @(posedge dut.u_eb0.core_flush_n);
      release dut.u_eb0.pair_ready;
    end
  end

  always @(negedge dut.u_eb0.fe_rst_n) begin
    if (late[IN_VALID]) begin
      held_in_valid = dut.u_eb0.in_valid;
      force dut.u_eb0.in_valid = held_in_valid;
      #(LATE);
      force dut.u_eb0.in_valid = 1'b0;
      @(posedge dut.u_eb0.fe_rst_n);
      release dut.u_eb0.in_valid;
    end
  end

  always @(negedge dut.u_eb0.fe_flush_n) begin
    if (late[WR_POINTER]) begin
      held_wr_ptr = dut.u_eb0.wr_ptr;
      force dut.u_eb0.wr_ptr = held_wr_ptr;
      #(LATE);
      force dut.u_eb0.wr_ptr = 9'd0;
      @(posedge dut.u_eb0.fe_flush_n);
      release dut.u_eb0.wr_ptr;
    end
  end

  // every case: outside a flush, each sample memory writes the slot that its write pointer names
  always @(posedge clk_fe) begin
    if (dut.u_eb0.write === 1'b1 && dut.u_eb0.fe_flush_n === 1'b1 && dut.u_eb0.u_ram.a_addr !== dut.u_eb0.wr_ptr[7:0]) begin
      scenario_error($sformatf("channel 0 writes slot %0d with the write pointer at %0d", dut.u_eb0.u_ram.a_addr, dut.u_eb0.wr_ptr));
    end
    if (dut.u_eb1.write === 1'b1 && dut.u_eb1.fe_flush_n === 1'b1 && dut.u_eb1.u_ram.a_addr !== dut.u_eb1.wr_ptr[7:0]) begin
      scenario_error($sformatf("channel 1 writes slot %0d with the write pointer at %0d", dut.u_eb1.u_ram.a_addr, dut.u_eb1.wr_ptr));
    end
  end

  // one APB3 transfer
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error);
    int waited;
    @(posedge clk_apb);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    -> access_phase;
    waited = 0;
    do begin
      @(posedge clk_apb);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 200);
    if (apb_pready !== 1'b1) scenario_error($sformatf("no apb_pready for address %h", address));
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb(1'b1, address, data, unused, error);
    if (error !== 1'b0) scenario_error($sformatf("write of %h ended with apb_pslverr", address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb(1'b0, address, '0, data, error);
    if (error !== 1'b0) scenario_error($sformatf("read of %h ended with apb_pslverr", address));
  endtask

  task automatic wait_ready();
    logic [31:0] value;
    logic        error;
    for (int poll = 0; poll < 400; poll++) begin
      apb(1'b0, ADDR_READY, '0, value, error);
      if (value[0] === 1'b1) return;
      repeat (4) @(posedge clk_apb);
    end
    scenario_error("core never ready");
  endtask

  // one pair: I carries the pair's number, Q its phase
  realtime pair_start;

  task automatic send_pair(input int channel, input logic [11:0] number);
    @(posedge clk_fe);
    pair_start = $realtime;
    -> pair_started;
    fe_valid[channel] <= 1'b1;
    if (channel == 0) begin
      fe_i0 <= number;
      fe_q0 <= 12'd0;
    end else begin
      fe_i1 <= number;
      fe_q1 <= 12'd0;
    end
    @(posedge clk_fe);
    if (channel == 0) begin
      fe_q0 <= 12'd1;
    end else begin
      fe_q1 <= 12'd1;
    end
    @(posedge clk_fe);
    fe_valid[channel] <= 1'b0;
  endtask

  // decisions since the last core reset
  int decisions [2];
  int index_errors = 0;

  always @(negedge rst_core_n) begin
    decisions[0] = 0;
    decisions[1] = 0;
  end

  always @(posedge clk_core) begin
    if (dec_valid === 1'b1) begin
      if (dec_index !== 16'(decisions[dec_channel])) begin
        index_errors++;
        $display("RACE NOTE %s %s: dec_index %0d of channel %0d after %0d decisions", case_name, order_name,
                 dec_index, dec_channel, decisions[dec_channel]);
      end
      decisions[dec_channel]++;
    end
  end

  task automatic wait_decisions(input int channel, input int count);
    for (int cycle = 0; cycle < 4000 && decisions[channel] < count; cycle++) begin
      @(posedge clk_core);
    end
    if (decisions[channel] < count) scenario_error($sformatf("%0d of %0d decisions on channel %0d", decisions[channel], count, channel));
  endtask

  // the offsets of one sweep, fine around the edge and coarse over the rest of the period
  realtime offsets [$];

  task automatic make_offsets(input realtime period);
    offsets.delete();
    for (int k = 0; k < FINE_STEPS; k++) begin
      offsets.push_back(-FINE_STEP * FINE_STEPS / 2 + FINE_STEP * (k + 0.5));
    end
    for (realtime coarse = 1.5; coarse < period / 2; coarse += 1.0) begin
      offsets.push_back(-coarse);
      offsets.push_back(coarse);
    end
  endtask

  task automatic start_order(input string name, input int late_bits);
    order_name = name;
    late = late_bits;
    trials = 0;
    failures = 0;
  endtask

  task automatic end_order();
    $display("RACE ORDER %s %s trials %0d failing %0d", case_name, order_name, trials, failures);
    late = 0;
  endtask

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    rst_apb_n = 1'b0;
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_apb_n = 1'b1;
    repeat (4) @(posedge clk_apb);
  endtask

  // a: a SYMBOLS read waits for the core while rst_core_n asserts
  task automatic race_apb(input realtime offset);
    logic [31:0] expected;
    logic [31:0] value;
    logic        error;
    bit          waited;
    realtime     look;

    // the scenario is checked shortly before the reset or the edge, whichever comes first
    look = (offset < -1.0) ? offset - 0.5 : -1.5;
    wait_ready();
    for (int pair = 0; pair < 3; pair++) send_pair(0, 12'(pair + 1));
    wait_decisions(0, 3);
    read_register(ADDR_SYMBOLS, expected);
    if (expected !== 32'd3) scenario_error($sformatf("SYMBOLS reads %h before the race", expected));

    waited = 1'b0;
    fork
      apb(1'b0, ADDR_SYMBOLS, '0, value, error);
      begin
        @(access_phase);
        race_edge = $realtime + 2 * APB_PERIOD;
        #(2 * APB_PERIOD + look);
        waited = dut.u_regs.waiting === 1'b1 && apb_pready === 1'b0;
        #(offset - look);
        rst_core_n = 1'b0;
      end
    join
    if (!waited) scenario_error("the read was not waiting at the race edge");
    #(RESET_LENGTH);
    rst_core_n = 1'b1;

    if (error === 1'b1) begin
      verdict(offset, 1'b1, "pslverr");
    end else begin
      verdict(offset, value === expected, $sformatf("okay data %h", value));
    end
  endtask

  // b: the first sample of a pair meets rst_core_n at the clk_fe edge that takes it
  bit written;

  always @(posedge clk_fe) begin
    if (at_race_edge() && case_name == "b") begin
      written = dut.u_eb0.write === 1'b1 && dut.u_eb0.fe_flush_n === 1'b1;
    end
  end

  task automatic race_buffer(input realtime offset, inout int number);
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    logic [31:0] overflow;
    bit          good;

    wait_ready();
    for (int pair = 0; pair < 3; pair++) begin
      number++;
      send_pair(0, 12'(number));
    end
    wait_decisions(0, 3);
    read_register(ADDR_DROPS, drops_before);

    written = 1'b0;
    fork
      begin
        number++;
        send_pair(0, 12'(number));
      end
      begin
        @(pair_started);
        race_edge = pair_start + 2 * FE_PERIOD;
        #(2 * FE_PERIOD + offset);
        rst_core_n = 1'b0;
      end
    join
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    wait_ready();
    read_register(ADDR_DROPS, drops_after);
    read_register(ADDR_OVERFLOW, overflow);

    good = overflow[0] === 1'b0 && drops_after[15:0] === drops_before[15:0] + 16'(!written);
    verdict(offset, good, $sformatf("%s drops %0d to %0d overflow %0d", written ? "written" : "dropped",
                                    drops_before[15:0], drops_after[15:0], overflow[0]));

    // a flag set by the race is cleared, so the next trial starts clean
    if (overflow[0] !== 1'b0) begin
      write_register(ADDR_OVERFLOW, 32'h1);
      repeat (40) @(posedge clk_apb);
    end
  endtask

  // c: rst_apb_n meets the clk_fe edge that takes the OVERFLOW clear of both channels
  task automatic race_clear(input realtime offset, inout int number);
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    bit          pulse;
    bit          good;
    bit [1:0]    cleared;

    // pairs are dropped while the core is in reset, a different number on each channel
    number++;
    send_pair(0, 12'(number));
    send_pair(1, 12'(number));
    send_pair(1, 12'(number));
    repeat (20) @(posedge clk_apb);
    read_register(ADDR_DROPS, drops_before);
    if (drops_before[15:0] == 16'd0 || drops_before[31:16] == 16'd0) begin
      scenario_error($sformatf("DROPS reads %h before the race", drops_before));
    end

    pulse = 1'b0;
    fork
      write_register(ADDR_OVERFLOW, 32'h3);
      begin
        for (int cycle = 0; cycle < 40 && !pulse; cycle++) begin
          @(posedge clk_fe);
          #0.1;
          pulse = dut.u_regs.overflow_clear === 2'b11;
        end
        race_edge = $realtime - 0.1 + FE_PERIOD;
        #(FE_PERIOD - 0.1 + offset);
        rst_apb_n = 1'b0;
      end
    join
    if (!pulse) scenario_error("no clear pulse");
    #(RESET_LENGTH);
    rst_apb_n = 1'b1;
    repeat (40) @(posedge clk_apb);
    read_register(ADDR_DROPS, drops_after);

    cleared[0] = drops_after[15:0] == 16'd0;
    cleared[1] = drops_after[31:16] == 16'd0;
    good = (cleared[0] || drops_after[15:0] == drops_before[15:0]) && (cleared[1] || drops_after[31:16] == drops_before[31:16])
           && cleared[0] == cleared[1];
    verdict(offset, good, $sformatf("drops %0d %0d to %0d %0d", drops_before[15:0], drops_before[31:16], drops_after[15:0], drops_after[31:16]));
  endtask

  // d: rst_apb_n clears the core configuration copy near a clk_core edge with passes running
  bit checking_copy = 1'b0;
  int mixed_grid = 0;
  int mixed_detect = 0;
  int start_grid = 0;
  int start_detect = 0;

  always @(posedge clk_core) begin
    if (checking_copy) begin
      logic [3:0]  alpha;
      logic [15:0] gains;
      logic [21:0] grid;
      bit          loads;
      loads = dut.u_comb.u_detect.result_valid === 1'b1 || dut.u_comb.u_detect.valid_20 === 1'b1
              || dut.u_comb.u_detect.valid_21 === 1'b1;
      alpha = dut.u_comb.u_detect.cfg_alpha;
      gains = {dut.u_comb.u_detect.cfg_off_gain, dut.u_comb.u_detect.cfg_on_gain};
      if (loads && !((alpha == STEP_RUN[19:16] && gains == DETECT_RUN[15:0])
                     || (alpha == STEP_RESET[19:16] && gains == DETECT_RESET[15:0]))) begin
        mixed_detect++;
        if (mixed_detect + mixed_grid == start_detect + start_grid + 1) $display("RACE NOTE d %s: detect update takes ALPHA %0d with gains %h at %0.3f ns", order_name, alpha, gains, $realtime);
      end
      #0.5;
      grid = {dut.u_seq.grid_enable, dut.u_seq.grid_adapt, dut.u_seq.grid_pred_adapt,
              dut.u_seq.ffe_step_q, dut.u_seq.dfe_step_q, dut.u_seq.pred_step_q};
      if (grid != {CTRL_RUN[1:0], CTRL_RUN[5:4], CTRL_RUN[9:8], STEP_RUN[3:0], STEP_RUN[7:4], STEP_RUN[11:8]}
          && grid != {CTRL_RESET[1:0], CTRL_RESET[5:4], CTRL_RESET[9:8], STEP_RESET[3:0], STEP_RESET[7:4], STEP_RESET[11:8]}) begin
        mixed_grid++;
        if (mixed_detect + mixed_grid == start_detect + start_grid + 1) $display("RACE NOTE d %s: grid takes %h at %0.3f ns", order_name, grid, $realtime);
      end
    end
  end

  bit streaming = 1'b0;

  always begin
    @(posedge clk_fe);
    if (streaming) begin
      fork
        send_pair(0, 12'($urandom));
        send_pair(1, 12'($urandom));
      join
      repeat (13) @(posedge clk_fe);
    end
  end

  task automatic configure();
    write_register(ADDR_CTRL, CTRL_RUN);
    write_register(ADDR_STEP, STEP_RUN);
    write_register(ADDR_DETECT, DETECT_RUN);
    // every copy lands and the grid takes it
    #1000;
  endtask

  task automatic race_copy(input realtime offset, input bit at_detect);
    // race edge: a grid edge, or the edge at which the detect smooths Sr and starts its product
    do begin
      @(posedge clk_core);
    end while (at_detect ? dut.u_comb.u_detect.valid_20 !== 1'b1
                         : !(dut.u_seq.state == 2'd3 && dut.u_seq.phase == 4'(dut.u_seq.PERIOD - 2)));
    race_edge = $realtime + CORE_PERIOD;
    start_grid = mixed_grid;
    start_detect = mixed_detect;
    checking_copy = 1'b1;
    #(CORE_PERIOD + offset);
    rst_apb_n = 1'b0;
    #(RESET_LENGTH);
    checking_copy = 1'b0;
    rst_apb_n = 1'b1;
    verdict(offset, mixed_grid == start_grid && mixed_detect == start_detect,
            $sformatf("mixed grid %0d detect %0d", mixed_grid - start_grid, mixed_detect - start_detect));
    repeat (4) @(posedge clk_apb);
    configure();
  endtask

  // e: rst_fe_n meets the pass decision of a waiting pair
  bit      race_decided;
  bit      race_pop;
  logic [23:0] words [$];

  always @(posedge clk_core) begin
    if (dut.rd_valid[0] === 1'b1) words.push_back(dut.rd_sample0);
  end

  always @(posedge clk_core) begin
    if (at_race_edge() && case_name == "e") begin
      #0.1;
      race_decided = dut.read_slot_valid === 1'b1 && dut.read_slot_channel === 1'b0;
      race_pop = dut.pop[0] === 1'b1;
    end
  end

  task automatic race_decision(input realtime offset, inout int number);
    int          first;
    int          waiting;
    int          last;
    logic [31:0] symbols;
    logic [23:0] word;
    bit          ready;
    bit          good;
    string       outcome;
    realtime     look;

    look = (offset < -1.0) ? offset - 0.5 : -1.5;
    number++;
    first = number;
    number++;
    waiting = number;
    words.delete();
    fork
      begin
        send_pair(0, 12'(first));
        send_pair(0, 12'(waiting));
      end
      begin
        // the first pair's pop, then its channel waits one grid position
        do begin
          @(posedge clk_core);
          #0.1;
        end while (dut.pop[0] !== 1'b1);
        race_edge = $realtime - 0.1 + 2 * dut.u_seq.PERIOD * CORE_PERIOD;
        #(2 * dut.u_seq.PERIOD * CORE_PERIOD - 0.1 + look);
        ready = dut.pair_ready[0] === 1'b1 && dut.u_seq.phase == 4'(dut.u_seq.PERIOD - 3);
        #(offset - look);
        rst_fe_n = 1'b0;
      end
    join
    if (!ready) scenario_error("no pair waiting at the decision edge");
    #(RESET_LENGTH);
    rst_fe_n = 1'b1;
    repeat (3) @(posedge clk_fe);

    // a pair after the flush shows that the pointers and the symbol count go on
    number++;
    last = number;
    send_pair(0, 12'(last));
    repeat (100) @(posedge clk_core);
    read_register(ADDR_SYMBOLS, symbols);

    good = race_pop == race_decided && symbols[15:0] == 16'(decisions[0]) && index_errors == 0;
    outcome = race_decided ? "decided" : "not decided";
    if (race_decided) begin
      good &= words.size() == 6 && words[2] == {12'(waiting), 12'd0} && words[3] == {12'(waiting), 12'd1};
    end else begin
      good &= words.size() == 4;
    end
    if (words.size() >= 4) begin
      good &= words[0] == {12'(first), 12'd0} && words[1] == {12'(first), 12'd1};
      good &= words[words.size() - 2] == {12'(last), 12'd0} && words[words.size() - 1] == {12'(last), 12'd1};
    end
    outcome = {outcome, $sformatf(" pop %0d words", race_pop)};
    foreach (words[w]) begin
      word = words[w];
      outcome = {outcome, $sformatf(" %0d.%0d", word[23:12], word[11:0])};
    end
    outcome = {outcome, $sformatf(" symbols %0d decisions %0d", symbols[15:0], decisions[0])};
    verdict(offset, good, outcome);
    index_errors = 0;
  endtask

  // f: rst_fe_n meets the clk_fe edge that writes a pair's first sample; no other word of the
  // sample memory may change, since any other slot can hold a stored pair
  logic [31:0] memory_before [256];
  int          write_slot;

  task automatic race_write(input realtime offset, inout int number);
    int      changed;
    int      base;
    string   outcome;
    realtime look;

    look = (offset < -1.0) ? offset - 0.5 : -1.5;
    wait_ready();
    base = decisions[0];
    // three stored pairs ahead of the race pair: slots 0 to 5 after the flush of the last trial
    for (int pair = 0; pair < 3; pair++) begin
      number++;
      send_pair(0, 12'(number));
    end
    wait_decisions(0, base + 3);
    fork
      begin
        number++;
        send_pair(0, 12'(number));
      end
      begin
        @(pair_started);
        race_edge = pair_start + 2 * FE_PERIOD;
        #(2 * FE_PERIOD + look);
        foreach (memory_before[slot]) memory_before[slot] = dut.u_eb0.u_ram.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[slot];
        write_slot = dut.u_eb0.wr_ptr[7:0];
        if (dut.u_eb0.in_valid !== 1'b1 || dut.u_eb0.in_phase !== 1'b0 || write_slot != 6) begin
          scenario_error($sformatf("no first sample for slot 6 before the race edge (slot %0d)", write_slot));
        end
        #(offset - look);
        rst_fe_n = 1'b0;
      end
    join
    #(RESET_LENGTH);
    rst_fe_n = 1'b1;
    repeat (4) @(posedge clk_fe);

    changed = 0;
    outcome = "";
    foreach (memory_before[slot]) begin
      if (slot != write_slot && dut.u_eb0.u_ram.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[slot] !== memory_before[slot]) begin
        changed++;
        outcome = {outcome, $sformatf(" slot %0d %h to %h", slot, memory_before[slot],
                                      dut.u_eb0.u_ram.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[slot])};
      end
    end
    verdict(offset, changed == 0, $sformatf("%0d other words changed%s", changed, outcome));
  endtask

  initial begin
    int number;

    if (!$value$plusargs("case=%s", case_name)) case_name = "a";
    number = 0;
    power_up();

    if (case_name == "a") begin
      write_register(ADDR_CTRL, 32'h0005_0001);
      make_offsets(APB_PERIOD);
      start_order("ready_late", 1 << READY_APB);
      foreach (offsets[o]) race_apb(offsets[o]);
      end_order();
      start_order("request_late", 1 << ACCESS_REQ);
      foreach (offsets[o]) race_apb(offsets[o]);
      end_order();
    end else if (case_name == "b") begin
      write_register(ADDR_CTRL, 32'h0005_0001);
      make_offsets(FE_PERIOD);
      start_order("ready_late", 1 << READY_FE);
      foreach (offsets[o]) race_buffer(offsets[o], number);
      end_order();
      start_order("pointer_late", 1 << RD_GRAY);
      foreach (offsets[o]) race_buffer(offsets[o], number);
      end_order();
      start_order("both_late", (1 << READY_FE) | (1 << RD_GRAY));
      foreach (offsets[o]) race_buffer(offsets[o], number);
      end_order();
    end else if (case_name == "c") begin
      rst_core_n = 1'b0;
      make_offsets(FE_PERIOD);
      start_order("channel0_late", 1 << CLEAR0);
      foreach (offsets[o]) race_clear(offsets[o], number);
      end_order();
      start_order("channel1_late", 1 << CLEAR1);
      foreach (offsets[o]) race_clear(offsets[o], number);
      end_order();
    end else if (case_name == "d") begin
      configure();
      wait_ready();
      streaming = 1'b1;
      #2000;
      make_offsets(CORE_PERIOD);
      start_order("enable_late", 1 << ENABLE);
      foreach (offsets[o]) race_copy(offsets[o], 1'b0);
      end_order();
      start_order("steps_late", 1 << STEPS);
      foreach (offsets[o]) race_copy(offsets[o], 1'b0);
      end_order();
      start_order("alpha_late", 1 << ALPHA);
      foreach (offsets[o]) race_copy(offsets[o], 1'b1);
      end_order();
      start_order("gains_late", 1 << GAINS);
      foreach (offsets[o]) race_copy(offsets[o], 1'b1);
      end_order();
      streaming = 1'b0;
    end else if (case_name == "e") begin
      write_register(ADDR_CTRL, 32'h0005_0001);
      wait_ready();
      make_offsets(CORE_PERIOD);
      start_order("pair_ready_late", 1 << PAIR_READY);
      foreach (offsets[o]) race_decision(offsets[o], number);
      end_order();
    end else if (case_name == "f") begin
      write_register(ADDR_CTRL, 32'h0005_0001);
      make_offsets(FE_PERIOD);
      start_order("valid_late", 1 << IN_VALID);
      foreach (offsets[o]) race_write(offsets[o], number);
      end_order();
      start_order("pointer_late", 1 << WR_POINTER);
      foreach (offsets[o]) race_write(offsets[o], number);
      end_order();
    end else begin
      scenario_error("unknown case");
    end

    $display("RACE DONE %s errors %0d", case_name, errors);
    $finish;
  end

endmodule
