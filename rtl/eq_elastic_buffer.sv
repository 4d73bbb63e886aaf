module eq_elastic_buffer (
  input  logic        clk_fe,
  input  logic        fe_rst_n,
  input  logic        fe_flush_n,
  input  logic        core_ready_fe,
  input  logic        fe_valid,
  input  logic [11:0] fe_i,
  input  logic [11:0] fe_q,
  output logic        overflow,
  output logic [15:0] drop_count,
  input  logic        overflow_clear,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_flush_n,
  output logic        pair_ready,
  input  logic        pop,
  output logic        rd_valid,
  output logic [23:0] rd_sample,
  input  logic        test_hold,
  input  logic        scan_en
);

  logic        in_valid;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic        phase;
  logic        in_phase;
  logic        pair_open;
  logic [8:0]  wr_ptr;
  logic [8:0]  wr_ptr_next;
  logic [8:0]  wr_gray;
  logic [7:0]  rd_gray_fe;
  logic [8:0]  rd_ptr_fe;
  logic [8:0]  used;
  logic        room;
  logic        first_accept;
  logic        first_drop;
  logic        second_accept;
  logic        write;
  logic        overflow_set;
  logic [31:0] wr_word;
  logic [8:0]  wr_ptr_d;
  logic [7:0]  wr_addr;

  logic [8:0]  rd_ptr;
  logic [8:0]  rd_ptr_next;
  logic [7:0]  rd_gray;
  logic [8:0]  wr_gray_core;
  logic [8:0]  wr_ptr_core;
  logic [8:0]  stored;
  logic        pop_read;
  logic        pop_first;
  logic        pop_second;
  logic        read_pending;
  logic [6:0]  rd_pair;
  logic [31:0] rd_word;
  logic [31:0] wr_side_word;
  logic        unused;

  // input port registers
  always_ff @(posedge clk_fe or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      in_valid <= 1'b0;
      in_i     <= '0;
      in_q     <= '0;
      in_phase <= 1'b0;
      phase    <= 1'b0;
    end else begin
      in_valid <= fe_valid;
      if (fe_valid) begin
        in_i     <= fe_i;
        in_q     <= fe_q;
        in_phase <= phase;
        phase    <= ~phase;
      end
    end
  end

  // free space seen from the write side
  eq_sync #(.WIDTH(8), .STAGES(2)) u_rd_gray_sync (
    .clk   (clk_fe),
    .rst_n (fe_flush_n),
    .d     (rd_gray),
    .q     (rd_gray_fe)
  );

  // the read pointer moves in pairs, so its gray code counts pairs
  always_comb begin
    rd_ptr_fe[0] = 1'b0;
    for (int i = 0; i < 8; i++) begin
      rd_ptr_fe[i+1] = ^(rd_gray_fe >> i);
    end
  end

  assign used = wr_ptr - rd_ptr_fe;
  assign room = (used <= 9'd254);

  // whole-pair admission
  assign first_accept  = in_valid & ~in_phase & room & core_ready_fe;
  assign first_drop    = in_valid & ~in_phase & ~(room & core_ready_fe);
  assign second_accept = in_valid & in_phase & pair_open;
  assign write         = first_accept | second_accept;
  assign overflow_set  = first_drop & core_ready_fe;
  assign wr_ptr_next   = wr_ptr + 9'd1;
  assign wr_word       = {7'd0, in_phase, in_i, in_q};

  // gray pointer changes on the edge that writes the word
  always_ff @(posedge clk_fe or negedge fe_flush_n) begin
    if (!fe_flush_n) begin
      wr_ptr    <= '0;
      wr_gray   <= '0;
      pair_open <= 1'b0;
    end else begin
      if (write) begin
        wr_ptr  <= wr_ptr_next;
        wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
      end
      if (in_valid) begin
        pair_open <= first_accept;
      end
    end
  end

  // The memory's write address is a copy of the write pointer without a reset, so that an own
  // rst_fe_n, which clears the pointer at once, never moves the address inside the setup window
  // of a write: a write at the edge where the reset asserts lands in the slot that the pointer
  // named, which holds no stored word. The copy takes the pointer's next value at every edge, so
  // it equals the pointer at every edge with a write. The first write after a flush comes at the
  // second edge after the flush ends at the earliest (the sample register, the pair flag and the
  // front end's core-ready level are cleared with the pointer), and the copy has followed the
  // cleared pointer by then.
  assign wr_ptr_d = write ? wr_ptr_next : wr_ptr;

  always_ff @(posedge clk_fe) begin
    wr_addr <= wr_ptr_d[7:0];
  end

  // sticky overflow and drop count
  always_ff @(posedge clk_fe or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      overflow   <= 1'b0;
      drop_count <= '0;
    end else begin
      if (overflow_set) begin
        overflow <= 1'b1;
      end else if (overflow_clear) begin
        overflow <= 1'b0;
      end
      if (overflow_clear) begin
        drop_count <= {15'd0, first_drop};
      end else if (first_drop && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

  // stored words seen from the read side
  eq_sync #(.WIDTH(9), .STAGES(2)) u_wr_gray_sync (
    .clk   (clk_core),
    .rst_n (core_flush_n),
    .d     (wr_gray),
    .q     (wr_gray_core)
  );

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      wr_ptr_core[i] = ^(wr_gray_core >> i);
    end
  end

  assign stored       = wr_ptr_core - rd_ptr;
  assign read_pending = pop_read | pop_first;
  assign rd_ptr_next  = rd_ptr + 9'd2;

  // pointer moves with the grid decision
  always_ff @(posedge clk_core or negedge core_flush_n) begin
    if (!core_flush_n) begin
      rd_ptr     <= '0;
      rd_gray    <= '0;
      pair_ready <= 1'b0;
    end else begin
      if (pop) begin
        rd_ptr <= rd_ptr_next;
      end
      if (pop_first) begin
        rd_gray <= rd_ptr[8:1] ^ (rd_ptr[8:1] >> 1);
      end
      if (pop) begin
        pair_ready <= (stored >= 9'd4);
      end else begin
        pair_ready <= (stored >= 9'd2);
      end
    end
  end

  // A flush that lands after the grid decision must not cut off the pair that the decision
  // took, because the sequencer has started that pass. The read and its address therefore
  // follow the core reset only. The two words outlive the read, because the write side is
  // held in reset far longer than the three cycles that the read takes.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_pair    <= '0;
      pop_read   <= 1'b0;
      pop_first  <= 1'b0;
      pop_second <= 1'b0;
      rd_valid   <= 1'b0;
    end else begin
      if (!(pop || read_pending)) begin
        rd_pair <= rd_ptr[7:1];
      end
      pop_read   <= pop;
      pop_first  <= pop_read;
      pop_second <= pop_first;
      rd_valid   <= pop_first | pop_second;
    end
  end

  // read data goes straight from the macro into the capture register
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_sample <= '0;
    end else begin
      rd_sample <= rd_word[23:0];
    end
  end

  eq_sram_2p u_ram (
    .a_clk     (clk_fe),
    .a_men     (write),
    .a_wen     (write),
    .a_ren     (1'b0),
    .a_addr    (wr_addr),
    .a_din     (wr_word),
    .a_dout    (wr_side_word),
    .b_clk     (clk_core),
    .b_men     (read_pending),
    .b_wen     (1'b0),
    .b_ren     (read_pending),
    .b_addr    ({rd_pair, pop_first}),
    .b_din     (32'd0),
    .b_dout    (rd_word),
    .test_hold (test_hold)
  );

  assign unused = &{1'b0, wr_side_word, rd_word[31:24], rd_ptr[0], scan_en};

endmodule
