diff --git a/constraints/func.sdc b/constraints/func.sdc
index 50b3fca..06b7ef3 100644
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -78,9 +78,9 @@ set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_apb] -to $sync_s
 # a synchronizer's first stage may go metastable and settles before the second samples it, so hold does not apply
 set_false_path -hold -from [get_clocks clk_apb] -to $sync_stages
 
-# configuration and window requests into clk_core
-set core_capture [get_cells {u_regs.cfg_* u_regs.win_req$* u_regs.win_write$* u_regs.win_channel$* u_regs.win_target* u_regs.win_slot* u_regs.win_wdata_i[* u_regs.win_wdata_q[* u_regs.response_* u_regs.access_ack$*}]
-# configuration and window words are held in clk_apb until the request toggle has passed two core stages, bounded to the core period
+# configuration, window and STATUS clear requests into clk_core
+set core_capture [get_cells {u_regs.cfg_* u_regs.win_req$* u_regs.win_write$* u_regs.win_channel$* u_regs.win_target* u_regs.win_slot* u_regs.win_wdata_i[* u_regs.win_wdata_q[* u_regs.response_* u_regs.access_ack$* u_regs.subtract_seen*}]
+# configuration and window words and STATUS clear bits are held in clk_apb until the request toggle has passed two core stages, bounded to the core period
 set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_apb] -to $core_capture
 # held words are loaded only after their request is synchronized, so hold does not apply
 set_false_path -hold -from [get_clocks clk_apb] -to $core_capture
diff --git a/constraints/shift.sdc b/constraints/shift.sdc
index 4ddd911..778a803 100644
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -76,9 +76,9 @@ set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_apb] -to $sync_s
 # a synchronizer's first stage may go metastable and settles before the second samples it, so hold does not apply
 set_false_path -hold -from [get_clocks clk_apb] -to $sync_stages
 
-# configuration and window requests into clk_core
-set core_capture [get_cells {u_regs.cfg_* u_regs.win_req$* u_regs.win_write$* u_regs.win_channel$* u_regs.win_target* u_regs.win_slot* u_regs.win_wdata_i[* u_regs.win_wdata_q[* u_regs.response_* u_regs.access_ack$*}]
-# configuration and window words are held in clk_apb until the request toggle has passed two core stages, bounded to the core period
+# configuration, window and STATUS clear requests into clk_core
+set core_capture [get_cells {u_regs.cfg_* u_regs.win_req$* u_regs.win_write$* u_regs.win_channel$* u_regs.win_target* u_regs.win_slot* u_regs.win_wdata_i[* u_regs.win_wdata_q[* u_regs.response_* u_regs.access_ack$* u_regs.subtract_seen*}]
+# configuration and window words and STATUS clear bits are held in clk_apb until the request toggle has passed two core stages, bounded to the core period
 set_max_delay 7.142 -ignore_clock_latency -from [get_clocks clk_apb] -to $core_capture
 # held words are loaded only after their request is synchronized, so hold does not apply
 set_false_path -hold -from [get_clocks clk_apb] -to $core_capture
diff --git a/rtl/eq_apb_regs.sv b/rtl/eq_apb_regs.sv
index 0fd0e93..a990413 100644
--- a/rtl/eq_apb_regs.sv
+++ b/rtl/eq_apb_regs.sv
@@ -70,7 +70,8 @@ module eq_apb_regs #(
   localparam logic [9:0] ADDR_WIN_RDATA_I = 10'h014;
   localparam logic [9:0] ADDR_WIN_RDATA_Q = 10'h015;
 
-  localparam logic [31:0] ID_VALUE     = 32'hDA5E_0100 | LANES;
+  // bits 15:8 give the revision: 1 base, 2 with ECO 2, 3 with ECO 2 and ECO 1
+  localparam logic [31:0] ID_VALUE     = 32'hDA5E_0200 | LANES;
   localparam logic [31:0] CTRL_RESET   = 32'h0005_0000;
   localparam logic [31:0] STEP_RESET   = 32'h0005_0F88;
   localparam logic [31:0] DETECT_RESET = 32'h0000_1820;
@@ -91,10 +92,12 @@ module eq_apb_regs #(
   logic [31:0] local_rdata;
   logic        core_hit;
   logic [1:0]  core_kind;
+  logic [1:0]  core_clear;
   logic        win_reg_hit;
   logic        stall;
   logic        send_access;
   logic        local_write;
+  logic        status_write;
   logic        config_write;
   logic [1:0]  clear_write;
 
@@ -109,6 +112,7 @@ module eq_apb_regs #(
   logic        waiting;
   logic [1:0]  access_kind;
   logic [1:0]  request_kind;
+  logic [1:0]  request_clear;
   logic        request_channel;
   logic [2:0]  request_target;
   logic [3:0]  request_slot;
@@ -123,6 +127,8 @@ module eq_apb_regs #(
   logic        access_ack;
   logic [31:0] response_i;
   logic [31:0] response_q;
+  logic [1:0]  subtract_clear;
+  logic [1:0]  subtract_seen;
 
   logic        config_dirty;
   logic        config_req;
@@ -184,6 +190,7 @@ module eq_apb_regs #(
     local_rdata = '0;
     core_hit    = 1'b0;
     core_kind   = KIND_STATUS;
+    core_clear  = 2'b00;
     win_reg_hit = 1'b0;
     case (word_addr)
       ADDR_ID: begin
@@ -204,10 +211,10 @@ module eq_apb_regs #(
         local_error = apb_pwrite;
       end
       ADDR_STATUS: begin
-        local_hit   = apb_pwrite;
-        local_error = apb_pwrite;
-        core_hit    = ~apb_pwrite;
+        local_hit   = 1'b0;
+        core_hit    = 1'b1;
         core_kind   = KIND_STATUS;
+        core_clear  = apb_pwrite ? apb_pwdata[3:2] : 2'b00;
       end
       ADDR_SYMBOLS: begin
         local_hit   = apb_pwrite;
@@ -260,6 +267,7 @@ module eq_apb_regs #(
   assign local_write  = access_start & local_hit & ~local_error & ~stall & apb_pwrite;
   assign config_write = local_write & (word_addr == ADDR_CTRL || word_addr == ADDR_STEP || word_addr == ADDR_DETECT);
   assign clear_write  = (local_write && word_addr == ADDR_OVERFLOW) ? apb_pwdata[1:0] : 2'b00;
+  assign status_write = access_start & apb_pwrite & (word_addr == ADDR_STATUS);
 
   // apb slave
   always_ff @(posedge clk_apb or negedge apb_rst_n) begin
@@ -303,6 +311,12 @@ module eq_apb_regs #(
           waiting     <= 1'b0;
         end
       end
+
+      // apb_prdata goes to 0 at a STATUS write's access phase, as it did when the base revision
+      // rejected the write, so that the read data logic is unchanged and the ECO stays small
+      if (status_write) begin
+        apb_prdata <= '0;
+      end
     end
   end
 
@@ -420,6 +434,7 @@ module eq_apb_regs #(
   always_ff @(posedge send_clk or negedge apb_core_rst_n) begin
     if (!apb_core_rst_n) begin
       request_kind    <= KIND_STATUS;
+      request_clear   <= 2'b00;
       request_channel <= 1'b0;
       request_target  <= '0;
       request_slot    <= '0;
@@ -427,6 +442,7 @@ module eq_apb_regs #(
       request_wdata_q <= '0;
     end else begin
       request_kind    <= core_kind;
+      request_clear   <= core_clear;
       request_channel <= win_addr_reg[8];
       request_target  <= win_addr_reg[6:4];
       request_slot    <= win_addr_reg[3:0];
@@ -508,11 +524,23 @@ module eq_apb_regs #(
       response_i <= {symbols1, symbols0};
       response_q <= '0;
     end else begin
-      response_i <= {30'd0, detect};
+      response_i <= {28'd0, subtract_seen | detect, detect};
       response_q <= '0;
     end
   end
 
+  // subtraction seen since the last clear, per channel
+  // a set wins over a clear in the same cycle, so a clear while the subtraction is on leaves the bit set
+  assign subtract_clear = request_load ? request_clear : 2'b00;
+
+  always_ff @(posedge clk_core or negedge core_hs_rst_n) begin
+    if (!core_hs_rst_n) begin
+      subtract_seen <= 2'b00;
+    end else begin
+      subtract_seen <= detect | (subtract_seen & ~subtract_clear);
+    end
+  end
+
   // configuration copy, apb end
   assign config_busy = config_req ^ config_ack_apb;
 
diff --git a/tb/damson_eq_tb.sv b/tb/damson_eq_tb.sv
index 219eea8..dfed182 100644
--- a/tb/damson_eq_tb.sv
+++ b/tb/damson_eq_tb.sv
@@ -27,7 +27,7 @@ module damson_eq_tb;
   localparam logic [11:0] ADDR_WIN_RDATA_I = 12'h050;
   localparam logic [11:0] ADDR_WIN_RDATA_Q = 12'h054;
 
-  localparam logic [31:0] RESET_ID = 32'hDA5E_0104;
+  localparam logic [31:0] RESET_ID = 32'hDA5E_0204;
   localparam logic [31:0] RESET_CTRL = 32'h0005_0000;
   localparam logic [31:0] RESET_STEP = 32'h0005_0F88;
   localparam logic [31:0] RESET_DETECT = 32'h0000_1820;
@@ -931,6 +931,19 @@ module damson_eq_tb;
     apb_poll(ADDR_READY, 32'h1, 32'h1, limit_us, "core ready");
   endtask
 
+  // STATUS: detect flags in bits 1:0, sticky subtraction bits in bits 3:2
+  task automatic status_expect(input logic [3:0] expected, input string what);
+    apb_expect(ADDR_STATUS, {28'h0, expected}, 32'hFFFF_FFFF, what);
+  endtask
+
+  // the other bits of the write are random, since STATUS ignores them
+  task automatic status_clear(input logic [1:0] channels);
+    logic [31:0] value;
+    value = random_next();
+    value[3:2] = channels;
+    apb_write(ADDR_STATUS, value);
+  endtask
+
   // tap window
 
   task automatic window_read(input logic [11:0] window_address, output logic [31:0] word_i,
@@ -1224,6 +1237,9 @@ module damson_eq_tb;
     bit needed [2];
     logic [31:0] status;
     real power;
+    int first_on;
+    int decisions_before;
+    bit seen_sticky;
     found_bound = 1'b0;
     found_window = 1'b0;
     handle = $fopen("tests/cases/cw/case.txt", "r");
@@ -1262,19 +1278,46 @@ module damson_eq_tb;
     end
     if (!needed[0])
       fail("cw case: channel 0 never holds the detect flag for 50 symbols in ch0_detect.hex");
+    first_on = -1;
+    for (int k = expect_count[0] - 1; k >= 0; k--)
+      if (detect_word(0, k) == 2'b01)
+        first_on = k;
+    seen_sticky = 1'b0;
+
+    // the flag is off until the pass of decision first_on - 1 ends, and on from then
     while (expect_position[0] < expect_count[0]) begin
+      decisions_before = expect_position[0];
       apb_read(ADDR_STATUS, status);
-      if (status[3:2] != 2'b00)
-        fail($sformatf("STATUS reserved bits read %b", status[3:2]));
+      if (status[31:4] != 28'h0 || status[3])
+        fail($sformatf("STATUS reads %08h: unused bits or the sticky bit of channel 1 set", status));
+      if (status[0] && !status[2])
+        fail($sformatf("STATUS reads %08h: the flag of channel 0 is set and its sticky bit is not", status));
+      if (status[2] && expect_position[0] < first_on)
+        fail($sformatf("sticky bit of channel 0 set before decision %0d, the first under the flag, had left",
+                       first_on - 1));
+      if (!status[2] && decisions_before > first_on)
+        fail($sformatf("sticky bit of channel 0 clear in a read after decision %0d, which was under the flag",
+                       first_on));
       seen[0] |= status[0];
       seen[1] |= status[1];
+      seen_sticky |= status[2];
       repeat (40) @(posedge clk_apb);
     end
     finish_stream_case(500.0);
     if (!seen[0])
       fail("channel 0 detect flag never seen set in STATUS");
+    if (!seen_sticky)
+      fail("channel 0 sticky bit never seen set in STATUS");
     if (seen[1])
       fail("channel 1 detect flag set without samples");
+
+    // the flag stays on after the last symbol, so every clear meets a set in the same cycle
+    status_expect(4'h5, "cw: flag and sticky bit of channel 0 after the stream");
+    status_clear(2'b01);
+    status_expect(4'h5, "cw: clear of channel 0 while its subtraction is on");
+    status_clear(2'b11);
+    status_expect(4'h5, "cw: clear of both channels while channel 0 subtracts");
+    note($sformatf("cw: sticky bit set from decision %0d, clears while the flag is on left it set", first_on));
     if (window > expect_count[0] || window <= 0)
       fail($sformatf("error power window %0d does not fit %0d symbols", window, expect_count[0]));
     power = 0.0;
@@ -1296,19 +1339,70 @@ module damson_eq_tb;
                    bound));
     if (power >= bound)
       fail($sformatf("cw error power %0.4f not below %0.4f", power, bound));
+    sticky_edge_sweeps();
   endtask
 
   task automatic run_idle();
     int position;
+    int single;
+    bit earlier;
+    realtime spacing;
     load_case("idle", 1'b0);
     if (!have_channel[0] || have_channel[1])
       fail("idle case needs samples on channel 0 only");
+
+    // symbols s and s + 2 under the flag alone, with the flag on somewhere before s - 1
+    single = -1;
+    earlier = 1'b0;
+    for (int k = 2; k + 3 < expect_count[0] && single < 0; k++) begin
+      earlier |= detect_word(0, k - 2) == 2'b01;
+      if (earlier && detect_word(0, k - 1) == 2'b00 && detect_word(0, k) == 2'b01 && detect_word(0, k + 1) == 2'b00
+          && detect_word(0, k + 2) == 2'b01 && detect_word(0, k + 3) == 2'b00)
+        single = k;
+    end
+    if (single < 0)
+      fail("idle case: no two symbols alone under the detect flag, one symbol apart, in ch0_detect.hex");
+
     power_up();
     write_config(case_ctrl, case_step, case_detect);
     #1000.0;
     monitor_model(0, 0, expect_count[0]);
     monitor_mode[1] = MONITOR_FORBID;
-    position = 0;
+
+    // up to decision s - 2 the flag ends off, after earlier symbols under it
+    push_samples(0, 0, 2 * (single - 1));
+    rate[0] = rate_for(1.3);
+    wait_decisions(0, single - 1, 100.0);
+    repeat (4 * PASS_CYCLES) @(posedge clk_core);
+    status_expect(4'h4, "idle: flag off after earlier symbols under it");
+    status_clear(2'b01);
+    status_expect(4'h0, "idle: clear while the subtraction is off");
+
+    // pairs s - 1 and s back to back: the flag is on from the end of pass s - 1 to the end of pass s
+    rate[0] = 0;
+    push_samples(0, 2 * (single - 1), 4);
+    burst[0] = 4;
+    wait_decisions(0, single + 1, 100.0);
+    repeat (4 * PASS_CYCLES) @(posedge clk_core);
+    spacing = decision_time0[single] - decision_time0[single - 1];
+    if (spacing > (2.0 * PASS_CYCLES + 0.5) * core_period)
+      fail($sformatf("idle: decisions %0d and %0d are %0.1f ns apart, more than one symbol at the scheduled rate",
+                     single - 1, single, spacing));
+    status_expect(4'h4, "idle: sticky bit after one symbol under the flag");
+
+    // the same for symbol s + 2, with no access between the clear and the on-time, so a clear that
+    // lasted beyond its own request would show
+    status_clear(2'b01);
+    push_samples(0, 2 * (single + 1), 4);
+    burst[0] = 4;
+    wait_decisions(0, single + 3, 100.0);
+    repeat (4 * PASS_CYCLES) @(posedge clk_core);
+    status_expect(4'h4, "idle: sticky bit after a clear and a second one-symbol on-time");
+    status_clear(2'b01);
+    status_expect(4'h0, "idle: clear after the one-symbol on-time");
+    note($sformatf("idle: flag on for symbols %0d and %0d alone, %0.1f ns between passes, caught by the sticky bit",
+                   single, single + 2, spacing));
+    position = single + 3;
     while (position < expect_count[0]) begin
       int chunk;
       chunk = random_range(10, 60);
@@ -1435,6 +1529,303 @@ module damson_eq_tb;
     apb_expect(ADDR_OVERFLOW, 32'h0, 32'h3, "no overflow after core reset");
   endtask
 
+  // random samples at a fraction of the line rate, with their decisions unchecked
+  task automatic stream_noise(input int channel, input int count, input real factor);
+    for (int k = 0; k < count; k++) begin
+      if (channel == 0)
+        queue0.push_back(24'(random_next()));
+      else
+        queue1.push_back(24'(random_next()));
+    end
+    rate[channel] = rate_for(factor);
+  endtask
+
+  // a core reset and its sweep clear the taps, and with adaptation off the predictor stays at zero,
+  // so Sr equals Sp and DETECT alone sets both flags (gains 0) or clears them (gains 255)
+  task automatic flags_from_detect(input string what);
+    monitor_mode[0] = MONITOR_OFF;
+    monitor_mode[1] = MONITOR_OFF;
+    clear_source(0);
+    clear_source(1);
+    rst_core_n = 1'b0;
+    monitor_core_reset();
+    #100.0;
+    rst_core_n = 1'b1;
+    wait_ready(30.0);
+    write_config(32'h0005_0003, RESET_STEP, 32'h0000_0000);
+    stream_noise(0, 4000, 0.9);
+    stream_noise(1, 4000, 0.9);
+    apb_poll(ADDR_STATUS, 32'hF, 32'hF, 20.0, {what, ": both flags set with gains 0"});
+    apb_write(ADDR_DETECT, 32'h0000_FFFF);
+    apb_poll(ADDR_STATUS, 32'hC, 32'hF, 20.0, {what, ": flags clear with gains 255, sticky bits kept"});
+  endtask
+
+  // sticky bits across one reset alone in mid-traffic, with an access in the first cycle after it
+  task automatic sticky_reset_check(input string which);
+    logic [31:0] data;
+    bit error;
+    int waits;
+    flags_from_detect({which, " reset"});
+    #(real'(random_range(0, 1000)));
+    if (which == "core") begin
+      rst_core_n = 1'b0;
+      monitor_core_reset();
+      #80.0;
+      fork
+        apb_access(1'b1, ADDR_STATUS, 32'hC, 1'b1, data, error, waits);
+        begin
+          @(posedge clk_apb);
+          #0.2;
+          rst_core_n = 1'b1;
+        end
+      join
+      if (!error)
+        fail("core reset: STATUS write in the first clk_apb cycle after it ended without apb_pslverr");
+      wait_ready(30.0);
+      status_expect(4'h0, "sticky bits after a core reset");
+      apb_write(ADDR_DETECT, 32'h0000_0000);
+      apb_poll(ADDR_STATUS, 32'hF, 32'hF, 20.0, "flags and sticky bits set again after the core reset");
+    end else if (which == "front-end") begin
+      rst_fe_n = 1'b0;
+      #80.0;
+      fork
+        apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b1, data, error, waits);
+        begin
+          @(posedge clk_apb);
+          #0.2;
+          rst_fe_n = 1'b1;
+        end
+      join
+      if (error || data !== 32'hC)
+        fail($sformatf("front-end reset: STATUS read in the first clk_apb cycle after it gave %08h, apb_pslverr %0d",
+                       data, error));
+      status_clear(2'b10);
+      status_expect(4'h4, "clear of channel 1 after a front-end reset");
+      status_clear(2'b01);
+      status_expect(4'h0, "clear of channel 0 after a front-end reset");
+    end else begin
+      rst_apb_n = 1'b0;
+      #80.0;
+      @(posedge clk_apb);
+      #0.2;
+      rst_apb_n = 1'b1;
+      @(posedge clk_apb);
+      @(posedge clk_apb);
+      apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b0, data, error, waits);
+      if (!error || data !== 32'h0)
+        fail($sformatf("APB reset: STATUS read starting at the third clk_apb edge after it gave %08h, apb_pslverr %0d, while READY is still 0",
+                       data, error));
+      apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b0, data, error, waits);
+      if (error || data !== 32'h0)
+        fail($sformatf("APB reset: STATUS read after READY rose gave %08h, apb_pslverr %0d", data, error));
+
+      // with the flags on and no pass left to clear them under the reset gains, an APB reset clears
+      // the bits and the flags set them again at once
+      write_config(32'h0005_0003, RESET_STEP, 32'h0000_0000);
+      apb_poll(ADDR_STATUS, 32'hF, 32'hF, 20.0, "flags set again after the APB reset");
+      clear_source(0);
+      clear_source(1);
+      #2000.0;
+      status_expect(4'hF, "flags and sticky bits with the streams stopped");
+      rst_apb_n = 1'b0;
+      #80.0;
+      @(posedge clk_apb);
+      #0.2;
+      rst_apb_n = 1'b1;
+      repeat (3) @(posedge clk_apb);
+      apb_access(1'b0, ADDR_STATUS, 32'h0, 1'b0, data, error, waits);
+      if (error || data !== 32'hF)
+        fail($sformatf("APB reset with both flags on: STATUS read starting at the fourth clk_apb edge gave %08h, apb_pslverr %0d",
+                       data, error));
+    end
+    note($sformatf("%s reset: sticky bits behave as specified", which));
+    clear_source(0);
+    clear_source(1);
+  endtask
+
+  // STATUS accesses swept across the edge at which the detect flag of channel 0 changes. After
+  // a core reset with adaptation off, Sr equals Sp, so gains 0 set the flag at the next pass and
+  // gains 255 clear it. Each trial feeds one pair to the stopped channel and starts the access
+  // a set number of core edges from the pass's expected decision.
+  longint sweep_grid;
+  longint sweep_latency;
+  int rise_trials [int];
+  int rise_new [int];
+  int fall_trials [int];
+  int fall_new [int];
+
+  // one pair on channel 0, pushed at edge 5 of a grid interval
+  task automatic sweep_pair(output longint pushed);
+    wait_core_edge(grid_at_or_after(core_edges + 1, sweep_grid) + 5);
+    pushed = core_edges;
+    queue0.push_back(24'(random_next()));
+    queue0.push_back(24'(random_next()));
+    burst[0] += 2;
+  endtask
+
+  // monitor edge of the next decision of channel 0, then the pipeline drains
+  task automatic sweep_decision(input int seen, output longint decided);
+    realtime start;
+    start = $realtime;
+    #0.001;
+    while (decisions_seen[0] == seen) begin
+      @(posedge clk_core);
+      #0.001;
+      if ($realtime - start > 3000.0) begin
+        fail("sticky sweep: no decision within 3 us of a pair");
+        return;
+      end
+    end
+    decided = decision_edge[0];
+    repeat (4 * PASS_CYCLES) @(posedge clk_core);
+  endtask
+
+  // a STATUS read, or a write that clears channel 0, whose setup edge comes lead core edges
+  // after the expected decision; offset is that edge counted from the actual decision
+  task automatic sweep_trial(input bit write, input int lead, output int offset, output logic [31:0] data);
+    longint pushed;
+    longint setup;
+    longint decided;
+    int seen;
+    bit error;
+    int waits;
+    seen = decisions_seen[0];
+    sweep_pair(pushed);
+    wait_core_edge(pushed + sweep_latency + lead);
+    #(0.01 * real'(random_range(0, 700)));
+    @(posedge clk_apb);
+    setup = core_edges;
+    apb_access(write, ADDR_STATUS, 32'h4, 1'b0, data, error, waits);
+    if (error)
+      fail($sformatf("sticky sweep: STATUS %s at lead %0d ended with apb_pslverr", write ? "write" : "read", lead));
+    sweep_decision(seen, decided);
+    offset = int'(setup - decided);
+    sweep_latency = decided - pushed;
+  endtask
+
+  // The change lies between the lowest offset that saw the new state and the highest that saw the
+  // old one. Each offset within two of those is met twice, so that one access fell on the changing
+  // edge itself, since a synchronizer adds at most one edge. Returns the first offset still short.
+  localparam int SWEEP_NONE = 1 << 30;
+
+  function automatic int sweep_missing(input int trials [int], input int changed [int], output int low,
+                                       output int high);
+    low = SWEEP_NONE;
+    high = -SWEEP_NONE;
+    foreach (trials[offset]) begin
+      if (changed[offset] > 0 && offset < low)
+        low = offset;
+      if (changed[offset] < trials[offset] && offset > high)
+        high = offset;
+    end
+    if (low == SWEEP_NONE || high == -SWEEP_NONE)
+      return -SWEEP_NONE;
+    for (int offset = low - 2; offset <= high + 2; offset++)
+      if (!trials.exists(offset) || trials[offset] < 2)
+        return offset;
+    return SWEEP_NONE;
+  endfunction
+
+  // one read across the rise of the flag and one clear across its fall
+  task automatic sweep_round(input int lead);
+    int offset;
+    logic [31:0] data;
+    bit flag_at_clear;
+
+    // rise: a read that sees the flag also sees the bit, through the OR
+    apb_write(ADDR_DETECT, 32'h0000_0000);
+    #300.0;
+    sweep_trial(1'b0, lead, offset, data);
+    if (data[31:4] != 28'h0 || data[1] || data[3])
+      fail($sformatf("sticky sweep: read at offset %0d returned %08h with channel 1 idle", offset, data));
+    if (data[2] != data[0])
+      fail($sformatf("sticky sweep: read at offset %0d of the flag's rise returned %08h, bit 2 is not bit OR flag",
+                     offset, data));
+    rise_trials[offset]++;
+    rise_new[offset] += int'(data[0]);
+    status_expect(4'h5, "sticky sweep: flag and bit after the rise");
+
+    // fall: a clear at an edge with the flag still 1 leaves the bit set
+    apb_write(ADDR_DETECT, 32'h0000_FFFF);
+    #300.0;
+    sweep_trial(1'b1, lead, offset, data);
+    if (data[31:4] != 28'h0 || data[1] || data[3] || !data[2])
+      fail($sformatf("sticky sweep: clear at offset %0d returned %08h as the value before it", offset, data));
+    flag_at_clear = data[0];
+    fall_trials[offset]++;
+    fall_new[offset] += int'(!flag_at_clear);
+    apb_read(ADDR_STATUS, data);
+    if (data !== {29'h0, flag_at_clear, 2'b00})
+      fail($sformatf("sticky sweep: clear at offset %0d met the flag at %0d, then STATUS reads %08h, expected %08h",
+                     offset, flag_at_clear, data, {29'h0, flag_at_clear, 2'b00}));
+    if (flag_at_clear) begin
+      status_clear(2'b01);
+      status_expect(4'h0, "sticky sweep: clear after the flag fell");
+    end
+  endtask
+
+  task automatic sticky_edge_sweeps();
+    longint pushed;
+    longint decided;
+    int seen;
+    int rounds;
+    int rise_gap;
+    int fall_gap;
+    int rise_low;
+    int rise_high;
+    int fall_low;
+    int fall_high;
+    monitor_mode[0] = MONITOR_OFF;
+    monitor_mode[1] = MONITOR_OFF;
+    clear_source(0);
+    clear_source(1);
+    rst_core_n = 1'b0;
+    rst_fe_n = 1'b0;
+    monitor_core_reset();
+    #100.0;
+    rst_fe_n = 1'b1;
+    rst_core_n = 1'b1;
+    wait_ready(30.0);
+    write_config(32'h0005_0001, RESET_STEP, 32'h0000_FFFF);
+    status_clear(2'b11);
+    status_expect(4'h0, "sticky sweep: start");
+
+    // first pass gives the grid and the latency from a pushed pair to its decision
+    sweep_grid = core_edges;
+    seen = decisions_seen[0];
+    sweep_pair(pushed);
+    sweep_decision(seen, decided);
+    sweep_grid = decided - DECISION_EDGES;
+    sweep_latency = decided - pushed;
+    status_expect(4'h0, "sticky sweep: gains 255 keep the flag off");
+
+    // coarse sweep, then accesses aimed at the offsets still missing
+    rounds = 0;
+    for (int lead = -26; lead <= 4; lead++) begin
+      sweep_round(lead);
+      rounds++;
+    end
+    forever begin
+      rise_gap = sweep_missing(rise_trials, rise_new, rise_low, rise_high);
+      fall_gap = sweep_missing(fall_trials, fall_new, fall_low, fall_high);
+      if (rise_gap == -SWEEP_NONE || fall_gap == -SWEEP_NONE) begin
+        fail("sticky sweep: the accesses did not meet the flag change on both sides");
+        return;
+      end
+      if (rise_gap == SWEEP_NONE && fall_gap == SWEEP_NONE)
+        break;
+      if (rounds >= 150) begin
+        fail($sformatf("sticky sweep: offsets %0d (reads) and %0d (clears) not met twice in %0d rounds", rise_gap,
+                       fall_gap, rounds));
+        return;
+      end
+      sweep_round(((rise_gap != SWEEP_NONE) ? rise_gap : fall_gap) - random_range(1, 3));
+      rounds++;
+    end
+    note($sformatf("sticky sweep: %0d rounds, the flag change met from offset %0d to %0d by reads and from %0d to %0d by clears",
+                   rounds, rise_low, rise_high, fall_low, fall_high));
+  endtask
+
   task automatic run_reset_core();
     int pairs [3];
     int firsts [3];
@@ -1484,6 +1875,7 @@ module damson_eq_tb;
     wait_decisions(1, expect_count[1], 200.0);
     repeat (40 * PASS_CYCLES) @(posedge clk_core);
     apb_expect(ADDR_DROPS, 32'h0004_0004, 32'hFFFF_FFFF, "drops after both core resets");
+    sticky_reset_check("core");
   endtask
 
   // channel 1 streams the identity pattern with adaptation off
@@ -1605,6 +1997,7 @@ module damson_eq_tb;
     note($sformatf("reset_fe: channel 1 lost %0d pairs to the two flushes", identity_missing[1]));
     apb_expect(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, "no drops after the front-end resets");
     race_sweeps();
+    sticky_reset_check("front-end");
   endtask
 
   // One burst of eight identity pairs on channel 1, whose passes are then decided every 20
@@ -1824,6 +2217,7 @@ module damson_eq_tb;
     identity_tail(1, 100.0);
     note($sformatf("reset_apb: channel 1 discarded %0d pairs while disabled", identity_missing[1]));
     apb_expect(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, "no drops after the APB resets");
+    sticky_reset_check("APB");
   endtask
 
   // all resets together at their minimum length, at each core-cycle offset of a configuration transfer
@@ -1899,6 +2293,46 @@ module damson_eq_tb;
       apb_expect(ADDR_DROPS, 32'h0, 32'hFFFF_FFFF, "DROPS after the stream");
     end
     note("reset_all: 24 core-cycle offsets passed");
+
+    // all resets during a STATUS clear, at each core-cycle offset of its handshake, from flags and
+    // sticky bits in a random state
+    monitor_mode[0] = MONITOR_OFF;
+    monitor_mode[1] = MONITOR_OFF;
+    for (int offset = 0; offset < 20; offset++) begin
+      write_config(32'h0005_0003, RESET_STEP, random_range(0, 1) == 0 ? 32'h0000_0000 : 32'h0000_FFFF);
+      stream_noise(0, 200, 0.5 + 0.1 * random_range(0, 8));
+      stream_noise(1, 200, 0.5 + 0.1 * random_range(0, 8));
+      #(real'(random_range(0, 3000)));
+      if (random_range(0, 1) == 0)
+        apb_write(ADDR_DETECT, random_range(0, 1) == 0 ? 32'h0000_0000 : 32'h0000_FFFF);
+      fork
+        apb_access(1'b1, ADDR_STATUS, 32'hC, 1'b1, data, error, waits);
+        begin
+          wait_access_phase();
+          repeat (offset) @(posedge clk_core);
+          #(0.3 + 0.1 * real'(random_range(0, 30)));
+          rst_core_n = 1'b0;
+          rst_fe_n = 1'b0;
+          rst_apb_n = 1'b0;
+          apb_abort = 1'b1;
+          clear_source(0);
+          clear_source(1);
+          monitor_core_reset();
+        end
+      join
+      #80.0;
+      rst_core_n = 1'b1;
+      #(real'(random_range(0, 40)));
+      rst_fe_n = 1'b1;
+      rst_apb_n = 1'b1;
+      apb_abort = 1'b0;
+      repeat (3) @(posedge clk_apb);
+      expect_config(RESET_CTRL, RESET_STEP, RESET_DETECT, $sformatf("configuration after all resets in a STATUS clear, offset %0d",
+                                                                  offset));
+      wait_ready(30.0);
+      status_expect(4'h0, $sformatf("STATUS after all resets in a STATUS clear, offset %0d", offset));
+    end
+    note("reset_all: 20 core-cycle offsets of a STATUS clear passed");
   endtask
 
   // the full buffer drains before channel 0 resumes, so no pair after the burst can be dropped
@@ -2207,12 +2641,12 @@ module damson_eq_tb;
     int waits;
     logic [11:0] unmapped [12];
     logic [11:0] apb_registers [10];
-    logic [11:0] read_only [7];
+    logic [11:0] read_only [6];
     unmapped = '{12'h01C, 12'h028, 12'h02C, 12'h030, 12'h03C, 12'h058, 12'h05C, 12'h080, 12'h100, 12'h400,
                  12'h800, 12'hFFC};
     apb_registers = '{ADDR_ID, ADDR_CTRL, ADDR_STEP, ADDR_DETECT, ADDR_READY, ADDR_WIN_ADDR, ADDR_WIN_WDATA_I,
                       ADDR_WIN_WDATA_Q, ADDR_WIN_RDATA_I, ADDR_WIN_RDATA_Q};
-    read_only = '{ADDR_ID, ADDR_READY, ADDR_STATUS, ADDR_SYMBOLS, ADDR_DROPS, ADDR_WIN_RDATA_I, ADDR_WIN_RDATA_Q};
+    read_only = '{ADDR_ID, ADDR_READY, ADDR_SYMBOLS, ADDR_DROPS, ADDR_WIN_RDATA_I, ADDR_WIN_RDATA_Q};
 
     rst_core_n = 1'b0;
     rst_fe_n = 1'b0;
@@ -2227,6 +2661,7 @@ module damson_eq_tb;
     if (error || data !== 32'h0)
       fail($sformatf("READY at the first access after reset reads %08h, apb_pslverr %0d", data, error));
     apb_expect_error(1'b0, ADDR_STATUS, 32'h0, "STATUS before the core is ready");
+    apb_expect_error(1'b1, ADDR_STATUS, 32'hF, "STATUS write before the core is ready");
     apb_expect_error(1'b0, ADDR_SYMBOLS, 32'h0, "SYMBOLS before the core is ready");
     apb_expect_error(1'b1, ADDR_WIN_CMD, 32'h1, "WIN_CMD before the core is ready");
     apb_expect_error(1'b0, ADDR_WIN_CMD, 32'h0, "WIN_CMD read before the core is ready");
@@ -2284,6 +2719,12 @@ module damson_eq_tb;
       apb_expect(read_only[k], previous, 32'hFFFF_FFFF, "read-only register after a write");
     end
 
+    // STATUS takes writes, and ones in the flag and unused bits change nothing
+    apb_access(1'b1, ADDR_STATUS, 32'hFFFF_FFFF, 1'b1, data, error, waits);
+    if (error || waits < 1)
+      fail($sformatf("STATUS write: apb_pslverr %0d after %0d waits", error, waits));
+    status_expect(4'h0, "STATUS after writing ones with no subtraction");
+
     write_config(RESET_CTRL | 32'h3, RESET_STEP, RESET_DETECT);
     foreach (unmapped[k]) begin
       apb_expect_error(1'b0, unmapped[k], 32'h0, "unmapped read");
