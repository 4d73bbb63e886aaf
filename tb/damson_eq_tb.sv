module damson_eq_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PASS_CYCLES = 10;
  // from the edge that begins a pass's cycle -2 to the monitor's edge that sees its dec_valid
  localparam int DECISION_EDGES = 23;
  localparam int MAX_SAMPLES = 8192;
  localparam int MAX_SYMBOLS = 4096;
  localparam int MAX_WORDS = 64;
  localparam int MAX_SEGMENTS = 8;
  localparam int BUFFER_PAIRS = 128;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STEP = 12'h008;
  localparam logic [11:0] ADDR_DETECT = 12'h00C;
  localparam logic [11:0] ADDR_READY = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_SYMBOLS = 12'h018;
  localparam logic [11:0] ADDR_OVERFLOW = 12'h020;
  localparam logic [11:0] ADDR_DROPS = 12'h024;
  localparam logic [11:0] ADDR_WIN_ADDR = 12'h040;
  localparam logic [11:0] ADDR_WIN_WDATA_I = 12'h044;
  localparam logic [11:0] ADDR_WIN_WDATA_Q = 12'h048;
  localparam logic [11:0] ADDR_WIN_CMD = 12'h04C;
  localparam logic [11:0] ADDR_WIN_RDATA_I = 12'h050;
  localparam logic [11:0] ADDR_WIN_RDATA_Q = 12'h054;

  localparam logic [31:0] RESET_ID = 32'hDA5E_0104;
  localparam logic [31:0] RESET_CTRL = 32'h0005_0000;
  localparam logic [31:0] RESET_STEP = 32'h0005_0F88;
  localparam logic [31:0] RESET_DETECT = 32'h0000_1820;
  localparam logic [31:0] MAIN_TAP_WORD = 32'h4000_0000;

  localparam int MONITOR_OFF = 0;
  localparam int MONITOR_FORBID = 1;
  localparam int MONITOR_MODEL = 2;
  localparam int MONITOR_IDENTITY = 3;

  logic clk_core = 1'b0;
  logic clk_fe = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fe_n = 1'b0;
  logic rst_apb_n = 1'b0;
  logic [1:0] fe_valid = 2'b00;
  logic [11:0] fe_i0 = '0;
  logic [11:0] fe_q0 = '0;
  logic [11:0] fe_i1 = '0;
  logic [11:0] fe_q1 = '0;
  logic dec_valid;
  logic dec_channel;
  logic [15:0] dec_index;
  logic [9:0] dec_soft_i;
  logic [9:0] dec_soft_q;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  damson_eq dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fe(clk_fe),
    .rst_fe_n(rst_fe_n),
    .clk_apb(clk_apb),
    .rst_apb_n(rst_apb_n),
    .fe_valid(fe_valid),
    .fe_i0(fe_i0),
    .fe_q0(fe_q0),
    .fe_i1(fe_i1),
    .fe_q1(fe_q1),
    .dec_valid(dec_valid),
    .dec_channel(dec_channel),
    .dec_index(dec_index),
    .dec_soft_i(dec_soft_i),
    .dec_soft_q(dec_soft_q),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options

  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 7.142;
  bit finished = 1'b0;
  int unsigned random_state = 32'h1234_5678;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.142;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'h55);
  end

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // clocks with unrelated phases

  initial begin
    #(0.5 + 0.37 * (seed % 5));
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(1.9 + 0.61 * (seed % 7));
    forever #5.0 clk_fe = ~clk_fe;
  end

  // clk_apb stops low while apb_clock_run is 0
  bit apb_clock_run = 1'b1;

  initial begin
    #(3.3 + 1.13 * (seed % 11));
    forever #10.0 clk_apb = apb_clock_run ? ~clk_apb : 1'b0;
  end

  // edge counts, for timing against the pass grid and the synchronizers
  longint core_edges = 0;
  longint fe_edges = 0;
  longint decision_edge [2];

  always @(posedge clk_core) begin
    core_edges++;
    if (dec_valid === 1'b1)
      decision_edge[int'(dec_channel)] = core_edges;
  end

  // end of a run

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endtask

  task automatic note(input string text);
    if (!finished)
      $display("%s", text);
  endtask

  real watchdog_us = 3000.0;

  initial begin
    #1;
    if (test_name == "regs")
      watchdog_us = 300.0;
    else if (test_name == "workload" || test_name == "cw" || test_name == "impulse" || test_name == "idle")
      watchdog_us = 900.0;
    else if (test_name == "overflow")
      watchdog_us = 3000.0;
    else
      watchdog_us = 1500.0;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
  end

  // arithmetic of the specification

  function automatic longint saturate(longint value, int width);
    longint high;
    longint low;
    high = (longint'(1) <<< (width - 1)) - 1;
    low = -(longint'(1) <<< (width - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint round_shift(longint value, int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  // soft value of one axis when only one lane tap (word) is nonzero
  function automatic int single_tap_soft(logic [31:0] word, logic [11:0] operand);
    longint coefficient;
    longint product;
    longint lane_sum;
    longint slicer_input;
    coefficient = saturate(round_shift(longint'($signed(word)), 16), 16);
    product = coefficient * longint'($signed(operand));
    lane_sum = saturate(round_shift(product, 10), 20);
    slicer_input = saturate(lane_sum, 16);
    return int'(saturate(round_shift(slicer_input, 5), 10));
  endfunction

  function automatic int signed10(logic [9:0] value);
    return int'($signed(value));
  endfunction

  // tap window address of an FFE tap, LANES = 4
  function automatic logic [11:0] ffe_window_address(int channel, int tap);
    int lane;
    int slot;
    lane = tap / 3;
    slot = 8 - (tap - 3 * lane);
    return 12'((channel << 8) | (lane << 4) | slot);
  endfunction

  // identity stream: each sample names its pair and phase

  function automatic logic [23:0] identity_sample(int pair, int phase);
    int low;
    int high;
    logic [11:0] sample_i;
    logic [11:0] sample_q;
    low = pair % 512;
    high = pair / 512;
    sample_i = 12'(2 * (low - 256));
    sample_q = 12'(2 * ((phase != 0) ? (200 + high) : (-200 + high)));
    return {sample_i, sample_q};
  endfunction

  function automatic logic [23:0] junk_sample();
    logic [11:0] sample_i;
    sample_i = 12'(2 * random_range(-500, 500));
    return {sample_i, 12'h000};
  endfunction

  // case data

  string case_dir;
  logic [24:0] samples0 [0:MAX_SAMPLES-1];
  logic [24:0] samples1 [0:MAX_SAMPLES-1];
  logic [20:0] expect0 [0:MAX_SYMBOLS-1];
  logic [20:0] expect1 [0:MAX_SYMBOLS-1];
  logic [1:0] detect0 [0:MAX_SYMBOLS-1];
  logic [1:0] detect1 [0:MAX_SYMBOLS-1];
  logic [44:0] splice0 [0:MAX_SEGMENTS-1];
  logic [44:0] splice1 [0:MAX_SEGMENTS-1];
  logic [32:0] config_words [0:3];
  logic [72:0] image_words [0:MAX_WORDS-1];
  int sample_count [2];
  int expect_count [2];
  int segment_count [2];
  bit have_channel [2];
  int image_count;
  logic [31:0] case_ctrl;
  logic [31:0] case_step;
  logic [31:0] case_detect;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_config(input string folder);
    string path;
    path = {folder, "/config.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("missing case file %s", path));
      return;
    end
    for (int k = 0; k < 4; k++)
      config_words[k] = {1'b1, 32'h0};
    $readmemh(path, config_words);
    if (config_words[0][32] || config_words[1][32] || config_words[2][32])
      fail($sformatf("%s does not hold three register values", path));
    case_ctrl = config_words[0][31:0];
    case_step = config_words[1][31:0];
    case_detect = config_words[2][31:0];
  endtask

  task automatic load_channel(input string folder, input int channel, input bit spliced);
    string path;
    path = $sformatf("%s/ch%0d_samples.hex", folder, channel);
    have_channel[channel] = file_exists(path);
    sample_count[channel] = 0;
    expect_count[channel] = 0;
    segment_count[channel] = 0;
    if (!have_channel[channel])
      return;
    for (int k = 0; k < MAX_SAMPLES; k++) begin
      if (channel == 0)
        samples0[k] = {1'b1, 24'h0};
      else
        samples1[k] = {1'b1, 24'h0};
    end
    for (int k = 0; k < MAX_SYMBOLS; k++) begin
      if (channel == 0) begin
        expect0[k] = {1'b1, 20'h0};
        detect0[k] = 2'b10;
      end else begin
        expect1[k] = {1'b1, 20'h0};
        detect1[k] = 2'b10;
      end
    end
    if (channel == 0)
      $readmemh(path, samples0);
    else
      $readmemh(path, samples1);
    path = $sformatf("%s/ch%0d_expect.hex", folder, channel);
    if (!file_exists(path)) begin
      fail($sformatf("missing case file %s", path));
      return;
    end
    if (channel == 0)
      $readmemh(path, expect0);
    else
      $readmemh(path, expect1);
    path = $sformatf("%s/ch%0d_detect.hex", folder, channel);
    if (!file_exists(path)) begin
      fail($sformatf("missing case file %s", path));
      return;
    end
    if (channel == 0)
      $readmemh(path, detect0);
    else
      $readmemh(path, detect1);
    while (sample_count[channel] < MAX_SAMPLES && !sample_absent(channel, sample_count[channel]))
      sample_count[channel]++;
    while (expect_count[channel] < MAX_SYMBOLS && !expect_absent(channel, expect_count[channel]))
      expect_count[channel]++;
    if (sample_count[channel] == 0 || expect_count[channel] == 0)
      fail($sformatf("case %s channel %0d has no samples or no decisions", folder, channel));
    if (spliced) begin
      path = $sformatf("%s/ch%0d_splice.hex", folder, channel);
      if (!file_exists(path)) begin
        fail($sformatf("missing case file %s", path));
        return;
      end
      for (int k = 0; k < MAX_SEGMENTS; k++) begin
        if (channel == 0)
          splice0[k] = {1'b1, 44'h0};
        else
          splice1[k] = {1'b1, 44'h0};
      end
      if (channel == 0)
        $readmemh(path, splice0);
      else
        $readmemh(path, splice1);
      while (segment_count[channel] < MAX_SEGMENTS && !splice_absent(channel, segment_count[channel]))
        segment_count[channel]++;
    end else if (expect_count[channel] != sample_count[channel] / 2) begin
      fail($sformatf("case %s channel %0d: %0d decisions for %0d samples", folder, channel,
                     expect_count[channel], sample_count[channel]));
    end
  endtask

  task automatic load_case(input string name, input bit spliced);
    case_dir = {case_root(), "/", name};
    load_config(case_dir);
    load_channel(case_dir, 0, spliced);
    load_channel(case_dir, 1, spliced);
    note($sformatf("case %s: channel 0 %0d samples %0d decisions, channel 1 %0d samples %0d decisions",
                   name, sample_count[0], expect_count[0], sample_count[1], expect_count[1]));
  endtask

  task automatic load_image(input string path);
    if (!file_exists(path)) begin
      fail($sformatf("missing case file %s", path));
      return;
    end
    for (int k = 0; k < MAX_WORDS; k++)
      image_words[k] = {1'b1, 72'h0};
    $readmemh(path, image_words);
    image_count = 0;
    while (image_count < MAX_WORDS && !image_words[image_count][72])
      image_count++;
    if (image_count == 0)
      fail($sformatf("%s holds no words", path));
  endtask

  function automatic logic [24:0] sample_word(int channel, int index);
    return (channel == 0) ? samples0[index] : samples1[index];
  endfunction

  function automatic bit sample_absent(int channel, int index);
    logic [24:0] word;
    word = sample_word(channel, index);
    return word[24];
  endfunction

  function automatic logic [23:0] sample_value(int channel, int index);
    logic [24:0] word;
    word = sample_word(channel, index);
    return word[23:0];
  endfunction

  function automatic bit expect_absent(int channel, int index);
    logic [20:0] word;
    word = expect_word(channel, index);
    return word[20];
  endfunction

  function automatic bit splice_absent(int channel, int index);
    logic [44:0] word;
    word = splice_word(channel, index);
    return word[44];
  endfunction

  function automatic logic [20:0] expect_word(int channel, int index);
    return (channel == 0) ? expect0[index] : expect1[index];
  endfunction

  function automatic logic [1:0] detect_word(int channel, int index);
    return (channel == 0) ? detect0[index] : detect1[index];
  endfunction

  function automatic logic [44:0] splice_word(int channel, int index);
    return (channel == 0) ? splice0[index] : splice1[index];
  endfunction

  // sample sources, one per channel

  logic [23:0] queue0 [$];
  logic [23:0] queue1 [$];
  int rate [2];
  int accumulator [2];
  int burst [2];
  int junk_pending [2];
  bit identity_source [2];
  int identity_sample_next [2];
  int presented [2];

  function automatic int rate_for(real factor);
    return int'(factor * 10000.0 / core_period);
  endfunction

  task automatic push_samples(input int channel, input int first, input int count);
    for (int k = first; k < first + count; k++) begin
      if (k >= sample_count[channel])
        fail($sformatf("case %s channel %0d has no sample %0d", case_dir, channel, k));
      if (channel == 0)
        queue0.push_back(samples0[k][23:0]);
      else
        queue1.push_back(samples1[k][23:0]);
    end
  endtask

  function automatic int queue_size(int channel);
    return (channel == 0) ? queue0.size() : queue1.size();
  endfunction

  task automatic clear_source(input int channel);
    if (channel == 0)
      queue0.delete();
    else
      queue1.delete();
    rate[channel] = 0;
    burst[channel] = 0;
    junk_pending[channel] = 0;
  endtask

  longint taken_edge [2];

  realtime last_fe_time;

  always @(posedge clk_fe) begin
    logic [1:0] valid;
    logic [23:0] value [2];
    fe_edges++;
    last_fe_time = $realtime;
    for (int channel = 0; channel < 2; channel++) begin
      bit send;
      bit available;
      int unsigned noise;
      send = 1'b0;
      noise = random_next();
      value[channel] = noise[23:0];
      available = identity_source[channel] || queue_size(channel) > 0;
      if (junk_pending[channel] > 0) begin
        send = 1'b1;
        junk_pending[channel]--;
        value[channel] = junk_sample();
      end else if (available) begin
        if (burst[channel] > 0) begin
          send = 1'b1;
          burst[channel]--;
        end else if (rate[channel] > 0) begin
          accumulator[channel] += rate[channel];
          if (accumulator[channel] >= 10000) begin
            accumulator[channel] -= 10000;
            send = 1'b1;
          end
        end
        if (send && identity_source[channel]) begin
          value[channel] = identity_sample(identity_sample_next[channel] / 2, identity_sample_next[channel] % 2);
          identity_sample_next[channel]++;
        end else if (send && channel == 0) begin
          value[channel] = queue0.pop_front();
        end else if (send) begin
          value[channel] = queue1.pop_front();
        end
      end
      valid[channel] = send;
      if (send) begin
        presented[channel]++;
        taken_edge[channel] = fe_edges + 1;
      end
    end
    fe_valid <= valid;
    fe_i0 <= value[0][23:12];
    fe_q0 <= value[0][11:0];
    fe_i1 <= value[1][23:12];
    fe_q1 <= value[1][11:0];
  end

  // returns just after the edge at which the feeder presented a new sample
  task automatic wait_presentation(input int channel, input int previous);
    #0.1;
    while (presented[channel] == previous) begin
      @(posedge clk_fe);
      #0.1;
    end
  endtask

  task automatic wait_sample_count(input int channel, input int count);
    while (presented[channel] < count)
      @(posedge clk_fe);
  endtask

  task automatic wait_identity_sample(input int channel, input int count);
    while (identity_sample_next[channel] < count)
      @(posedge clk_fe);
  endtask

  task automatic wait_access_phase();
    #0.1;
    while (!(apb_psel === 1'b1 && apb_penable === 1'b1)) begin
      @(posedge clk_apb);
      #0.1;
    end
  endtask

  // resumes the identity stream at a pair boundary
  task automatic identity_align(input int channel);
    if (identity_sample_next[channel] % 2 != 0)
      identity_sample_next[channel]++;
  endtask

  // wait until every queued sample of both channels has been captured
  task automatic wait_queues_empty(input real limit_us);
    realtime start;
    start = $realtime;
    while (queue_size(0) > 0 || queue_size(1) > 0) begin
      @(posedge clk_fe);
      if ($realtime - start > limit_us * 1000.0)
        fail($sformatf("sample queues not empty after %0.1f us", limit_us));
    end
    @(posedge clk_fe);
    #0.2;
  endtask

  // decision monitor

  int monitor_mode [2];
  int expect_position [2];
  int expect_limit [2];
  int next_index [2];
  int decisions_seen [2];
  bit forbid [2];
  int main_tap;
  int identity_lag;
  int identity_next_pair [2];
  int identity_missing [2];
  bit identity_gaps [2];
  int identity_gap_low [2];
  int identity_gap_high [2];
  logic [31:0] identity_word [2];
  logic [31:0] identity_pending_word [2];
  bit identity_pending [2];
  bit identity_fresh [2];
  int identity_switches [2];
  realtime decision_time0 [0:MAX_SYMBOLS-1];
  logic [19:0] observed0 [0:MAX_SYMBOLS-1];
  logic [19:0] observed1 [0:MAX_SYMBOLS-1];
  bit hold_valid = 1'b0;
  logic [37:0] hold_value;

  task automatic monitor_model(input int channel, input int first, input int limit);
    monitor_mode[channel] = MONITOR_MODEL;
    expect_position[channel] = first;
    expect_limit[channel] = limit;
  endtask

  task automatic monitor_identity(input int channel);
    monitor_mode[channel] = MONITOR_IDENTITY;
    identity_next_pair[channel] = 0;
    identity_missing[channel] = 0;
    identity_gaps[channel] = 1'b0;
    identity_word[channel] = MAIN_TAP_WORD;
    identity_pending[channel] = 1'b0;
    identity_fresh[channel] = 1'b1;
    identity_switches[channel] = 0;
  endtask

  // core reset as seen by the monitor: indices restart, rings read zero
  task automatic monitor_core_reset();
    for (int channel = 0; channel < 2; channel++) begin
      next_index[channel] = 0;
      identity_fresh[channel] = 1'b1;
    end
    hold_valid = 1'b0;
  endtask

  task automatic check_model(input int channel, input int index, input logic [9:0] soft_i, input logic [9:0] soft_q);
    logic [20:0] expected;
    if (expect_position[channel] >= expect_limit[channel]) begin
      note($sformatf("channel %0d: decision index %0d (soft %0d, %0d) beyond the %0d expected in this segment",
               channel, index, signed10(soft_i), signed10(soft_q), expect_limit[channel]));
      fail($sformatf("channel %0d: unexpected decision at index %0d", channel, index));
      return;
    end
    expected = expect_word(channel, expect_position[channel]);
    if (channel == 0) begin
      decision_time0[expect_position[channel]] = $realtime;
      observed0[expect_position[channel]] = {soft_i, soft_q};
    end else begin
      observed1[expect_position[channel]] = {soft_i, soft_q};
    end
    if (expected[19:0] !== {soft_i, soft_q}) begin
      note($sformatf("channel %0d: first mismatch at index %0d (expect line %0d): soft %0d, %0d, expected %0d, %0d",
               channel, index, expect_position[channel], signed10(soft_i), signed10(soft_q),
               signed10(expected[19:10]), signed10(expected[9:0])));
      fail($sformatf("channel %0d mismatch at index %0d", channel, index));
      return;
    end
    expect_position[channel]++;
  endtask

  task automatic check_identity(input int channel, input int index, input logic [9:0] soft_i, input logic [9:0] soft_q);
    int phase;
    int pair;
    int value_i;
    int value_q;
    logic [23:0] sample;
    bit matched;
    phase = (main_tap + 1) % 2;
    value_i = signed10(soft_i);
    value_q = signed10(soft_q);
    if (identity_fresh[channel] && index < identity_lag) begin
      if (value_i != 0 || value_q != 0)
        fail($sformatf("channel %0d: index %0d soft %0d, %0d where the zeroed sample ring gives 0, 0",
                       channel, index, value_i, value_q));
      return;
    end
    identity_fresh[channel] = 1'b0;
    if (identity_gaps[channel]) begin
      int low;
      int high;
      int found_phase;
      low = value_i + 256;
      if (value_q >= -200 && value_q <= -140) begin
        found_phase = 0;
        high = value_q + 200;
      end else if (value_q >= 200 && value_q <= 260) begin
        found_phase = 1;
        high = value_q - 200;
      end else begin
        fail($sformatf("channel %0d: index %0d soft %0d, %0d is no sample of the stream (dropped or foreign sample used)",
                       channel, index, value_i, value_q));
        return;
      end
      if (found_phase != phase) begin
        fail($sformatf("channel %0d: index %0d carries a phase-%0d sample where phase %0d is due (pairing lost)",
                       channel, index, found_phase, phase));
        return;
      end
      pair = high * 512 + low;
      if (pair < identity_next_pair[channel]) begin
        fail($sformatf("channel %0d: index %0d carries pair %0d after pair %0d (order lost)",
                       channel, index, pair, identity_next_pair[channel] - 1));
        return;
      end
      for (int missing = identity_next_pair[channel]; missing < pair; missing++) begin
        if (missing < identity_gap_low[channel] || missing > identity_gap_high[channel])
          fail($sformatf("channel %0d: pair %0d lost outside the window %0d to %0d where losses are documented",
                         channel, missing, identity_gap_low[channel], identity_gap_high[channel]));
      end
      identity_missing[channel] += pair - identity_next_pair[channel];
    end else begin
      pair = identity_next_pair[channel];
    end
    sample = identity_sample(pair, phase);
    matched = single_tap_soft(identity_word[channel], sample[23:12]) == value_i
              && single_tap_soft(identity_word[channel], sample[11:0]) == value_q;
    if (!matched && identity_pending[channel]) begin
      if (single_tap_soft(identity_pending_word[channel], sample[23:12]) == value_i
          && single_tap_soft(identity_pending_word[channel], sample[11:0]) == value_q) begin
        matched = 1'b1;
        identity_word[channel] = identity_pending_word[channel];
        identity_pending[channel] = 1'b0;
        identity_switches[channel]++;
      end
    end
    if (!matched) begin
      note($sformatf("channel %0d: first mismatch at index %0d: soft %0d, %0d, expected %0d, %0d (pair %0d, tap word %08h)",
               channel, index, value_i, value_q, single_tap_soft(identity_word[channel], sample[23:12]),
               single_tap_soft(identity_word[channel], sample[11:0]), pair, identity_word[channel]));
      fail($sformatf("channel %0d mismatch at index %0d", channel, index));
    end
    identity_next_pair[channel] = pair + 1;
  endtask

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1 && !finished) begin
      if ((^dec_valid) === 1'bx)
        fail("dec_valid is unknown after reset");
      if (dec_valid === 1'b1) begin
        int channel;
        if ((^{dec_channel, dec_index, dec_soft_i, dec_soft_q}) === 1'bx)
          fail("dec_* unknown while dec_valid is 1");
        channel = int'(dec_channel);
        decisions_seen[channel]++;
        hold_valid = 1'b1;
        hold_value = {dec_channel, dec_index, dec_soft_i, dec_soft_q};
        if (forbid[channel])
          fail($sformatf("channel %0d: decision index %0d while none may leave", channel, dec_index));
        if (monitor_mode[channel] != MONITOR_OFF) begin
          if (monitor_mode[channel] == MONITOR_FORBID)
            fail($sformatf("channel %0d: decision index %0d on a channel without samples", channel, dec_index));
          if (int'(dec_index) != (next_index[channel] & 16'hFFFF))
            fail($sformatf("channel %0d: decision index %0d where %0d is due", channel, dec_index,
                           next_index[channel] & 16'hFFFF));
          if (monitor_mode[channel] == MONITOR_MODEL)
            check_model(channel, int'(dec_index), dec_soft_i, dec_soft_q);
          else
            check_identity(channel, int'(dec_index), dec_soft_i, dec_soft_q);
        end
        next_index[channel] = int'(dec_index) + 1;
      end else if (hold_valid && hold_value !== {dec_channel, dec_index, dec_soft_i, dec_soft_q}) begin
        fail("dec_* changed while dec_valid was 0");
      end
    end
  end

  task automatic wait_decisions(input int channel, input int count, input real limit_us);
    realtime start;
    start = $realtime;
    while (expect_position[channel] < count) begin
      @(posedge clk_core);
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("channel %0d: %0d of %0d expected decisions within %0.1f us", channel,
                       expect_position[channel], count, limit_us));
      end
    end
  endtask

  task automatic wait_identity_pairs(input int channel, input int pairs, input real limit_us);
    realtime start;
    start = $realtime;
    while (identity_next_pair[channel] < pairs) begin
      @(posedge clk_core);
      if ($realtime - start > limit_us * 1000.0)
        fail($sformatf("channel %0d: stream stopped at pair %0d, pair %0d not seen within %0.1f us", channel,
                       identity_next_pair[channel], pairs, limit_us));
    end
  endtask

  // every fed pair has left but the last identity_lag, which sit in the ring
  task automatic identity_tail(input int channel, input real limit_us);
    int fed_pairs;
    identity_source[channel] = 1'b0;
    fed_pairs = identity_sample_next[channel] / 2;
    wait_identity_pairs(channel, fed_pairs - identity_lag, limit_us);
    repeat (20 * PASS_CYCLES) @(posedge clk_core);
    if (identity_next_pair[channel] != fed_pairs - identity_lag)
      fail($sformatf("channel %0d: %0d pairs fed, stream shows pair %0d next, expected %0d", channel, fed_pairs,
                     identity_next_pair[channel], fed_pairs - identity_lag));
  endtask

  // APB master

  bit apb_abort = 1'b0;

  // core and front-end edge counts at the clk_apb edge at which apb_pready rose (W) and at the
  // edge that completed the transfer (E)
  longint apb_rise_core_edge;
  longint apb_rise_fe_edge;
  longint apb_end_core_edge;
  longint apb_end_fe_edge;
  // core edge count at the clk_apb edge that begins the access phase
  longint apb_access_core_edge;
  realtime last_apb_time;

  always @(posedge clk_apb)
    last_apb_time = $realtime;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input bit wait_edge, output logic [31:0] read_data, output bit error,
                            output int waits);
    if (wait_edge)
      @(posedge clk_apb);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : random_next();
    @(posedge clk_apb);
    apb_penable <= 1'b1;
    apb_access_core_edge = core_edges;
    waits = 0;
    read_data = '0;
    error = 1'b0;
    forever begin
      apb_rise_core_edge = core_edges;
      apb_rise_fe_edge = fe_edges;
      @(posedge clk_apb);
      apb_end_core_edge = core_edges;
      apb_end_fe_edge = fe_edges;
      if (apb_abort) begin
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        error = 1'b1;
        return;
      end
      if ((^apb_pready) === 1'bx)
        fail($sformatf("apb_pready unknown during an access to 0x%03h", address));
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > 400)
        fail($sformatf("APB %s of 0x%03h: no apb_pready within 400 cycles", write ? "write" : "read", address));
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if ((^apb_pslverr) === 1'bx || (!write && (^apb_prdata) === 1'bx))
      fail($sformatf("apb_pslverr or apb_prdata unknown at the end of an access to 0x%03h", address));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int waits;
    apb_access(1'b1, address, data, 1'b1, unused, error, waits);
    if (error)
      fail($sformatf("APB write of %08h to 0x%03h ended with apb_pslverr", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    apb_access(1'b0, address, 32'h0, 1'b1, data, error, waits);
    if (error)
      fail($sformatf("APB read of 0x%03h ended with apb_pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: 0x%03h reads %08h, expected %08h (mask %08h)", what, address, data, expected, mask));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input string what);
    logic [31:0] read_data;
    bit error;
    int waits;
    apb_access(write, address, data, 1'b1, read_data, error, waits);
    if (!error)
      fail($sformatf("%s: %s of 0x%03h completed without apb_pslverr", what, write ? "write" : "read", address));
    if (!write && read_data !== 32'h0)
      fail($sformatf("%s: erroring read of 0x%03h returned %08h, not 0", what, address, read_data));
  endtask

  // polls a register until it shows a value
  task automatic apb_poll(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                          input real limit_us, input string what);
    logic [31:0] data;
    realtime start;
    start = $realtime;
    forever begin
      apb_read(address, data);
      if ((data & mask) === (expected & mask))
        break;
      if ($realtime - start > limit_us * 1000.0)
        fail($sformatf("%s: 0x%03h reads %08h, not %08h (mask %08h) within %0.1f us", what, address, data,
                       expected, mask, limit_us));
    end
  endtask

  task automatic write_config(input logic [31:0] ctrl, input logic [31:0] step, input logic [31:0] detect);
    apb_write(ADDR_CTRL, ctrl);
    apb_write(ADDR_STEP, step);
    apb_write(ADDR_DETECT, detect);
  endtask

  task automatic expect_config(input logic [31:0] ctrl, input logic [31:0] step, input logic [31:0] detect,
                               input string what);
    apb_expect(ADDR_CTRL, ctrl, 32'hFFFF_FFFF, what);
    apb_expect(ADDR_STEP, step, 32'hFFFF_FFFF, what);
    apb_expect(ADDR_DETECT, detect, 32'hFFFF_FFFF, what);
  endtask

  task automatic wait_ready(input real limit_us);
    apb_poll(ADDR_READY, 32'h1, 32'h1, limit_us, "core ready");
  endtask

  // tap window

  task automatic window_read(input logic [11:0] window_address, output logic [31:0] word_i,
                             output logic [31:0] word_q);
    apb_write(ADDR_WIN_ADDR, {20'h0, window_address});
    apb_write(ADDR_WIN_CMD, 32'h1);
    apb_read(ADDR_WIN_RDATA_I, word_i);
    apb_read(ADDR_WIN_RDATA_Q, word_q);
  endtask

  task automatic window_write(input logic [11:0] window_address, input logic [31:0] word_i,
                              input logic [31:0] word_q);
    apb_write(ADDR_WIN_WDATA_I, word_i);
    apb_write(ADDR_WIN_WDATA_Q, word_q);
    apb_write(ADDR_WIN_ADDR, {20'h0, window_address});
    apb_write(ADDR_WIN_CMD, 32'h2);
  endtask

  task automatic check_image(input int channel, input string what);
    logic [31:0] word_i;
    logic [31:0] word_q;
    logic [11:0] window_address;
    for (int k = 0; k < image_count; k++) begin
      window_address = 12'((channel << 8) | (int'(image_words[k][71:68]) << 4) | int'(image_words[k][67:64]));
      window_read(window_address, word_i, word_q);
      if (word_i !== image_words[k][63:32] || word_q !== image_words[k][31:0])
        fail($sformatf("%s: channel %0d target %0d slot %0d reads %08h %08h, expected %08h %08h", what, channel,
                       image_words[k][71:68], image_words[k][67:64], word_i, word_q, image_words[k][63:32],
                       image_words[k][31:0]));
    end
    note($sformatf("%s: %0d words of channel %0d match", what, image_count, channel));
  endtask

  // resets

  task automatic power_up();
    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    rst_apb_n = 1'b0;
    #200.0;
    rst_apb_n = 1'b1;
    #3.3;
    rst_fe_n = 1'b1;
    #2.9;
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_apb);
    apb_expect(ADDR_ID, RESET_ID, 32'hFFFF_FFFF, "ID after power-up");
    wait_ready(30.0);
  endtask

  // a sample on both channels, captured at the clk_fe edge after the current one
  task automatic present_now(input logic [23:0] sample0, input logic [23:0] sample1, input bit identity1);
    int previous;
    previous = presented[0];
    queue0.push_front(sample0);
    burst[0]++;
    if (identity1) begin
      junk_pending[1]++;
    end else begin
      queue1.push_front(sample1);
      burst[1]++;
    end
    wait_presentation(0, previous);
  endtask

  // channel order of the decisions, while recording
  bit record_order = 1'b0;
  int order_log [$];

  always @(posedge clk_core) begin
    if (record_order && rst_core_n === 1'b1 && dec_valid === 1'b1)
      order_log.push_back(int'(dec_channel));
  end

  // one pair on each channel of the mask, both channels at the same clk_fe edges
  task automatic present_pair(input logic [1:0] channels);
    int watched;
    int previous;
    watched = channels[0] ? 0 : 1;
    for (int k = 0; k < 2; k++) begin
      previous = presented[watched];
      if (channels[0]) begin
        queue0.push_front({12'(64 + 16 * k), 12'(32)});
        burst[0]++;
      end
      if (channels[1]) begin
        queue1.push_front({12'(-64 - 16 * k), 12'(-32)});
        burst[1]++;
      end
      wait_presentation(watched, previous);
    end
  endtask

  // both channels get a pair at one grid position after one of them ran alone
  task automatic check_start_order();
    logic [1:0] lone;
    int lone_channel;
    order_log.delete();
    record_order = 1'b1;
    for (int round = 0; round < 4; round++) begin
      lone = (round % 2 == 0) ? 2'b01 : 2'b10;
      lone_channel = lone[0] ? 0 : 1;
      order_log.delete();
      present_pair(lone);
      repeat (10 * PASS_CYCLES) @(posedge clk_core);
      present_pair(2'b11);
      repeat (10 * PASS_CYCLES) @(posedge clk_core);
      if (order_log.size() != 3)
        fail($sformatf("start order round %0d: %0d decisions for 3 pairs", round, order_log.size()));
      else if (order_log[0] != lone_channel || order_log[1] != 1 - lone_channel || order_log[2] != lone_channel)
        fail($sformatf("start order round %0d: channel %0d ran last, then both had a pair, decisions came %0d %0d",
                       round, lone_channel, order_log[1], order_log[2]));
    end
    record_order = 1'b0;
    note("start order: the channel that did not run last went first in 4 rounds");
  endtask

  // kind of the lane tap in a slot, LANES = 4: 0 predictor or unused, 1 FFE, 2 DFE
  function automatic int slot_kind(int lane, int slot);
    if (slot >= 6)
      return 1;
    if (slot >= 3 || (slot == 2 && lane != 0))
      return 2;
    return 0;
  endfunction

  // adaptation switched on and off in mid-stream, on a constant stream with a constant error sign,
  // so that every FFE and DFE tap of the channel must count the same number of updates
  task automatic check_adapt_switching(input int channel, input logic [31:0] ctrl, input int main_tap_index);
    logic [11:0] level;
    longint ffe_delta;
    longint dfe_delta;
    longint initial_word;
    longint difference;
    longint delta;
    longint count;
    longint reference;
    logic [31:0] word_i;
    logic [31:0] word_q;
    logic [11:0] window_address;
    level = 12'd83;
    ffe_delta = longint'(2 * 83) <<< int'(case_step[3:0]);
    dfe_delta = longint'(2 * 64) <<< int'(case_step[7:4]);
    monitor_mode[channel] = MONITOR_OFF;
    clear_source(channel);
    for (int k = 0; k < 1200; k++) begin
      if (channel == 0)
        queue0.push_back({level, level});
      else
        queue1.push_back({level, level});
    end
    rate[channel] = rate_for(0.95);
    repeat (60 * 2 * PASS_CYCLES) @(posedge clk_core);
    for (int round = 0; round < 4; round++) begin
      apb_write(ADDR_CTRL, ctrl | (32'h10 << channel));
      #(real'(random_range(50, 400)));
      apb_write(ADDR_CTRL, ctrl);
      #(real'(random_range(600, 900)));
      reference = -1;
      for (int lane = 0; lane < 4; lane++) begin
        for (int slot = 0; slot < PASS_CYCLES - 1; slot++) begin
          window_address = 12'((channel << 8) | (lane << 4) | slot);
          window_read(window_address, word_i, word_q);
          initial_word = (window_address == ffe_window_address(channel, main_tap_index)) ? longint'(MAIN_TAP_WORD) : 0;
          difference = initial_word - longint'($signed(word_i));
          if (word_q !== 32'h0)
            fail($sformatf("adapt switching round %0d: lane %0d slot %0d Q word %08h, the constant stream gives 0",
                           round, lane, slot, word_q));
          if (slot_kind(lane, slot) == 0) begin
            if (difference != 0)
              fail($sformatf("adapt switching round %0d: lane %0d slot %0d changed to %08h with the predictor off",
                             round, lane, slot, word_i));
          end else begin
            delta = (slot_kind(lane, slot) == 1) ? ffe_delta : dfe_delta;
            count = difference / delta;
            if (count * delta != difference || count < 0)
              fail($sformatf("adapt switching round %0d: lane %0d slot %0d word %08h is no whole number of updates",
                             round, lane, slot, word_i));
            else if (reference < 0)
              reference = count;
            else if (count != reference)
              fail($sformatf("adapt switching round %0d: lane %0d slot %0d has %0d updates, other taps %0d (enables changed within a pass)",
                             round, lane, slot, count, reference));
          end
        end
      end
      note($sformatf("adapt switching round %0d: every FFE and DFE tap of channel %0d holds %0d updates", round,
                     channel, reference));
    end
    if (reference <= 0)
      fail("adapt switching: no update seen, so the check saw nothing");
    clear_source(channel);
  endtask

  // runs

  int segment_first [2][MAX_SEGMENTS];
  int segment_pairs [2][MAX_SEGMENTS];
  bit segment_reset [2][MAX_SEGMENTS];

  task automatic read_segments(input int channel, input int expected_segments);
    logic [44:0] word;
    int total;
    if (segment_count[channel] != expected_segments)
      fail($sformatf("%s channel %0d: %0d splice segments, the bench needs %0d", case_dir, channel,
                     segment_count[channel], expected_segments));
    total = 0;
    for (int k = 0; k < expected_segments; k++) begin
      word = splice_word(channel, k);
      segment_reset[channel][k] = word[43:40] != 4'h0;
      segment_first[channel][k] = int'(word[39:20]);
      segment_pairs[channel][k] = int'(word[19:0]);
      total += segment_pairs[channel][k];
    end
    if (total != expect_count[channel])
      fail($sformatf("%s channel %0d: splice segments hold %0d pairs, expect file %0d decisions", case_dir,
                     channel, total, expect_count[channel]));
  endtask

  task automatic require_segment(input int channel, input int index, input bit reset, input int first);
    if (segment_reset[channel][index] != reset || segment_first[channel][index] != first)
      fail($sformatf("%s channel %0d segment %0d is (%0d, %0d), the bench procedure gives (%0d, %0d)", case_dir,
                     channel, index, segment_reset[channel][index], segment_first[channel][index], reset, first));
  endtask

  // stream cases: every decision bit-exact, no overflow
  task automatic run_stream_case(input string name, input real factor);
    load_case(name, 1'b0);
    power_up();
    write_config(case_ctrl, case_step, case_detect);
    #1000.0;
    for (int channel = 0; channel < 2; channel++) begin
      if (have_channel[channel]) begin
        monitor_model(channel, 0, expect_count[channel]);
        push_samples(channel, 0, sample_count[channel]);
        rate[channel] = rate_for(factor);
      end else begin
        monitor_mode[channel] = MONITOR_FORBID;
      end
    end
    accumulator[1] = 5000;
  endtask

  task automatic finish_stream_case(input real limit_us);
    for (int channel = 0; channel < 2; channel++)
      if (have_channel[channel])
        wait_decisions(channel, expect_count[channel], limit_us);
    repeat (40 * PASS_CYCLES) @(posedge clk_core);
    apb_expect(ADDR_OVERFLOW, 32'h0, 32'h3, "no overflow");
    apb_expect(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, "no drops");
    apb_expect(ADDR_SYMBOLS, {16'(expect_count[1]), 16'(expect_count[0])}, 32'hFFFF_FFFF, "symbol counts");
  endtask

  task automatic run_workload();
    int first;
    int last;
    real measured;
    real planned;
    run_stream_case("workload", 1.14);
    if (!have_channel[0] || !have_channel[1] || expect_count[0] < 900 || expect_count[1] < 900)
      fail("workload case needs both channels with at least 900 symbols");
    wait_sample_count(0, 1600);
    wait_sample_count(1, 1600);
    rate[0] = rate_for(0.85);
    rate[1] = rate_for(0.85);
    finish_stream_case(400.0);
    first = 100;
    last = 700;
    measured = real'(last - first) / ((decision_time0[last] - decision_time0[first]) / 1000.0);
    planned = 1000.0 / (2.0 * PASS_CYCLES * core_period);
    note($sformatf("FIGURE channel_msym_per_s %0.3f", measured));
    note($sformatf("channel 0 decisions %0d to %0d over %0.3f us, planned %0.3f per us", first, last,
                   (decision_time0[last] - decision_time0[first]) / 1000.0, planned));
    if (measured < 0.99 * planned)
      fail($sformatf("throughput %0.3f decisions per us below the specification's %0.3f", measured, planned));
  endtask

  task automatic run_impulse();
    run_stream_case("impulse", 0.95);
    finish_stream_case(400.0);
  endtask

  task automatic run_cw();
    int handle;
    string line;
    real bound;
    int window;
    bit found_bound;
    bit found_window;
    bit seen [2];
    bit needed [2];
    logic [31:0] status;
    real power;
    found_bound = 1'b0;
    found_window = 1'b0;
    handle = $fopen("tests/cases/cw/case.txt", "r");
    if (handle == 0) begin
      fail("missing case file tests/cases/cw/case.txt");
      return;
    end
    while (!$feof(handle)) begin
      void'($fgets(line, handle));
      for (int k = 0; k + 14 < line.len(); k++) begin
        if (line.substr(k, k + 10) == "stay below ") begin
          if ($sscanf(line.substr(k + 11, line.len() - 1), "%f", bound) == 1)
            found_bound = 1'b1;
        end
        if (line.substr(k, k + 13) == "over the last ") begin
          if ($sscanf(line.substr(k + 14, line.len() - 1), "%d", window) == 1)
            found_window = 1'b1;
        end
      end
    end
    $fclose(handle);
    if (!found_bound || !found_window)
      fail("tests/cases/cw/case.txt states no error power bound (\"stay below X\") or window (\"over the last N\")");
    run_stream_case("cw", 0.95);
    seen[0] = 1'b0;
    seen[1] = 1'b0;
    for (int channel = 0; channel < 2; channel++) begin
      int run_length;
      needed[channel] = 1'b0;
      run_length = 0;
      for (int k = 0; k < expect_count[channel]; k++) begin
        run_length = detect_word(channel, k) == 2'b01 ? run_length + 1 : 0;
        if (run_length >= 50)
          needed[channel] = 1'b1;
      end
    end
    if (!needed[0])
      fail("cw case: channel 0 never holds the detect flag for 50 symbols in ch0_detect.hex");
    while (expect_position[0] < expect_count[0]) begin
      apb_read(ADDR_STATUS, status);
      if (status[3:2] != 2'b00)
        fail($sformatf("STATUS reserved bits read %b", status[3:2]));
      seen[0] |= status[0];
      seen[1] |= status[1];
      repeat (40) @(posedge clk_apb);
    end
    finish_stream_case(500.0);
    if (!seen[0])
      fail("channel 0 detect flag never seen set in STATUS");
    if (seen[1])
      fail("channel 1 detect flag set without samples");
    if (window > expect_count[0] || window <= 0)
      fail($sformatf("error power window %0d does not fit %0d symbols", window, expect_count[0]));
    power = 0.0;
    for (int k = expect_count[0] - window; k < expect_count[0]; k++) begin
      real soft_i;
      real soft_q;
      real decision_i;
      real decision_q;
      soft_i = real'(signed10(observed0[k][19:10])) / 32.0;
      soft_q = real'(signed10(observed0[k][9:0])) / 32.0;
      decision_i = 2.0 * $floor(soft_i / 2.0) + 1.0;
      decision_q = 2.0 * $floor(soft_q / 2.0) + 1.0;
      decision_i = decision_i > 15.0 ? 15.0 : (decision_i < -15.0 ? -15.0 : decision_i);
      decision_q = decision_q > 15.0 ? 15.0 : (decision_q < -15.0 ? -15.0 : decision_q);
      power += (soft_i - decision_i) * (soft_i - decision_i) + (soft_q - decision_q) * (soft_q - decision_q);
    end
    power = power / real'(window);
    note($sformatf("cw: detect flag seen, error power %0.4f over the last %0d symbols, bound %0.4f", power, window,
                   bound));
    if (power >= bound)
      fail($sformatf("cw error power %0.4f not below %0.4f", power, bound));
  endtask

  task automatic run_idle();
    int position;
    load_case("idle", 1'b0);
    if (!have_channel[0] || have_channel[1])
      fail("idle case needs samples on channel 0 only");
    power_up();
    write_config(case_ctrl, case_step, case_detect);
    #1000.0;
    monitor_model(0, 0, expect_count[0]);
    monitor_mode[1] = MONITOR_FORBID;
    position = 0;
    while (position < expect_count[0]) begin
      int chunk;
      chunk = random_range(10, 60);
      if (position + chunk > expect_count[0])
        chunk = expect_count[0] - position;
      push_samples(0, 2 * position, 2 * chunk);
      position += chunk;
      case (random_range(0, 3))
        0: rate[0] = rate_for(0.1);
        1: rate[0] = rate_for(0.5);
        2: rate[0] = rate_for(1.3);
        default: rate[0] = 10000;
      endcase
      while (queue0.size() != 0)
        @(posedge clk_fe);
      if (random_range(0, 2) == 0) begin
        rate[0] = 0;
        #(real'(random_range(200, 3000)));
      end
    end
    finish_stream_case(400.0);
  endtask

  // A core reset asserted 3 ns before a clk_fe edge reaches the write side at that edge, and the
  // front end admits a sample one edge after taking it. A first sample taken at that edge is
  // dropped and counted, and one taken at the edge before is written and lost with the flush.
  task automatic core_reset_edge_trial(input int taken_edge, input int expected);
    logic [31:0] drops;
    for (int channel = 0; channel < 2; channel++) begin
      clear_source(channel);
      if (presented[channel] % 2 != 0)
        fail($sformatf("core reset edge trial: channel %0d is within a pair", channel));
    end
    wait_ready(30.0);
    apb_read(ADDR_DROPS, drops);
    @(posedge clk_fe);
    #1.0;
    junk_pending[0] = 2;
    junk_pending[1] = 2;

    // the port takes the first samples at the second edge from here
    #(10.0 * real'(3 - taken_edge) - 4.0);
    rst_core_n = 1'b0;
    monitor_core_reset();
    #100.0;
    rst_core_n = 1'b1;
    wait_ready(30.0);
    apb_expect(ADDR_DROPS, drops + {16'(expected), 16'(expected)}, 32'hFFFF_FFFF,
               $sformatf("drops of a pair whose first sample is taken at clk_fe edge %0d of a core reset",
                         taken_edge));
  endtask

  // core reset in mid-traffic, with three samples while the core is not ready and one partner after it
  task automatic core_reset_cycle(input int reset_number, input int first_sample, input int next_first,
                                  input int next_limit, input logic [31:0] ctrl);
    logic [31:0] data;
    bit error;
    int waits;
    realtime asserted;
    realtime completed;
    int received [2];

    wait_queues_empty(200.0);

    fork
      begin
        apb_access(1'b0, ADDR_SYMBOLS, 32'h0, 1'b1, data, error, waits);
        completed = $realtime;
      end
      begin
        wait_access_phase();
        #1.0;
        rst_core_n = 1'b0;
        asserted = $realtime;
        received[0] = expect_position[0];
        received[1] = expect_position[1];
        monitor_core_reset();
        monitor_model(0, next_first, next_limit);
        monitor_model(1, next_first, next_limit);
      end
    join
    if (!error || data !== 32'h0)
      fail($sformatf("core reset %0d: pending SYMBOLS read ended with apb_pslverr %0d and data %08h", reset_number,
                     error, data));
    if (completed - asserted > 9.0 * 20.0)
      fail($sformatf("core reset %0d: pending read completed %0.1f ns after the reset, over 8 clk_apb cycles",
                     reset_number, completed - asserted));
    note($sformatf("core reset %0d: %0d and %0d decisions left before it, pending read aborted after %0.1f ns",
                   reset_number, received[0], received[1], completed - asserted));

    present_now(sample_value(0, first_sample), sample_value(1, first_sample), 1'b0);
    present_now(sample_value(0, first_sample + 1), sample_value(1, first_sample + 1), 1'b0);
    #60.0;

    fork
      apb_access(1'b0, ADDR_CTRL, 32'h0, 1'b1, data, error, waits);
      begin
        @(posedge clk_apb);
        present_now(sample_value(0, first_sample + 2), sample_value(1, first_sample + 2), 1'b0);
        #0.2;
        rst_core_n = 1'b1;
      end
    join
    if (error || data !== ctrl || waits != 1)
      fail($sformatf("core reset %0d: CTRL read in the first clk_apb cycle gave %08h, apb_pslverr %0d, %0d waits",
                     reset_number, data, error, waits));
    apb_expect_error(1'b0, ADDR_STATUS, 32'h0, "STATUS while the core sweeps");
    apb_expect(ADDR_READY, 32'h0, 32'h1, "READY while the core sweeps");

    // more core resets at random phases, some during the sweep, with no samples arriving
    for (int extra = 0; extra < 3; extra++) begin
      #(0.01 * real'(random_range(0, 300000)));
      rst_core_n = 1'b0;
      monitor_core_reset();
      #(40.0 + 0.01 * real'(random_range(0, 6000)));
      rst_core_n = 1'b1;
    end
    wait_ready(30.0);
    #100.0;
    present_now(sample_value(0, first_sample + 3), sample_value(1, first_sample + 3), 1'b0);
    expect_config(ctrl, case_step, case_detect, $sformatf("configuration after core reset %0d", reset_number));
    apb_poll(ADDR_DROPS, {16'(2 * reset_number), 16'(2 * reset_number)}, 32'hFFFF_FFFF, 5.0,
             $sformatf("drops after core reset %0d", reset_number));
    apb_expect(ADDR_OVERFLOW, 32'h0, 32'h3, "no overflow after core reset");
  endtask

  task automatic run_reset_core();
    int pairs [3];
    int firsts [3];
    load_case("reset_core", 1'b1);
    for (int channel = 0; channel < 2; channel++) begin
      read_segments(channel, 3);
      pairs[0] = segment_pairs[channel][0];
      pairs[1] = segment_pairs[channel][1];
      pairs[2] = segment_pairs[channel][2];
      firsts[0] = 0;
      firsts[1] = 2 * pairs[0] + 4;
      firsts[2] = firsts[1] + 2 * pairs[1] + 4;
      require_segment(channel, 0, 1'b0, firsts[0]);
      require_segment(channel, 1, 1'b1, firsts[1]);
      require_segment(channel, 2, 1'b1, firsts[2]);
      if (segment_pairs[channel][1] != pairs[1] || segment_pairs[channel][2] != pairs[2])
        fail("reset_core: both channels need the same segments");
    end
    power_up();
    write_config(case_ctrl, case_step, case_detect);
    #1000.0;

    // edge 1 is the first clk_fe edge after the reset asserts
    core_reset_edge_trial(1, 1);
    core_reset_edge_trial(0, 0);
    apb_write(ADDR_OVERFLOW, 32'h3);
    repeat (20) @(posedge clk_apb);
    apb_expect(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, "drops cleared after the edge trials");

    monitor_model(0, 0, pairs[0]);
    monitor_model(1, 0, pairs[0]);
    push_samples(0, 0, 2 * pairs[0]);
    push_samples(1, 0, 2 * pairs[0]);
    rate[0] = rate_for(1.14);
    rate[1] = rate_for(1.14);
    accumulator[1] = 5000;
    core_reset_cycle(1, 2 * pairs[0], pairs[0], pairs[0] + pairs[1], case_ctrl);

    push_samples(0, firsts[1], 2 * pairs[1]);
    push_samples(1, firsts[1], 2 * pairs[1]);
    apb_write(ADDR_CTRL, case_ctrl);
    core_reset_cycle(2, firsts[1] + 2 * pairs[1], pairs[0] + pairs[1], expect_count[0], case_ctrl);

    push_samples(0, firsts[2], 2 * pairs[2]);
    push_samples(1, firsts[2], 2 * pairs[2]);
    wait_decisions(0, expect_count[0], 200.0);
    wait_decisions(1, expect_count[1], 200.0);
    repeat (40 * PASS_CYCLES) @(posedge clk_core);
    apb_expect(ADDR_DROPS, 32'h0004_0004, 32'hFFFF_FFFF, "drops after both core resets");
  endtask

  // channel 1 streams the identity pattern with adaptation off
  function automatic logic [31:0] identity_ctrl(input logic [31:0] ctrl, input int channel);
    logic [31:0] value;
    value = ctrl;
    value[channel] = 1'b1;
    value[4 + channel] = 1'b0;
    value[8 + channel] = 1'b0;
    return value;
  endfunction

  task automatic start_identity(input int channel, input real factor);
    main_tap = int'(case_ctrl[19:16]);
    identity_lag = main_tap / 2;
    monitor_identity(channel);
    identity_sample_next[channel] = 0;
    identity_source[channel] = 1'b1;
    rate[channel] = rate_for(factor);
  endtask

  task automatic fe_reset_cycle(input int reset_number, input int junk_first, input logic [31:0] ctrl);
    logic [31:0] data;
    bit error;
    int waits;
    int pairs_at_reset;

    pairs_at_reset = identity_sample_next[1] / 2;
    identity_gaps[1] = 1'b1;
    identity_gap_low[1] = pairs_at_reset - BUFFER_PAIRS - 1;

    identity_gap_high[1] = 1 << 30;

    // short resets at random phases while channel 1 streams and channel 0 waits
    for (int extra = 0; extra < 6; extra++) begin
      int saved_rate;
      #(0.01 * real'(random_range(0, 2000)));
      rst_fe_n = 1'b0;
      #(80.0 + 0.01 * real'(random_range(0, 6000)));
      saved_rate = rate[1];
      rate[1] = 0;
      #(0.01 * real'(random_range(0, 1000)));
      rst_fe_n = 1'b1;
      repeat (4) @(posedge clk_fe);
      identity_align(1);
      rate[1] = saved_rate;
      #(real'(random_range(300, 3000)));
    end

    @(posedge clk_fe);
    #(0.2 + 0.01 * real'(random_range(0, 900)));
    rst_fe_n = 1'b0;
    for (int k = 0; k < 5; k++)
      present_now(sample_value(0, junk_first + k), 24'h0, 1'b1);
    repeat (7) @(posedge clk_fe);

    fork
      apb_access(1'b0, ADDR_CTRL, 32'h0, 1'b1, data, error, waits);
      begin
        int previous;
        @(posedge clk_apb);
        previous = presented[0];
        push_samples(0, junk_first + 5, 6);
        burst[0] = 6;
        junk_pending[1] = 2;
        identity_align(1);
        identity_gap_high[1] = identity_sample_next[1] / 2 - 1;
        burst[1] = 4;
        wait_presentation(0, previous);
        #0.2;
        rst_fe_n = 1'b1;
      end
    join
    if (error || data !== ctrl || waits != 1)
      fail($sformatf("front-end reset %0d: CTRL read in the first clk_apb cycle gave %08h, apb_pslverr %0d, %0d waits",
                     reset_number, data, error, waits));
    expect_config(ctrl, case_step, case_detect, $sformatf("configuration after front-end reset %0d", reset_number));
    apb_poll(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, 5.0, "drops cleared by the front-end reset");
    apb_expect(ADDR_OVERFLOW, 32'h0, 32'h3, "no overflow after front-end reset");
  endtask

  task automatic run_reset_fe();
    logic [31:0] ctrl;
    int pairs [3];
    load_case("reset_fe", 1'b1);
    if (!have_channel[0])
      fail("reset_fe case needs channel 0");
    read_segments(0, 3);
    for (int k = 0; k < 3; k++)
      pairs[k] = segment_pairs[0][k];
    require_segment(0, 0, 1'b0, 0);
    require_segment(0, 1, 1'b0, 2 * pairs[0] + 7);
    require_segment(0, 2, 1'b0, 2 * pairs[0] + 7 + 2 * pairs[1] + 7);
    ctrl = identity_ctrl(case_ctrl, 1);
    power_up();
    write_config(ctrl, case_step, case_detect);
    #1000.0;
    monitor_model(0, 0, pairs[0]);
    push_samples(0, 0, 2 * pairs[0]);
    rate[0] = rate_for(0.95);
    start_identity(1, 1.1);

    wait_decisions(0, pairs[0], 200.0);
    expect_limit[0] = pairs[0] + pairs[1];
    fe_reset_cycle(1, 2 * pairs[0], ctrl);
    rate[0] = rate_for(0.95);
    rate[1] = rate_for(1.1);
    push_samples(0, 2 * pairs[0] + 7 + 4, 2 * pairs[1] - 4);

    wait_decisions(0, pairs[0] + pairs[1], 200.0);
    expect_limit[0] = expect_count[0];
    apb_write(ADDR_CTRL, ctrl);
    fe_reset_cycle(2, 2 * pairs[0] + 7 + 2 * pairs[1], ctrl);
    rate[0] = rate_for(0.95);
    rate[1] = rate_for(1.1);
    push_samples(0, 2 * pairs[0] + 7 + 2 * pairs[1] + 7 + 4, 2 * pairs[2] - 4);
    wait_decisions(0, expect_count[0], 200.0);
    identity_tail(1, 100.0);
    note($sformatf("reset_fe: channel 1 lost %0d pairs to the two flushes", identity_missing[1]));
    apb_expect(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, "no drops after the front-end resets");
    race_sweeps();
  endtask

  // One burst of eight identity pairs on channel 1, whose passes are then decided every 20
  // core edges. A flush (rst_fe_n), and with_core a core reset, is asserted a set number of core
  // edges after the pass two passes on, plus a delay within the cycle. The flush reaches the
  // core at the first clk_core edge after it, so passes decided up to that edge give their own
  // pairs, none is decided after it, and a core reset also ends the passes whose decision has
  // not left.
  // returns 1 ps after the clk_core edge with that count, once the count has moved
  task automatic wait_core_edge(input longint edge_index);
    while (core_edges < edge_index) begin
      @(posedge clk_core);
      #0.001;
    end
  endtask

  // clk_fe phase of each flush, in 1 ns bins, so the sweep can show that it met every phase
  bit flush_phase_seen [10];

  task automatic race_trial(input int fe_offset, input real fe_delay, input bit with_core, input int core_offset,
                            input real core_delay);
    longint first_decided;
    longint fe_edge;
    longint core_edge;
    int seen;
    int expected;
    int decided;
    realtime start;
    rate[1] = 0;
    #1000.0;
    start = $realtime;
    identity_align(1);
    seen = decisions_seen[1];
    burst[1] = 16;
    while (decisions_seen[1] == seen) begin
      @(posedge clk_core);
      if ($realtime - start > 2000.0)
        fail("race trial: no decision within 2 us of the burst");
    end
    first_decided = decision_edge[1] - DECISION_EDGES;
    fe_edge = first_decided + 40 + fe_offset;
    core_edge = first_decided + 40 + core_offset;
    if (!with_core)
      core_edge = 1 << 40;
    expected = 0;
    for (int k = 0; k < 8; k++) begin
      longint pass_edge;
      pass_edge = first_decided + 20 * k;
      if (pass_edge <= fe_edge + 1 && pass_edge + DECISION_EDGES <= core_edge)
        expected++;
    end
    fork
      begin
        wait_core_edge(fe_edge);
        #(fe_delay);
        rst_fe_n = 1'b0;
        flush_phase_seen[int'($floor($realtime - last_fe_time)) % 10] = 1'b1;
      end
      begin
        if (with_core) begin
          wait_core_edge(core_edge);
          #(core_delay);
          rst_core_n = 1'b0;
          monitor_core_reset();
        end
      end
    join
    #(80.0 + 0.01 * real'(random_range(0, 3000)));
    rst_fe_n = 1'b1;
    if (with_core) begin
      #(0.01 * real'(random_range(0, 3000)));
      rst_core_n = 1'b1;
    end
    repeat (4) @(posedge clk_fe);
    identity_align(1);
    #1000.0;
    decided = decisions_seen[1] - seen;
    if (decided != expected)
      fail($sformatf("race trial (flush at edge %0d + %0.2f ns, core reset %s at edge %0d + %0.2f ns after a decision): %0d decisions, expected %0d",
                     fe_offset + 40, fe_delay, with_core ? "on" : "off", core_offset + 40, core_delay, decided,
                     expected));
    if (with_core)
      wait_ready(30.0);
  endtask

  task automatic race_sweeps();
    int trials;
    monitor_mode[0] = MONITOR_FORBID;
    clear_source(1);
    identity_source[1] = 1'b0;
    #1000.0;
    rst_fe_n = 1'b0;
    #100.0;
    rst_fe_n = 1'b1;
    #1000.0;
    identity_align(1);
    identity_source[1] = 1'b1;
    identity_gaps[1] = 1'b1;
    identity_gap_low[1] = 0;
    identity_gap_high[1] = 1 << 30;

    // flush alone, around a pass and around the grid position between passes
    trials = 0;
    for (int k = 0; k < 10; k++)
      flush_phase_seen[k] = 1'b0;
    for (int offset = -3; offset < 17; offset++) begin
      for (int step = 0; step < 3; step++) begin
        race_trial(offset, 0.2 + 0.67 * real'((3 * step + 7 * (offset + 3)) % 10), 1'b0, 0, 0.0);
        trials++;
      end
    end
    for (int k = 0; k < 10; k++)
      if (!flush_phase_seen[k])
        fail($sformatf("race sweep: no flush asserted %0d to %0d ns after a clk_fe edge", k, k + 1));

    // core reset and flush in either order around a pass decision and its read
    for (int core_offset = -2; core_offset < 4; core_offset++) begin
      for (int fe_offset = -2; fe_offset < 4; fe_offset++) begin
        race_trial(fe_offset, 0.3 + 0.61 * real'(random_range(0, 10)), 1'b1, core_offset,
                   0.3 + 0.61 * real'(random_range(0, 10)));
        trials++;
      end
    end
    rate[1] = 0;
    #1000.0;
    identity_source[1] = 1'b0;
    note($sformatf("race sweeps: %0d trials, channel 1 at pair %0d", trials, identity_next_pair[1]));
  endtask

  task automatic apb_reset_cycle(input int reset_number, input logic [31:0] ctrl, input int writes);
    logic [31:0] data;
    bit error;
    int waits;
    int pairs_at_reset;

    fork
      apb_access(1'b1, ADDR_WIN_WDATA_I, 32'h5A5A_A5A5, 1'b1, data, error, waits);
      begin
        wait_access_phase();
        #1.0;
        rst_apb_n = 1'b0;
        apb_abort = 1'b1;
      end
    join
    pairs_at_reset = identity_sample_next[1] / 2;
    identity_gaps[1] = 1'b1;
    identity_gap_low[1] = pairs_at_reset - BUFFER_PAIRS - 1;
    identity_gap_high[1] = 1 << 30;
    repeat (6) @(posedge clk_apb);
    #0.2;
    rst_apb_n = 1'b1;
    apb_abort = 1'b0;
    @(posedge clk_apb);
    @(posedge clk_apb);
    apb_access(1'b0, ADDR_CTRL, 32'h0, 1'b0, data, error, waits);
    if (error || data !== RESET_CTRL || waits != 1)
      fail($sformatf("APB reset %0d: CTRL read starting at the third clk_apb edge gave %08h, apb_pslverr %0d, %0d waits",
                     reset_number, data, error, waits));
    expect_config(RESET_CTRL, RESET_STEP, RESET_DETECT, $sformatf("configuration after APB reset %0d", reset_number));

    // more APB resets at random phases
    for (int extra = 0; extra < 3; extra++) begin
      #(0.01 * real'(random_range(0, 100000)));
      rst_apb_n = 1'b0;
      #(80.0 + 0.01 * real'(random_range(0, 6000)));
      rst_apb_n = 1'b1;
    end
    repeat (3) @(posedge clk_apb);
    apb_expect(ADDR_WIN_WDATA_I, 32'h0, 32'hFFFF_FFFF, "WIN_WDATA_I after APB reset");
    apb_expect(ADDR_WIN_ADDR, 32'h0, 32'hFFFF_FFFF, "WIN_ADDR after APB reset");
    apb_poll(ADDR_READY, 32'h1, 32'h1, 1.0, "READY after APB reset");
    apb_expect(ADDR_OVERFLOW, 32'h0, 32'h3, "OVERFLOW after APB reset");
    apb_expect(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, "DROPS after APB reset");

    #2000.0;
    forbid[1] = 1'b1;
    #2000.0;
    forbid[1] = 1'b0;
    for (int k = 0; k < writes - 3; k++)
      apb_write(ADDR_CTRL, ctrl);
    write_config(ctrl, case_step, case_detect);
    expect_config(ctrl, case_step, case_detect, $sformatf("configuration written after APB reset %0d", reset_number));
    #2000.0;
    identity_gap_high[1] = identity_sample_next[1] / 2;
  endtask

  task automatic run_reset_apb();
    logic [31:0] ctrl;
    int pairs [3];
    load_case("reset_apb", 1'b1);
    if (!have_channel[0])
      fail("reset_apb case needs channel 0");
    read_segments(0, 3);
    for (int k = 0; k < 3; k++)
      pairs[k] = segment_pairs[0][k];
    require_segment(0, 0, 1'b0, 0);
    require_segment(0, 1, 1'b0, 2 * pairs[0]);
    require_segment(0, 2, 1'b0, 2 * pairs[0] + 2 * pairs[1]);
    ctrl = identity_ctrl(case_ctrl, 1);
    power_up();
    write_config(ctrl, case_step, case_detect);
    #1000.0;
    monitor_model(0, 0, pairs[0]);
    push_samples(0, 0, 2 * pairs[0]);
    rate[0] = rate_for(0.95);
    start_identity(1, 0.9);

    wait_decisions(0, pairs[0], 200.0);
    apb_reset_cycle(1, ctrl, 4);
    expect_limit[0] = pairs[0] + pairs[1];
    push_samples(0, 2 * pairs[0], 2 * pairs[1]);
    wait_decisions(0, pairs[0] + pairs[1], 200.0);
    apb_reset_cycle(2, ctrl, 3);
    expect_limit[0] = expect_count[0];
    push_samples(0, 2 * pairs[0] + 2 * pairs[1], 2 * pairs[2]);
    wait_decisions(0, expect_count[0], 200.0);
    identity_tail(1, 100.0);
    note($sformatf("reset_apb: channel 1 discarded %0d pairs while disabled", identity_missing[1]));
    apb_expect(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, "no drops after the APB resets");
  endtask

  // all resets together at their minimum length, at each core-cycle offset of a configuration transfer
  task automatic run_reset_all();
    int pairs;
    logic [31:0] data;
    bit error;
    int waits;
    load_case("workload", 1'b0);
    pairs = 40;
    power_up();
    for (int offset = 0; offset < 24; offset++) begin
      logic [31:0] random_ctrl;
      logic [31:0] random_step;
      logic [31:0] random_detect;
      int start_pairs;
      random_ctrl = {12'h0, 4'(random_range(0, 11)), 6'h0, 2'(random_next()), 2'b0, 2'(random_next()),
                     2'b0, 2'(random_next())};
      random_step = {12'h0, 4'(random_range(1, 15)), 4'h0, 4'(random_range(0, 15)), 4'(random_range(0, 15)),
                     4'(random_range(0, 15))};
      random_detect = {16'h0, 8'(random_next()), 8'(random_next())};
      monitor_mode[0] = MONITOR_OFF;
      monitor_mode[1] = MONITOR_OFF;
      write_config(random_ctrl, random_step, random_detect);
      #(real'(random_range(0, 2000)));
      start_pairs = random_range(0, 60);
      push_samples(0, 0, 2 * start_pairs);
      push_samples(1, 0, 2 * start_pairs);
      rate[0] = rate_for(0.5 + 0.1 * random_range(0, 8));
      rate[1] = rate_for(0.5 + 0.1 * random_range(0, 8));
      #(real'(random_range(0, 4000)));

      fork
        apb_access(1'b1, ADDR_CTRL, case_ctrl ^ 32'h3, 1'b1, data, error, waits);
        begin
          wait_access_phase();
          repeat (offset) @(posedge clk_core);
          #(0.3 + 0.1 * real'(random_range(0, 30)));
          rst_core_n = 1'b0;
          rst_fe_n = 1'b0;
          rst_apb_n = 1'b0;
          apb_abort = 1'b1;
          clear_source(0);
          clear_source(1);
          monitor_core_reset();
        end
      join
      #40.0;
      rst_core_n = 1'b1;
      #40.0;
      rst_fe_n = 1'b1;
      rst_apb_n = 1'b1;
      apb_abort = 1'b0;
      repeat (3) @(posedge clk_apb);
      expect_config(RESET_CTRL, RESET_STEP, RESET_DETECT, $sformatf("configuration after all resets, offset %0d",
                                                                  offset));
      apb_expect(ADDR_OVERFLOW, 32'h0, 32'h3, "OVERFLOW after all resets");
      apb_expect(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, "DROPS after all resets");
      wait_ready(30.0);
      apb_expect(ADDR_SYMBOLS, 32'h0, 32'hFFFF_FFFF, "SYMBOLS after all resets");
      apb_expect(ADDR_STATUS, 32'h0, 32'hF, "STATUS after all resets");
      write_config(case_ctrl, case_step, case_detect);
      #1000.0;
      monitor_model(0, 0, pairs);
      monitor_model(1, 0, pairs);
      push_samples(0, 0, 2 * pairs);
      push_samples(1, 0, 2 * pairs);
      rate[0] = rate_for(1.1);
      rate[1] = rate_for(1.1);
      wait_decisions(0, pairs, 50.0);
      wait_decisions(1, pairs, 50.0);
      repeat (40 * PASS_CYCLES) @(posedge clk_core);
      apb_expect(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, "DROPS after the stream");
    end
    note("reset_all: 24 core-cycle offsets passed");
  endtask

  // the full buffer drains before channel 0 resumes, so no pair after the burst can be dropped
  task automatic drain_after_burst();
    rate[0] = 0;
    #(1.5 * BUFFER_PAIRS * 2.0 * PASS_CYCLES * core_period);
    rate[0] = rate_for(0.9);
  endtask

  task automatic run_overflow();
    int burst_first;
    int missing_before;
    logic [31:0] data;
    logic [31:0] ctrl;
    load_case("workload", 1'b0);
    ctrl = identity_ctrl(case_ctrl, 0);
    power_up();
    write_config(ctrl, case_step, case_detect);
    #1000.0;
    monitor_model(1, 0, 1000);
    push_samples(1, 0, 2000);
    rate[1] = rate_for(0.9);
    start_identity(0, 0.9);
    wait_identity_pairs(0, 100, 100.0);

    burst_first = identity_sample_next[0] / 2;
    identity_gaps[0] = 1'b1;
    identity_gap_low[0] = burst_first - 1;
    identity_gap_high[0] = burst_first + 300;
    rate[0] = 10000;
    wait_identity_sample(0, 2 * (burst_first + 300));
    drain_after_burst();
    wait_identity_pairs(0, burst_first + 320, 100.0);
    apb_expect(ADDR_OVERFLOW, 32'h1, 32'h3, "overflow flag after the burst");
    apb_read(ADDR_DROPS, data);
    note($sformatf("overflow: %0d pairs of the burst lost, DROPS reads %08h", identity_missing[0], data));
    if (identity_missing[0] == 0)
      fail("overflow burst lost no pair");
    if (data !== {16'h0, 16'(identity_missing[0])})
      fail($sformatf("DROPS reads %08h, %0d pairs lost on channel 0", data, identity_missing[0]));

    apb_write(ADDR_OVERFLOW, 32'h0);
    apb_write(ADDR_OVERFLOW, 32'h2);
    #200.0;
    apb_expect(ADDR_OVERFLOW, 32'h1, 32'h3, "overflow flag after writing 0 and the other channel's bit");
    apb_expect(ADDR_DROPS, {16'h0, 16'(identity_missing[0])}, 32'hFFFF_FFFF, "DROPS after clearing nothing");
    apb_write(ADDR_OVERFLOW, 32'h1);
    apb_poll(ADDR_OVERFLOW, 32'h0, 32'h3, 2.0, "overflow flag cleared by writing 1");
    apb_poll(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, 2.0, "drop count cleared with the flag");

    identity_gaps[0] = 1'b0;
    wait_identity_pairs(0, burst_first + 520, 100.0);
    apb_expect(ADDR_OVERFLOW, 32'h0, 32'h3, "no overflow at the line rate");
    apb_expect(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, "no drops at the line rate");

    missing_before = identity_missing[0];
    burst_first = identity_sample_next[0] / 2;
    identity_gaps[0] = 1'b1;
    identity_gap_low[0] = burst_first - 1;
    identity_gap_high[0] = burst_first + 300;
    rate[0] = 10000;
    wait_identity_sample(0, 2 * (burst_first + 200));
    apb_write(ADDR_OVERFLOW, 32'h1);
    wait_identity_sample(0, 2 * (burst_first + 300));
    drain_after_burst();
    wait_identity_pairs(0, burst_first + 320, 100.0);
    apb_expect(ADDR_OVERFLOW, 32'h1, 32'h3, "overflow flag set again after a clear during the overflow");
    apb_read(ADDR_DROPS, data);
    if (data[31:16] != 16'h0 || data[15:0] == 16'h0 || int'(data[15:0]) > identity_missing[0] - missing_before)
      fail($sformatf("DROPS reads %08h after a clear during an overflow that lost %0d pairs", data,
                     identity_missing[0] - missing_before));
    identity_gaps[0] = 1'b0;
    wait_decisions(1, 1000, 300.0);
    identity_tail(0, 100.0);
    apb_expect(ADDR_OVERFLOW, 32'h1, 32'h3, "channel 1 never overflows");

    // a clear written while another is in flight is sent after it
    apb_write(ADDR_OVERFLOW, 32'h2);
    apb_write(ADDR_OVERFLOW, 32'h1);
    #1000.0;
    apb_expect(ADDR_OVERFLOW, 32'h0, 32'h3, "overflow flag after a clear written while another was in flight");
    apb_expect(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, "drop count after a clear written while another was in flight");

    // a front-end reset ends a clear that is still waiting, so the pairs dropped after it all count
    monitor_mode[0] = MONITOR_OFF;
    monitor_mode[1] = MONITOR_OFF;
    rst_core_n = 1'b0;
    monitor_core_reset();
    apb_write(ADDR_OVERFLOW, 32'h1);
    apb_write(ADDR_OVERFLOW, 32'h3);
    rst_fe_n = 1'b0;
    #100.0;
    @(posedge clk_fe);
    #0.2;
    rst_fe_n = 1'b1;
    @(posedge clk_fe);
    #1.0;
    junk_pending[0] = 80;
    junk_pending[1] = 80;
    while (junk_pending[0] > 0 || junk_pending[1] > 0)
      @(posedge clk_fe);
    apb_poll(ADDR_DROPS, 32'h0028_0028, 32'hFFFF_FFFF, 3.0,
             "40 pairs from the third clk_fe edge after a front-end reset, dropped while the core is in reset");
    #1000.0;
    apb_expect(ADDR_DROPS, 32'h0028_0028, 32'hFFFF_FFFF, "drop count stays after the dropped pairs");

    for (int trial = 0; trial < 6; trial++)
      clear_timing_trial(trial);
    check_drops_saturate();
    check_clear_cancelled(1'b0);
    check_clear_cancelled(1'b1);
    rst_core_n = 1'b1;
    wait_ready(30.0);
  endtask

  // Pairs are dropped on channel 0 at the full rate while the core is in reset. The clear of
  // its count is taken at the fourth clk_fe edge after the clk_apb edge at which apb_pready
  // rises (the fifth where the synchronizer is late), so every pair whose first sample is
  // taken at the third edge or later counts.
  task automatic clear_timing_trial(input int trial);
    longint rise;
    longint last;
    longint edges_from_third;
    longint edges_from_fourth;
    int low;
    int high;
    logic [31:0] data;
    junk_pending[0] = 1 << 30;
    #(1000.0 + 0.01 * real'(random_range(0, 2000)));
    apb_write(ADDR_OVERFLOW, 32'h1);
    rise = apb_rise_fe_edge;
    while (fe_edges < rise + 20 + trial) begin
      @(posedge clk_fe);
      #0.5;
    end
    junk_pending[0] = 0;
    repeat (2) @(posedge clk_fe);
    last = taken_edge[0];
    edges_from_third = last - (rise + 3) + 1;
    edges_from_fourth = last - (rise + 4) + 1;
    low = int'(edges_from_fourth / 2);
    high = int'((edges_from_third + 1) / 2);
    #1500.0;
    apb_read(ADDR_DROPS, data);
    if (int'(data[15:0]) < low || int'(data[15:0]) > high)
      fail($sformatf("OVERFLOW clear trial %0d: DROPS counts %0d pairs after the clear, expected %0d to %0d",
                     trial, data[15:0], low, high));
  endtask

  // both counts stop at 0xFFFF
  task automatic check_drops_saturate();
    logic [31:0] data;
    junk_pending[0] = 2 * 65536 + 20;
    junk_pending[1] = 2 * 65536 + 20;
    while (junk_pending[0] > 0 || junk_pending[1] > 0)
      @(posedge clk_fe);
    apb_poll(ADDR_DROPS, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 3.0, "DROPS after 65,546 dropped pairs on each channel");
    junk_pending[0] = 20;
    while (junk_pending[0] > 0)
      @(posedge clk_fe);
    #1000.0;
    apb_expect(ADDR_DROPS, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "DROPS stays saturated");
  endtask

  // An APB reset while clk_apb is stopped cancels a clear that waits behind another, so
  // channel 0 keeps its count. The reset synchronizer holds the APB end in reset for two
  // clk_apb edges after the clock returns, so the case is repeated with test_mode at 1, where
  // the reset port acts directly and the reset ends with no clk_apb edge inside it.
  task automatic check_clear_cancelled(input bit bypass);
    logic [31:0] data;
    realtime start;
    apb_write(ADDR_OVERFLOW, 32'h2);
    apb_write(ADDR_OVERFLOW, 32'h1);
    apb_clock_run = 1'b0;
    #1.0;
    test_mode = bypass;
    rst_apb_n = 1'b0;
    #200.0;
    rst_apb_n = 1'b1;
    #100.0;
    apb_clock_run = 1'b1;
    repeat (3) @(posedge clk_apb);
    test_mode = 1'b0;
    start = $realtime;
    forever begin
      apb_read(ADDR_DROPS, data);
      if (data[15:0] != 16'h0)
        break;
      if ($realtime - start > 3000.0)
        fail($sformatf("DROPS of channel 0 reads 0 after an APB reset with stopped clk_apb, test_mode %0d, cancelled its clear",
                       bypass));
    end
    #1000.0;
    apb_read(ADDR_DROPS, data);
    if (data[15:0] != 16'hFFFF)
      fail($sformatf("DROPS reads %08h after an APB reset with stopped clk_apb, test_mode %0d, cancelled the clear of channel 0",
                     data, bypass));
    note($sformatf("clear cancelled by an APB reset, test_mode %0d: DROPS reads %08h", bypass, data));
  endtask

  task automatic run_window();
    load_case("window", 1'b0);
    if (!have_channel[0] || !have_channel[1] || expect_count[0] != 1000 || expect_count[1] != 1000)
      fail("window case needs 1000 symbols on both channels");
    power_up();
    write_config(case_ctrl, case_step, case_detect);
    #1000.0;
    monitor_model(0, 0, 600);
    monitor_model(1, 0, 1000);
    push_samples(0, 0, 1200);
    push_samples(1, 0, 2000);
    rate[0] = rate_for(0.95);
    rate[1] = rate_for(0.5);
    wait_decisions(0, 600, 200.0);
    repeat (4 * PASS_CYCLES) @(posedge clk_core);
    load_image({case_dir, "/ch0_coef_600.hex"});
    check_image(0, "window read after symbol 599");
    load_image({case_dir, "/ch0_write_600.hex"});
    for (int k = 0; k < image_count; k++) begin
      logic [11:0] window_address;
      logic [31:0] word_i;
      logic [31:0] word_q;
      window_address = 12'((int'(image_words[k][71:68]) << 4) | int'(image_words[k][67:64]));
      window_write(window_address, image_words[k][63:32], image_words[k][31:0]);
      window_read(window_address, word_i, word_q);
      if (word_i !== image_words[k][63:32] || word_q !== image_words[k][31:0])
        fail($sformatf("window write: target %0d slot %0d reads back %08h %08h, written %08h %08h",
                       image_words[k][71:68], image_words[k][67:64], word_i, word_q, image_words[k][63:32],
                       image_words[k][31:0]));
    end
    if (expect_position[1] >= 1000)
      fail("channel 1 finished before the window accesses ended, so they did not meet its stream");
    note($sformatf("window: reads and writes done while channel 1 was at decision %0d", expect_position[1]));
    expect_limit[0] = 1000;
    push_samples(0, 1200, 800);
    wait_decisions(0, 1000, 200.0);
    wait_decisions(1, 1000, 400.0);
    repeat (4 * PASS_CYCLES) @(posedge clk_core);
    load_image({case_dir, "/ch0_coef_1000.hex"});
    check_image(0, "window read after symbol 999");
    load_image({case_dir, "/ch1_coef_1000.hex"});
    check_image(1, "window read after symbol 999");
    check_first_tap_order();
  endtask

  // window accesses on the streaming channel itself, whose taps are constant with adaptation off
  task automatic run_window_live();
    logic [31:0] ctrl;
    logic [11:0] main_address;
    logic [31:0] word_i;
    logic [31:0] word_q;
    logic [31:0] gain_word;
    load_case("workload", 1'b0);
    ctrl = identity_ctrl(case_ctrl, 0);
    power_up();
    write_config(ctrl, case_step, case_detect);
    #1000.0;
    monitor_model(1, 0, 700);
    push_samples(1, 0, 1400);
    rate[1] = rate_for(0.6);
    start_identity(0, 0.9);
    main_address = ffe_window_address(0, main_tap);
    gain_word = MAIN_TAP_WORD;
    for (int round = 0; round < 4; round++) begin
      for (int target = 0; target < 4; target++) begin
        for (int slot = 0; slot < PASS_CYCLES - 1; slot++) begin
          logic [11:0] window_address;
          logic [31:0] expected;
          window_address = 12'((target << 4) | slot);
          expected = (window_address == main_address) ? identity_word[0] : 32'h0;
          window_read(window_address, word_i, word_q);
          if (word_i !== expected || word_q !== 32'h0)
            fail($sformatf("live window read of channel 0 target %0d slot %0d: %08h %08h, expected %08h 0",
                           target, slot, word_i, word_q, expected));
        end
      end
      for (int slot = 0; slot < 2; slot++) begin
        window_read(12'h070 | 12'(slot), word_i, word_q);
        if (word_i !== 32'h0 || word_q !== 32'h0)
          fail($sformatf("live window read of channel 0 combiner slot %0d: %08h %08h", slot, word_i, word_q));
      end
      window_read(ffe_window_address(1, 5), word_i, word_q);
      gain_word = (round % 2 == 0) ? 32'h2000_0000 : MAIN_TAP_WORD;
      identity_pending_word[0] = gain_word;
      identity_pending[0] = 1'b1;
      window_write(main_address, gain_word, 32'h0);
      repeat (8 * PASS_CYCLES) @(posedge clk_core);
      if (identity_pending[0])
        fail($sformatf("window write of %08h to the running channel's main tap not seen in its stream", gain_word));
      window_read(main_address, word_i, word_q);
      if (word_i !== gain_word || word_q !== 32'h0)
        fail($sformatf("main tap reads %08h %08h after writing %08h", word_i, word_q, gain_word));
    end
    note($sformatf("window_live: %0d gain changes seen in order, channel 0 at pair %0d, channel 1 at decision %0d",
                   identity_switches[0], identity_next_pair[0], expect_position[1]));
    if (expect_position[1] >= 700)
      fail("channel 1 finished before the window accesses ended");
    wait_decisions(1, 700, 300.0);
    identity_tail(0, 100.0);
    check_adapt_switching(0, ctrl, main_tap);
  endtask

  task automatic run_regs();
    logic [31:0] data;
    bit error;
    int waits;
    logic [11:0] unmapped [12];
    logic [11:0] apb_registers [10];
    logic [11:0] read_only [7];
    unmapped = '{12'h01C, 12'h028, 12'h02C, 12'h030, 12'h03C, 12'h058, 12'h05C, 12'h080, 12'h100, 12'h400,
                 12'h800, 12'hFFC};
    apb_registers = '{ADDR_ID, ADDR_CTRL, ADDR_STEP, ADDR_DETECT, ADDR_READY, ADDR_WIN_ADDR, ADDR_WIN_WDATA_I,
                      ADDR_WIN_WDATA_Q, ADDR_WIN_RDATA_I, ADDR_WIN_RDATA_Q};
    read_only = '{ADDR_ID, ADDR_READY, ADDR_STATUS, ADDR_SYMBOLS, ADDR_DROPS, ADDR_WIN_RDATA_I, ADDR_WIN_RDATA_Q};

    rst_core_n = 1'b0;
    rst_fe_n = 1'b0;
    rst_apb_n = 1'b0;
    #200.0;
    rst_apb_n = 1'b1;
    rst_fe_n = 1'b1;
    rst_core_n = 1'b1;
    @(posedge clk_apb);
    @(posedge clk_apb);
    apb_access(1'b0, ADDR_READY, 32'h0, 1'b0, data, error, waits);
    if (error || data !== 32'h0)
      fail($sformatf("READY at the first access after reset reads %08h, apb_pslverr %0d", data, error));
    apb_expect_error(1'b0, ADDR_STATUS, 32'h0, "STATUS before the core is ready");
    apb_expect_error(1'b0, ADDR_SYMBOLS, 32'h0, "SYMBOLS before the core is ready");
    apb_expect_error(1'b1, ADDR_WIN_CMD, 32'h1, "WIN_CMD before the core is ready");
    apb_expect_error(1'b0, ADDR_WIN_CMD, 32'h0, "WIN_CMD read before the core is ready");
    apb_expect(ADDR_ID, RESET_ID, 32'hFFFF_FFFF, "ID reset value");
    apb_expect(ADDR_CTRL, RESET_CTRL, 32'hFFFF_FFFF, "CTRL reset value");
    apb_expect(ADDR_STEP, RESET_STEP, 32'hFFFF_FFFF, "STEP reset value");
    apb_expect(ADDR_DETECT, RESET_DETECT, 32'hFFFF_FFFF, "DETECT reset value");
    apb_expect(ADDR_OVERFLOW, 32'h0, 32'hFFFF_FFFF, "OVERFLOW reset value");
    apb_expect(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, "DROPS reset value");
    apb_expect(ADDR_WIN_ADDR, 32'h0, 32'hFFFF_FFFF, "WIN_ADDR reset value");
    apb_expect(ADDR_WIN_WDATA_I, 32'h0, 32'hFFFF_FFFF, "WIN_WDATA_I reset value");
    apb_expect(ADDR_WIN_WDATA_Q, 32'h0, 32'hFFFF_FFFF, "WIN_WDATA_Q reset value");
    apb_expect(ADDR_WIN_RDATA_I, 32'h0, 32'hFFFF_FFFF, "WIN_RDATA_I reset value");
    apb_expect(ADDR_WIN_RDATA_Q, 32'h0, 32'hFFFF_FFFF, "WIN_RDATA_Q reset value");
    wait_ready(30.0);
    apb_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS reset value");
    apb_expect(ADDR_SYMBOLS, 32'h0, 32'hFFFF_FFFF, "SYMBOLS reset value");

    foreach (apb_registers[k]) begin
      apb_access(1'b0, apb_registers[k], 32'h0, 1'b1, data, error, waits);
      if (error || waits != 1)
        fail($sformatf("APB-domain register 0x%03h: apb_pslverr %0d after %0d waits, expected one wait",
                       apb_registers[k], error, waits));
    end
    apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b1, data, error, waits);
    if (error || waits < 1)
      fail($sformatf("STATUS read: apb_pslverr %0d after %0d waits", error, waits));

    // a WIN_CMD read returns 0 whatever the bus carried before
    apb_expect(ADDR_ID, RESET_ID, 32'hFFFF_FFFF, "ID before a WIN_CMD read");
    apb_access(1'b0, ADDR_WIN_CMD, 32'h0, 1'b1, data, error, waits);
    if (error || data !== 32'h0 || waits != 1)
      fail($sformatf("WIN_CMD read after an ID read: %08h, apb_pslverr %0d, %0d waits", data, error, waits));

    apb_write(ADDR_CTRL, 32'h000A_0312);
    apb_expect(ADDR_CTRL, 32'h000A_0312, 32'hFFFF_FFFF, "CTRL write and read");
    apb_expect(ADDR_CTRL | 12'h2, 32'h000A_0312, 32'hFFFF_FFFF, "CTRL read with address bits 1:0 set");
    apb_write(ADDR_CTRL, 32'hFFFF_FFFF);
    apb_expect(ADDR_CTRL, 32'h000F_0333, 32'h000F_0333, "CTRL fields after writing ones");
    apb_write(ADDR_STEP, 32'h0007_0ABC);
    apb_expect(ADDR_STEP, 32'h0007_0ABC, 32'hFFFF_FFFF, "STEP write and read");
    apb_write(ADDR_DETECT, 32'h0000_2A31);
    apb_expect(ADDR_DETECT, 32'h0000_2A31, 32'hFFFF_FFFF, "DETECT write and read");
    apb_write(ADDR_WIN_ADDR, 32'h0000_0165);
    apb_expect(ADDR_WIN_ADDR, 32'h0000_0165, 32'hFFFF_FFFF, "WIN_ADDR write and read");
    apb_write(ADDR_WIN_WDATA_I, 32'hC0FF_EE01);
    apb_expect(ADDR_WIN_WDATA_I, 32'hC0FF_EE01, 32'hFFFF_FFFF, "WIN_WDATA_I write and read");
    apb_write(ADDR_WIN_WDATA_Q, 32'h1357_9BDF);
    apb_expect(ADDR_WIN_WDATA_Q, 32'h1357_9BDF, 32'hFFFF_FFFF, "WIN_WDATA_Q write and read");

    foreach (read_only[k]) begin
      logic [31:0] previous;
      apb_read(read_only[k], previous);
      apb_expect_error(1'b1, read_only[k], ~previous, "write to a read-only register");
      apb_expect(read_only[k], previous, 32'hFFFF_FFFF, "read-only register after a write");
    end

    write_config(RESET_CTRL | 32'h3, RESET_STEP, RESET_DETECT);
    foreach (unmapped[k]) begin
      apb_expect_error(1'b0, unmapped[k], 32'h0, "unmapped read");
      apb_expect_error(1'b1, unmapped[k], 32'hFFFF_FFFF, "unmapped write");
    end
    expect_config(RESET_CTRL | 32'h3, RESET_STEP, RESET_DETECT, "configuration after unmapped writes");
    apb_write(ADDR_OVERFLOW, 32'h3);
    apb_expect(ADDR_OVERFLOW, 32'h0, 32'hFFFF_FFFF, "OVERFLOW after writing ones with no overflow");

    window_read(ffe_window_address(0, 5), data, data);
    apb_expect(ADDR_WIN_RDATA_I, MAIN_TAP_WORD, 32'hFFFF_FFFF, "main tap word after the sweep, channel 0");
    apb_expect(ADDR_WIN_RDATA_Q, 32'h0, 32'hFFFF_FFFF, "main tap Q word after the sweep");
    window_read(ffe_window_address(1, 5), data, data);
    apb_expect(ADDR_WIN_RDATA_I, MAIN_TAP_WORD, 32'hFFFF_FFFF, "main tap word after the sweep, channel 1");
    window_read(ffe_window_address(1, 4), data, data);
    apb_expect(ADDR_WIN_RDATA_I, 32'h0, 32'hFFFF_FFFF, "FFE tap 4 after the sweep");
    window_write(12'h171, 32'h0123_4567, 32'h89AB_CDEF);
    window_read(12'h171, data, data);
    apb_expect(ADDR_WIN_RDATA_I, 32'h0123_4567, 32'hFFFF_FFFF, "combiner tap written through the window");
    apb_expect(ADDR_WIN_RDATA_Q, 32'h89AB_CDEF, 32'hFFFF_FFFF, "combiner tap written through the window");
    // commands that are not exactly READ or WRITE do nothing
    apb_write(ADDR_WIN_WDATA_I, 32'h7777_0000);
    apb_write(ADDR_WIN_WDATA_Q, 32'h0000_7777);
    apb_write(ADDR_WIN_CMD, 32'h3);
    apb_write(ADDR_WIN_CMD, 32'h0);
    apb_write(ADDR_WIN_CMD, 32'hFFFF_FFF0);
    apb_expect(ADDR_WIN_RDATA_I, 32'h0123_4567, 32'hFFFF_FFFF, "WIN_RDATA_I after commands 3 and 0");
    window_read(12'h171, data, data);
    apb_expect(ADDR_WIN_RDATA_I, 32'h0123_4567, 32'hFFFF_FFFF, "combiner tap after commands 3 and 0");
    apb_expect(ADDR_WIN_RDATA_Q, 32'h89AB_CDEF, 32'hFFFF_FFFF, "combiner tap after commands 3 and 0");
    window_write(12'h172, 32'h0F0F_0F0F, 32'hF0F0_F0F0);
    window_read(12'h172, data, data);
    apb_expect(ADDR_WIN_RDATA_I, 32'h0, 32'hFFFF_FFFF, "unused combiner slot 2 after a write");
    apb_expect(ADDR_WIN_RDATA_Q, 32'h0, 32'hFFFF_FFFF, "unused combiner slot 2 after a write");

    check_start_order();

    // MAIN_TAP of the copy that arrives after a core reset alone sets the sweep
    apb_write(ADDR_CTRL, 32'h0007_0003);
    rst_core_n = 1'b0;
    monitor_core_reset();
    #100.0;
    rst_core_n = 1'b1;
    wait_ready(30.0);
    for (int channel = 0; channel < 2; channel++) begin
      window_read(ffe_window_address(channel, 7), data, data);
      apb_expect(ADDR_WIN_RDATA_I, MAIN_TAP_WORD, 32'hFFFF_FFFF,
                 $sformatf("FFE tap 7 of channel %0d after a core reset with MAIN_TAP 7", channel));
      window_read(ffe_window_address(channel, 5), data, data);
      apb_expect(ADDR_WIN_RDATA_I, 32'h0, 32'hFFFF_FFFF,
                 $sformatf("FFE tap 5 of channel %0d after a core reset with MAIN_TAP 7", channel));
    end

    check_enable_timing();
    check_step_timing(7);
  endtask

  // the first grid position (edge that begins cycle -2) at or after an edge, given one decision
  function automatic longint grid_at_or_after(longint edge_index, longint reference);
    longint offset;
    offset = (edge_index - reference) % PASS_CYCLES;
    if (offset < 0)
      offset += PASS_CYCLES;
    return (offset == 0) ? edge_index : edge_index + PASS_CYCLES - offset;
  endfunction

  // ENABLE written while the channel has pairs waiting: the first pass is decided at the first
  // grid position 12 core edges after the write completes, or 13 where the synchronizer is late.
  // Trials go on until a write has completed in each of the ten cycles of a grid interval, since
  // a rule one edge off shows only where the write ends in one of them.
  task automatic check_enable_timing();
    longint reference;
    longint decided;
    longint earliest;
    longint latest;
    int seen;
    int later;
    int trial;
    int phase;
    int phases;
    bit phase_met [PASS_CYCLES];
    monitor_mode[0] = MONITOR_OFF;
    monitor_mode[1] = MONITOR_OFF;
    junk_pending[0] = 1 << 30;
    apb_write(ADDR_CTRL, 32'h0005_0001);
    seen = decisions_seen[0];
    while (decisions_seen[0] < seen + 2)
      @(posedge clk_core);
    reference = decision_edge[0] - DECISION_EDGES;
    later = 0;
    trial = 0;
    phases = 0;
    foreach (phase_met[k])
      phase_met[k] = 1'b0;
    while (trial < 8 || phases < PASS_CYCLES) begin
      if (trial == 100)
        fail($sformatf("enable timing: writes completed in only %0d of the %0d cycles of a grid interval in 100 trials",
                       phases, PASS_CYCLES));
      apb_write(ADDR_CTRL, 32'h0005_0000);
      #(real'(random_range(400, 700)));
      seen = decisions_seen[0];
      #(0.01 * real'(random_range(0, 2000)));
      if (decisions_seen[0] != seen)
        fail("channel 0 gave a decision while disabled");
      apb_write(ADDR_CTRL, 32'h0005_0001);
      phase = int'((apb_end_core_edge - reference) % PASS_CYCLES);
      if (phase < 0)
        phase += PASS_CYCLES;
      if (!phase_met[phase]) begin
        phase_met[phase] = 1'b1;
        phases++;
      end
      earliest = grid_at_or_after(apb_end_core_edge + 12, reference);
      latest = grid_at_or_after(apb_end_core_edge + 13, reference);
      while (decisions_seen[0] == seen) begin
        @(posedge clk_core);
        if (core_edges > latest + 40)
          fail($sformatf("enable timing trial %0d: no decision %0d core edges after the write", trial,
                         core_edges - apb_end_core_edge));
      end
      decided = decision_edge[0] - DECISION_EDGES;
      if (decided != earliest && decided != latest)
        fail($sformatf("enable timing trial %0d: first pass decided %0d core edges after the write, expected %0d or %0d",
                       trial, decided - apb_end_core_edge, earliest - apb_end_core_edge,
                       latest - apb_end_core_edge));
      if (decided != earliest)
        later++;
      trial++;
    end
    junk_pending[0] = 0;
    note($sformatf("enable timing: %0d trials on the grid, writes completed in every cycle of its interval, %0d at the later position",
                   trial, later));
  endtask

  // step timing
  localparam int STEP_ROUNDS = 4;
  localparam int STEP_PAIRS = 64;
  localparam real APB_PERIOD = 20.0;

  bit step_log_on = 1'b0;
  realtime last_core_time = 0.0;
  longint step_starts [2][$];
  logic [19:0] step_soft [2];
  logic [31:0] step_value [STEP_ROUNDS + 1];
  longint step_from [STEP_ROUNDS + 1];
  longint step_landing [STEP_ROUNDS];

  always @(posedge clk_core)
    last_core_time = $realtime;

  // dec_valid holds through cycle 20 of its pass, before the monitor's edge
  always @(negedge clk_core) begin
    if (step_log_on && rst_core_n === 1'b1 && dec_valid === 1'b1) begin
      int channel;
      channel = int'(dec_channel);
      step_starts[channel].push_back(core_edges + 3 - DECISION_EDGES);
      if ({dec_soft_i, dec_soft_q} !== step_soft[channel])
        fail($sformatf("step timing: channel %0d decision %0d soft %0d, %0d, the constant stream gives %0d, %0d",
                       channel, dec_index, signed10(dec_soft_i), signed10(dec_soft_q),
                       signed10(step_soft[channel][19:10]), signed10(step_soft[channel][9:0])));
    end
  end

  // update amounts (dI, with dQ = 0) for the sample (level, level) and the main tap alone at 1.0
  task automatic constant_point(input int level, output logic [19:0] soft_word, output longint ffe_amount,
                                output longint dfe_amount, output longint predictor_amount);
    longint z;
    longint decision;
    longint residual_full;
    longint residual;
    longint error_sign;
    z = saturate(round_shift(saturate(round_shift(longint'($signed(MAIN_TAP_WORD)), 16), 16) * longint'(level), 10),
                 16);
    decision = 2 * (z >>> 11) + 1;
    decision = (decision > 15) ? 15 : ((decision < -15) ? -15 : decision);
    residual_full = z - (decision <<< 10);
    residual = saturate(round_shift(residual_full, 4), 11);
    // p is 0, so e and pe are both the full residual
    error_sign = (residual_full < 0) ? -1 : 1;
    ffe_amount = 2 * error_sign * longint'(level);
    dfe_amount = 2 * error_sign * (decision <<< 6);
    predictor_amount = 2 * error_sign * residual;
    soft_word = {10'(saturate(round_shift(z, 5), 10)), 10'(saturate(round_shift(z, 5), 10))};
  endtask

  // filter of a lane slot, LANES = 4: 0 unused, 1 FFE, 2 DFE, 3 predictor
  function automatic int slot_filter(int lane, int slot);
    if (slot_kind(lane, slot) != 0)
      return slot_kind(lane, slot);
    return (lane == 0 && slot < 2) ? 0 : 3;
  endfunction

  function automatic int step_shift(longint edge_index, int filter);
    logic [31:0] value;
    value = step_value[0];
    for (int k = 1; k <= STEP_ROUNDS; k++)
      if (step_from[k] <= edge_index)
        value = step_value[k];
    if (filter == 1)
      return int'(value[3:0]);
    if (filter == 2)
      return int'(value[7:4]);
    return int'(value[11:8]);
  endfunction

  // E is the third clk_apb edge after the one that starts the write, with its one wait state.
  // The write starts where the 4th core edge after E falls in cycle `offset` of a pass of the
  // channel, so the 5th, where the synchronizer is late, falls in the same grid interval.
  task automatic place_step_write(input int round, input int channel, input int offset);
    longint reference;
    longint predicted;
    longint landing;
    real ahead;
    real fraction;
    logic [31:0] unused;
    bit error;
    int waits;
    reference = step_starts[channel][step_starts[channel].size() - 1];
    for (int tries = 0; ; tries++) begin
      if (tries == 200) begin
        fail($sformatf("step timing round %0d: no clk_apb edge places the write in 200 tries", round));
        return;
      end
      @(posedge clk_apb);
      ahead = $realtime + 3.0 * APB_PERIOD - last_core_time;
      predicted = core_edges + longint'($floor(ahead / core_period));
      fraction = ahead - core_period * $floor(ahead / core_period);
      landing = predicted + 4 - offset;
      if (fraction > 0.3 && fraction < core_period - 0.3 && (landing - reference) % (2 * PASS_CYCLES) == 0)
        break;
    end
    apb_access(1'b1, ADDR_STEP, step_value[round + 1], 1'b0, unused, error, waits);
    if (error || apb_end_core_edge != predicted)
      fail($sformatf("step timing round %0d: STEP write ended at core edge %0d with apb_pslverr %0d, placed for edge %0d",
                     round, apb_end_core_edge, error, predicted));
    step_landing[round] = landing;
    step_from[round + 1] = landing + PASS_CYCLES;
  endtask

  task automatic wait_step_passes(input int channel, input int count, input longint after, input real limit_us);
    realtime start;
    start = $realtime;
    forever begin
      int size;
      size = step_starts[channel].size();
      if (size >= count && (size == 0 || step_starts[channel][size - 1] >= after))
        break;
      @(posedge clk_core);
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("step timing: channel %0d stopped at %0d passes", channel, size));
        return;
      end
    end
  endtask

  // STEP is written four times while both channels adapt on a constant sample. Every rounded
  // coefficient keeps its sweep value, so each pass moves a tap by one amount shifted by its step:
  // that of the pass's grid interval for a lane tap, that at cycle 20 of the pass for a first tap.
  task automatic check_step_timing(input int main_index);
    int levels [2];
    int offsets [STEP_ROUNDS];
    longint amount [2][4];
    longint total;
    longint initial_word;
    longint expected;
    int filter;
    bit found;
    logic [31:0] word_i;
    logic [31:0] word_q;
    logic [11:0] window_address;
    levels = '{83, -77};
    offsets = '{1, 1, 4, 7};
    step_value = '{32'h0005_0201, 32'h0005_0010, 32'h0005_0101, 32'h0005_0210, 32'h0005_0001};
    step_from[0] = 0;
    for (int k = 1; k <= STEP_ROUNDS; k++)
      step_from[k] = longint'(1) <<< 62;
    monitor_mode[0] = MONITOR_OFF;
    monitor_mode[1] = MONITOR_OFF;
    clear_source(0);
    clear_source(1);

    // constant streams with adaptation off fill every sample, decision and residual ring
    apb_write(ADDR_CTRL, 32'h0005_0003);
    apb_write(ADDR_STEP, step_value[0]);
    #1000.0;
    for (int channel = 0; channel < 2; channel++) begin
      for (int k = 0; k < 48 + presented[channel] % 2; k++) begin
        if (channel == 0)
          queue0.push_back({12'(levels[0]), 12'(levels[0])});
        else
          queue1.push_back({12'(levels[1]), 12'(levels[1])});
      end
      rate[channel] = rate_for(1.2);
    end
    wait_queues_empty(50.0);
    repeat (40 * PASS_CYCLES) @(posedge clk_core);
    for (int channel = 0; channel < 2; channel++) begin
      for (int target = 0; target < 5; target++) begin
        for (int slot = 0; slot < ((target == 4) ? 2 : PASS_CYCLES - 1); slot++) begin
          window_address = 12'((channel << 8) | (((target == 4) ? 7 : target) << 4) | slot);
          initial_word = (window_address == ffe_window_address(channel, main_index)) ? longint'(MAIN_TAP_WORD) : 0;
          window_read(window_address, word_i, word_q);
          if (longint'(word_i) != initial_word || word_q !== 32'h0)
            fail($sformatf("step timing: word %03h reads %08h %08h before adaptation, the sweep gives %08h 0",
                           window_address, word_i, word_q, initial_word));
        end
      end
    end

    // adaptation on while both channels are idle, so it is in force from their next pass
    apb_write(ADDR_CTRL, 32'h0005_0333);
    #1000.0;
    for (int channel = 0; channel < 2; channel++) begin
      constant_point(levels[channel], step_soft[channel], amount[channel][1], amount[channel][2], amount[channel][3]);
      step_starts[channel].delete();
    end
    step_log_on = 1'b1;
    for (int channel = 0; channel < 2; channel++) begin
      for (int k = 0; k < 2 * STEP_PAIRS; k++) begin
        if (channel == 0)
          queue0.push_back({12'(levels[0]), 12'(levels[0])});
        else
          queue1.push_back({12'(levels[1]), 12'(levels[1])});
      end
      rate[channel] = rate_for(1.2);
    end
    wait_step_passes(0, 4, 0, 20.0);
    wait_step_passes(1, 4, 0, 20.0);
    for (int round = 0; round < STEP_ROUNDS; round++) begin
      place_step_write(round, round % 2, offsets[round]);
      wait_step_passes(round % 2, 0, step_landing[round] + 2 * PASS_CYCLES, 20.0);
    end
    wait_queues_empty(50.0);
    repeat (40 * PASS_CYCLES) @(posedge clk_core);
    step_log_on = 1'b0;

    for (int round = 0; round < STEP_ROUNDS; round++) begin
      found = 1'b0;
      foreach (step_starts[round % 2][k])
        if (step_starts[round % 2][k] == step_landing[round])
          found = 1'b1;
      if (!found)
        fail($sformatf("step timing round %0d: no pass of channel %0d started at edge %0d, where the copy lands",
                       round, round % 2, step_landing[round]));
    end
    for (int channel = 0; channel < 2; channel++)
      if (step_starts[channel].size() != STEP_PAIRS)
        fail($sformatf("step timing: channel %0d ran %0d passes for %0d pairs", channel,
                       step_starts[channel].size(), STEP_PAIRS));

    // every lane word and both first taps against the documented steps
    for (int channel = 0; channel < 2; channel++) begin
      for (int target = 0; target < 5; target++) begin
        for (int slot = 0; slot < ((target == 4) ? 2 : PASS_CYCLES - 1); slot++) begin
          window_address = 12'((channel << 8) | (((target == 4) ? 7 : target) << 4) | slot);
          if (target == 4)
            filter = (slot == 0) ? 2 : 3;
          else
            filter = slot_filter(target, slot);
          total = 0;
          if (filter != 0) begin
            foreach (step_starts[channel][k])
              total += amount[channel][filter] <<< step_shift(step_starts[channel][k] + ((target == 4) ? 20 : 0),
                                                              filter);
          end
          if (total >= 32768 || total <= -32768)
            fail($sformatf("step timing: word %03h moves by %0d, which changes its rounded coefficient",
                           window_address, total));
          initial_word = (window_address == ffe_window_address(channel, main_index)) ? longint'(MAIN_TAP_WORD) : 0;
          expected = (filter == 3) ? initial_word + total : initial_word - total;
          window_read(window_address, word_i, word_q);
          if (longint'($signed(word_i)) != expected || word_q !== 32'h0)
            fail($sformatf("step timing: channel %0d target %0d slot %0d reads %08h %08h, the steps in force give %08h 0",
                           channel, (target == 4) ? 7 : target, slot, word_i, word_q, 32'(expected)));
        end
      end
    end
    note($sformatf("step timing: copies in cycles %0d, %0d, %0d and %0d of passes of channels 0, 1, 0 and 1; %0d passes per channel, every tap as the steps in force give",
                   offsets[0], offsets[1], offsets[2], offsets[3], STEP_PAIRS));
  endtask

  // window write order against a pass of the same channel
  localparam int TAP_SWEEP_FIRST = -14;
  localparam int TAP_SWEEP_LAST = 24;
  localparam int TAP_SWEEP_PHASE = 2;
  localparam logic [31:0] TAP_SWEEP_WORD_I = 32'h0100_0000;
  localparam logic [31:0] TAP_SWEEP_WORD_Q = 32'h0020_0000;

  longint tap_sweep_reference;
  longint tap_sweep_latency;
  int tap_sweep_moved;

  // index of the last core edge at a future time, or -1 within 0.3 ns of an edge
  function automatic longint core_edge_at(realtime moment);
    real ahead;
    real fraction;
    ahead = moment - last_core_time;
    fraction = ahead - core_period * $floor(ahead / core_period);
    if (fraction < 0.3 || fraction > core_period - 0.3)
      return -1;
    return core_edges + longint'($floor(ahead / core_period));
  endfunction

  task automatic tap_sweep_pair(input int channel);
    if (channel == 0) begin
      queue0.push_back({12'(64), 12'(32)});
      queue0.push_back({12'(80), 12'(32)});
    end else begin
      queue1.push_back({12'(64), 12'(32)});
      queue1.push_back({12'(80), 12'(32)});
    end
    burst[channel] += 2;
  endtask

  // grid phase and latency from a pair to its decision, from one pass and one placed pair
  task automatic tap_sweep_calibrate(input int channel, input logic [11:0] window_address);
    longint capture;
    longint predicted;
    longint decided;
    longint measured;
    logic [31:0] word_i;
    logic [31:0] word_q;
    int seen;
    seen = decisions_seen[channel];
    tap_sweep_pair(channel);
    while (decisions_seen[channel] == seen)
      @(posedge clk_core);
    tap_sweep_reference = decision_edge[channel] - DECISION_EDGES;
    tap_sweep_latency = 0;
    repeat (4 * PASS_CYCLES) @(posedge clk_core);
    tap_sweep_trial(channel, window_address, 0, 1'b0, capture, predicted, decided, measured, word_i, word_q);
    tap_sweep_latency = decided - capture;
  endtask

  // a word change that one update with step shift k can make: a multiple of the granule, within the bound
  function automatic bit one_update(longint delta_i, longint delta_q, longint granule, longint bound);
    if (delta_i == 0 && delta_q == 0)
      return 1'b0;
    if (delta_i % granule != 0 || delta_q % granule != 0)
      return 1'b0;
    return delta_i <= bound && delta_i >= -bound && delta_q <= bound && delta_q >= -bound;
  endfunction

  // One pair on the channel, its second sample taken 1 or 2 cycles after a grid position (2 alone
  // without a write), and a WIN_CMD write whose access phase begins in cycle `offset` of the pass
  // (the clk_apb edge that raises apb_penable falls in that core cycle). Both phases are needed,
  // because clk_fe and clk_core edges repeat their relation every 50 ns. The tap is read once the
  // channel is idle.
  task automatic tap_sweep_trial(input int channel, input logic [11:0] window_address, input int offset,
                             input bit with_write,
                             output longint capture, output longint predicted, output longint decided,
                             output longint measured, output logic [31:0] word_i, output logic [31:0] word_q);
    realtime now;
    realtime pair_time;
    realtime access_time;
    longint start;
    int phase;
    bit placed;
    int seen;
    logic [31:0] unused;
    bit error;
    int waits;
    placed = 1'b0;
    now = $realtime;
    for (int j = 1; j < 400 && !placed; j++) begin
      pair_time = last_fe_time + 10.0 * j;
      capture = core_edge_at(pair_time + 30.0);
      phase = int'((capture - tap_sweep_reference) % PASS_CYCLES);
      if (phase == TAP_SWEEP_PHASE - 1 && !with_write)
        phase = -1;
      if (pair_time > now + 0.5 && capture >= 0 && (phase == TAP_SWEEP_PHASE || phase == TAP_SWEEP_PHASE - 1)) begin
        predicted = capture + tap_sweep_latency + TAP_SWEEP_PHASE - phase;
        start = predicted + 2;
        if (!with_write)
          placed = 1'b1;
        for (int k = 1; k < 200 && !placed; k++) begin
          access_time = last_apb_time + APB_PERIOD * k;
          if (access_time - APB_PERIOD > now + 0.5 && core_edge_at(access_time) == start + offset)
            placed = 1'b1;
        end
      end
    end
    if (!placed) begin
      fail($sformatf("first-tap order: no clock edges place a write in cycle %0d of a pass", offset));
      return;
    end
    seen = decisions_seen[channel];
    fork
      begin
        #(pair_time + 0.1 - $realtime);
        tap_sweep_pair(channel);
      end
      begin
        if (with_write) begin
          #(access_time - APB_PERIOD + 0.1 - $realtime);
          apb_access(1'b1, ADDR_WIN_CMD, 32'h2, 1'b0, unused, error, waits);
          measured = apb_access_core_edge;
          if (error)
            fail("first-tap order: WIN_CMD write ended with apb_pslverr");
        end
      end
    join
    while (decisions_seen[channel] == seen) begin
      @(posedge clk_core);
      if (core_edges > capture + 400)
        fail($sformatf("first-tap order: no decision for the pair taken at core edge %0d", capture));
    end
    decided = decision_edge[channel] - DECISION_EDGES;
    if (with_write)
      measured -= decided + 2;
    repeat (2 * PASS_CYCLES) @(posedge clk_core);
    if (decisions_seen[channel] != seen + 1)
      fail($sformatf("first-tap order: %0d decisions for one pair", decisions_seen[channel] - seen));
    window_read(window_address, word_i, word_q);
  endtask

  // The interface orders a window write after the pass that its request meets. A write whose access
  // phase begins in cycle -3 or later reaches the APB slave after edge -1, which loads the address of
  // the slot at edge 0, and the slot at edge 10 is refused, so the pass writes back first and the word
  // stays W. An earlier write can take the slot at edge 0, and the pass then adds one update to W.
  task automatic check_first_tap_order();
    int channels [5];
    logic [11:0] addresses [5];
    string names [5];
    longint granules [5];
    longint bounds [5];
    int firsts [5];
    int lasts [5];
    bit covered [TAP_SWEEP_LAST - TAP_SWEEP_FIRST + 1];
    longint capture;
    longint predicted;
    longint decided;
    longint measured;
    logic [31:0] word_i;
    logic [31:0] word_q;
    longint delta_i;
    longint delta_q;
    bit written;
    int kept;
    int updated;
    int wrong;
    int wrong_total;
    int latest_update;
    int trials;
    channels = '{0, 0, 0, 1, 1};
    addresses = '{12'h070, 12'h071, 12'h005, 12'h170, 12'h171};
    names = '{"DFE first tap", "predictor first tap", "lane 0 DFE tap 1", "channel 1 DFE first tap",
              "channel 1 predictor first tap"};
    // step shift 12 on d << 6 (two odd decisions) or on an 11-bit residual, in I and Q
    granules = '{longint'(1) <<< 19, longint'(1) <<< 12, longint'(1) <<< 19, longint'(1) <<< 19,
                 longint'(1) <<< 12};
    bounds = '{longint'(1920) <<< 12, longint'(2048) <<< 12, longint'(1920) <<< 12, longint'(1920) <<< 12,
               longint'(2048) <<< 12};
    // channel 1 only around the writes that reach the slot at edge 20, between product read and update
    firsts = '{TAP_SWEEP_FIRST, TAP_SWEEP_FIRST, TAP_SWEEP_FIRST, -10, -10};
    lasts = '{TAP_SWEEP_LAST, TAP_SWEEP_LAST, TAP_SWEEP_LAST, 8, 8};
    monitor_mode[0] = MONITOR_OFF;
    monitor_mode[1] = MONITOR_OFF;
    clear_source(0);
    clear_source(1);
    tap_sweep_moved = 0;
    wrong_total = 0;
    foreach (addresses[slot]) begin
      // one channel enabled and adapting with both loops
      if (slot == 0 || channels[slot] != channels[slot - 1]) begin
        write_config((channels[slot] == 0) ? 32'h0000_0131 : 32'h0000_0232, 32'h0005_0CC0, 32'h0000_FF00);
        #1000.0;
        tap_sweep_calibrate(channels[slot], addresses[slot]);
      end
      kept = 0;
      updated = 0;
      wrong = 0;
      trials = 0;
      latest_update = firsts[slot] - 1;
      foreach (covered[k])
        covered[k] = 1'b0;
      apb_write(ADDR_WIN_WDATA_I, TAP_SWEEP_WORD_I);
      apb_write(ADDR_WIN_WDATA_Q, TAP_SWEEP_WORD_Q);
      apb_write(ADDR_WIN_ADDR, {20'h0, addresses[slot]});
      for (int offset = firsts[slot]; offset <= lasts[slot]; offset++) begin
        for (int tries = 0; tries < 4 && !covered[offset - TAP_SWEEP_FIRST]; tries++) begin
          tap_sweep_trial(channels[slot], addresses[slot], offset, 1'b1, capture, predicted, decided, measured,
                          word_i, word_q);
          trials++;
          if (decided != predicted)
            tap_sweep_moved++;
          delta_i = longint'($signed(word_i)) - longint'($signed(TAP_SWEEP_WORD_I));
          delta_q = longint'($signed(word_q)) - longint'($signed(TAP_SWEEP_WORD_Q));
          written = delta_i == 0 && delta_q == 0;
          if (!written && !(measured <= -4 && one_update(delta_i, delta_q, granules[slot], bounds[slot]))) begin
            wrong++;
            if (wrong <= 3)
              note($sformatf("first-tap order: %s (%03h) written in cycle %0d of a pass reads %08h %08h, W is %08h %08h",
                             names[slot], addresses[slot], measured, word_i, word_q, TAP_SWEEP_WORD_I, TAP_SWEEP_WORD_Q));
          end else if (written) begin
            kept++;
          end else begin
            updated++;
            latest_update = (int'(measured) > latest_update) ? int'(measured) : latest_update;
          end
          if (measured >= TAP_SWEEP_FIRST && measured <= TAP_SWEEP_LAST)
            covered[measured - TAP_SWEEP_FIRST] = 1'b1;
        end
        if (!covered[offset - TAP_SWEEP_FIRST])
          fail($sformatf("first-tap order: no write of %03h placed in cycle %0d of a pass in 4 trials",
                         addresses[slot], offset));
      end
      note({$sformatf("first-tap order: %s (%03h), writes in cycles %0d to %0d of a pass, %0d trials: ", names[slot],
                      addresses[slot], firsts[slot], lasts[slot], trials),
            $sformatf("%0d end as W, %0d as W plus the pass's update (to cycle %0d), %0d as neither", kept, updated,
                      latest_update, wrong)});
      wrong_total += wrong;
    end
    note($sformatf("first-tap order: %0d passes decided off the calibrated grid position", tap_sweep_moved));
    if (wrong_total != 0)
      fail($sformatf("first-tap order: %0d window writes met a pass of their channel and did not end as written",
                     wrong_total));
  endtask

  initial begin
    for (int channel = 0; channel < 2; channel++) begin
      rate[channel] = 0;
      accumulator[channel] = 0;
      burst[channel] = 0;
      junk_pending[channel] = 0;
      identity_source[channel] = 1'b0;
      identity_sample_next[channel] = 0;
      presented[channel] = 0;
      monitor_mode[channel] = MONITOR_OFF;
      expect_position[channel] = 0;
      expect_limit[channel] = 0;
      next_index[channel] = 0;
      decisions_seen[channel] = 0;
      forbid[channel] = 1'b0;
      identity_gaps[channel] = 1'b0;
      identity_pending[channel] = 1'b0;
    end
    main_tap = 5;
    identity_lag = 2;
    #2;
    note($sformatf("run %s, seed %0d, clk_core %0.3f ns", test_name, seed, core_period));
    if (test_name == "workload")
      run_workload();
    else if (test_name == "cw")
      run_cw();
    else if (test_name == "impulse")
      run_impulse();
    else if (test_name == "idle")
      run_idle();
    else if (test_name == "reset_core")
      run_reset_core();
    else if (test_name == "reset_fe")
      run_reset_fe();
    else if (test_name == "reset_apb")
      run_reset_apb();
    else if (test_name == "reset_all")
      run_reset_all();
    else if (test_name == "overflow")
      run_overflow();
    else if (test_name == "window")
      run_window();
    else if (test_name == "window_live")
      run_window_live();
    else if (test_name == "regs")
      run_regs();
    else
      fail($sformatf("unknown test %s", test_name));
    if (!finished) begin
      finished = 1'b1;
      $display("decisions: channel 0 %0d, channel 1 %0d, at %0.3f us", decisions_seen[0], decisions_seen[1],
               $realtime / 1000.0);
      $display("BENCH PASS");
      $finish;
    end
  end

  // a patched copy of the sources reads the case files of its own folder (+cases=FOLDER)
  function automatic string case_root();
    string root;
    if (!$value$plusargs("cases=%s", root))
      root = "tests/cases";
    return root;
  endfunction

endmodule
