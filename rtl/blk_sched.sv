module blk_sched #(
  parameter int EQ_TAPS = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic blk_avail,
  input  logic [2:0] blk_chan,
  input  logic blk_half,
  input  logic blk_ctx_valid,
  output logic blk_take,
  output logic blk_ctx_read,
  output logic blk_done,
  output logic blk_drop,
  input  logic [7:0] hist_wr_soon,
  output logic eng_req,
  output logic [2:0] eng_chan,
  output logic eng_we,
  output logic [8:0] eng_addr,
  output logic [31:0] eng_wdata,
  input  logic [31:0] eng_rdata,
  input  logic [511:0] cfg_word,
  input  logic coef_pending,
  input  logic coef_seen,
  input  logic [2:0] coef_chan,
  input  logic [511:0] coef_set,
  output logic coef_ack,
  output logic [7:0] coef_valid,
  input  logic take_stop,
  output logic eng_idle,
  output logic erased_inc,
  output logic clipped_inc,
  output logic dropped_inc,
  output logic wb0_men,
  output logic wb0_wen,
  output logic wb0_ren,
  output logic [7:0] wb0_addr,
  output logic [31:0] wb0_din,
  input  logic [31:0] wb0_dout,
  output logic wb1_men,
  output logic wb1_wen,
  output logic wb1_ren,
  output logic [7:0] wb1_addr,
  output logic [31:0] wb1_din,
  input  logic [31:0] wb1_dout,
  output logic ers_men,
  output logic ers_wen,
  output logic ers_ren,
  output logic [7:0] ers_addr,
  output logic [31:0] ers_din,
  // only the blanked bit is read back
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ers_dout,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic coef_men,
  output logic coef_wen,
  output logic coef_ren,
  output logic [5:0] coef_addr,
  output logic [63:0] coef_din,
  input  logic [63:0] coef_dout
);

  // pipeline enable and the block in work
  logic en;
  logic en_delayed;
  logic running;
  logic dropping;
  logic idle;
  logic take_now;
  logic [2:0] block_chan;
  logic block_half;
  logic block_ctx_valid;
  logic [63:0] cfg_q;
  logic [1:0] iterations;

  // coefficient bursts
  logic burst_active;
  logic [2:0] burst_index;
  logic [2:0] burst_chan;
  logic burst_acked;
  logic burst_wanted;
  logic burst_start;

  // coefficient reads of the setup
  logic coef_read_active;
  logic [2:0] coef_read_index;
  logic coef_read_next;
  logic coef_land_first;
  logic coef_land_second;
  logic [2:0] coef_land_first_index;
  logic [2:0] coef_land_second_index;
  logic [511:0] coef_q;

  // run state, advanced in enabled cycles
  logic [1:0] pass_index;
  logic read_active;
  logic [8:0] read_index;
  logic stream_done;
  logic output_done;
  logic symbol_done;
  logic [4:0] context_pointer;
  logic [3:0] context_filled;
  logic write_valid;
  logic [7:0] write_word;
  logic [31:0] write_data;
  logic first_valid;
  logic [8:0] first_index;
  logic [1:0] first_source;
  logic second_valid;
  logic [8:0] second_index;
  logic [1:0] second_source;

  logic running_next;
  logic [1:0] pass_next;
  logic read_active_next;
  logic [8:0] read_index_next;
  logic stream_done_next;
  logic output_done_next;
  logic symbol_done_next;
  logic [4:0] context_pointer_next;
  logic [3:0] context_filled_next;
  logic write_valid_next;
  logic [7:0] write_word_next;
  logic [31:0] write_data_next;

  // context of the block
  logic [31:0] context_x [14];
  logic [13:0] context_b;
  logic [15:0] context_d;
  logic [447:0] ctx_x;
  logic [31:0] context_read;

  // pass pipeline signals
  logic pass_start;
  logic detect_start;
  logic first_sample;
  logic in_valid;
  logic [7:0] in_n;
  logic [31:0] in_x;
  logic in_b;
  logic sym_valid;
  logic [6:0] sym_k;
  logic [20:0] sym_word;
  logic [3:0] sym_code;
  logic out_valid;
  logic out_context;
  logic out_sample;
  logic [7:0] out_n;
  logic [31:0] out_x;

  logic eq_valid;
  logic [6:0] eq_k;
  logic [31:0] eq_y;
  logic eq_rel;
  logic align_valid;
  logic [31:0] align_x;
  logic align_b;

  logic detect_valid;
  logic [7:0] detect_n;
  logic signed [11:0] detect_i;
  logic signed [11:0] detect_q;
  logic signed [11:0] detect_clip_i;
  logic signed [11:0] detect_clip_q;
  logic detect_over_erase;
  logic detect_over_clip;
  logic blank_valid;
  logic [7:0] blank_n;
  logic [31:0] blank_word;
  logic [2:0] blank_erasure;

  // taking a block
  // A block is not taken in the cycle of a done or drop pulse, because the
  // queue head's context flag then still shows the state before it.
  assign idle = !running && !dropping && !blk_done && !blk_drop;
  assign burst_wanted = coef_pending && !burst_active && !burst_acked;
  assign take_now = idle && blk_avail && !take_stop && !burst_active && !burst_wanted;
  assign eng_idle = idle;
  assign dropped_inc = blk_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_take <= 1'b0;
      dropping <= 1'b0;
      blk_drop <= 1'b0;
    end else begin
      blk_take <= take_now;
      dropping <= take_now && !coef_valid[blk_chan];
      blk_drop <= dropping;
    end
  end

  // block setup, clocked only when a block is taken
  logic take_clk;

  inb_clock_gate u_take_gate (
    .clk       (clk),
    .en        (take_now),
    .scan_en   (scan_en),
    .gclk      (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      block_chan <= 3'd0;
      block_half <= 1'b0;
      block_ctx_valid <= 1'b0;
      cfg_q <= '0;
    end else begin
      block_chan <= blk_chan;
      block_half <= blk_half;
      block_ctx_valid <= blk_ctx_valid;
      cfg_q <= cfg_word[64*blk_chan +: 64];
    end
  end

  assign iterations = (cfg_q[2:1] == 2'd0) ? 2'd1 : cfg_q[2:1];
  assign eng_chan = block_chan;

  // coefficient reads, eight cycles from the take
  assign coef_read_next = take_now ? coef_valid[blk_chan] : (coef_read_active && coef_read_index != 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_read_active <= 1'b0;
      coef_read_index <= 3'd0;
      coef_land_first <= 1'b0;
      coef_land_second <= 1'b0;
    end else begin
      coef_read_active <= coef_read_next;
      coef_read_index <= take_now ? 3'd0 : coef_read_index + 3'(coef_read_active);
      coef_land_first <= coef_read_active;
      coef_land_second <= coef_land_first;
    end
  end

  always_ff @(posedge clk) begin
    coef_land_first_index <= coef_read_index;
    coef_land_second_index <= coef_land_first_index;
  end

  // Each word has its own clock gate, opened by a decoder rather than a
  // variable part-select. A netlist written by Yosys turns that select into a
  // part-select with a negative base, which the Verilator model reads as word
  // 0, and so lost words 1 to 7.
  for (genvar word = 0; word < 8; word++) begin : g_coef_word
    logic word_clk;
    logic [63:0] coef;

    inb_clock_gate u_gate (
      .clk       (clk),
      .en        (coef_land_second && coef_land_second_index == 3'(word)),
      .scan_en   (scan_en),
      .gclk      (word_clk)
    );

    always_ff @(posedge word_clk) begin
      coef <= coef_dout;
    end

    assign coef_q[64*word +: 64] = coef;
  end

  // coefficient commit bursts
  // A burst never starts while the setup reads the store. The channel's bit
  // clears as soon as the commit is seen, even under the ring's hold, and is
  // set only if the commit is still pending through the eighth write.
  assign burst_start = burst_wanted && !coef_read_next;

  // cleared at an edge, not at once, because the status snapshot reads coef_valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_active <= 1'b0;
      burst_index <= 3'd0;
      burst_chan <= 3'd0;
      burst_acked <= 1'b0;
      coef_ack <= 1'b0;
      coef_valid <= 8'd0;
    end else begin
      coef_ack <= 1'b0;
      if (burst_active) begin
        if (!coef_pending) begin
          burst_active <= 1'b0;
        end else if (burst_index == 3'd7) begin
          burst_active <= 1'b0;
          burst_acked <= 1'b1;
          coef_ack <= 1'b1;
          coef_valid[burst_chan] <= 1'b1;
        end else begin
          burst_index <= burst_index + 3'd1;
        end
      end else if (burst_start) begin
        burst_active <= 1'b1;
        burst_index <= 3'd0;
        burst_chan <= coef_chan;
      end
      if (coef_seen && !burst_active && !burst_acked) begin
        coef_valid[coef_chan] <= 1'b0;
      end
      if (!coef_pending) begin
        burst_acked <= 1'b0;
      end
    end
  end

  assign coef_men = burst_active || coef_read_active;
  assign coef_wen = burst_active;
  assign coef_ren = coef_read_active;
  assign coef_addr = burst_active ? {burst_chan, burst_index} : {block_chan, coef_read_index};
  assign coef_din = coef_set[64*burst_index +: 64];

  // run state
  logic last_pass;
  logic pass_end;
  logic [8:0] read_last;
  logic context_ready;
  logic [31:0] context_word;

  assign last_pass = pass_index == iterations;
  assign read_last = (pass_index == 2'd0) ? 9'd271 : 9'd255;
  assign pass_end = last_pass ? (write_valid && write_word == 8'hff) : (stream_done && output_done);

  always_comb begin
    if (context_pointer < 5'd14) begin
      context_ready = context_pointer[3:0] < context_filled;
      context_word = context_x[context_pointer[3:0]];
    end else begin
      context_ready = output_done && symbol_done;
      context_word = context_pointer[0] ? {16'd0, context_d} : {18'd0, context_b};
    end
  end

  always_comb begin
    running_next = running;
    pass_next = pass_index;
    read_active_next = read_active;
    read_index_next = read_index;
    stream_done_next = stream_done;
    output_done_next = output_done;
    symbol_done_next = symbol_done;
    context_pointer_next = context_pointer;
    context_filled_next = context_filled;
    write_valid_next = write_valid;
    write_word_next = write_word;
    write_data_next = write_data;

    if (en) begin
      // reads of the pass, one per enabled cycle
      if (read_active) begin
        read_index_next = read_index + 9'd1;
        if (read_index == read_last) begin
          read_active_next = 1'b0;
          stream_done_next = 1'b1;
        end
      end

      // last sample and last symbol of the pass
      if (pass_index == 2'd0 ? (blank_valid && blank_n == 8'd255) : (out_sample && out_n == 8'd255)) begin
        output_done_next = 1'b1;
      end
      if (sym_valid && sym_k == 7'd127) begin
        symbol_done_next = 1'b1;
      end
      if (last_pass && out_sample && out_n >= 8'd242) begin
        context_filled_next = context_filled + 4'd1;
      end

      // history writes of the last pass: symbols first, context words in the gaps
      write_valid_next = 1'b0;
      if (running && last_pass) begin
        if (sym_valid) begin
          write_valid_next = 1'b1;
          write_word_next = {1'b0, sym_k};
          write_data_next = {11'd0, sym_word};
        end else if (!context_pointer[4] && context_ready) begin
          write_valid_next = 1'b1;
          write_word_next = {4'hf, context_pointer[3:0]};
          write_data_next = context_word;
          context_pointer_next = context_pointer + 5'd1;
        end
      end

      // next pass or end of block
      if (running && pass_end) begin
        running_next = !last_pass;
        pass_next = pass_index + 2'd1;
        read_active_next = !last_pass;
        read_index_next = 9'd0;
        stream_done_next = 1'b0;
        output_done_next = 1'b0;
        symbol_done_next = 1'b0;
      end

      if (take_now) begin
        running_next = coef_valid[blk_chan];
        pass_next = 2'd0;
        read_active_next = coef_valid[blk_chan];
        read_index_next = 9'd0;
        stream_done_next = 1'b0;
        output_done_next = 1'b0;
        symbol_done_next = 1'b0;
        context_pointer_next = 5'd0;
        context_filled_next = 4'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pass_index <= 2'd0;
      read_active <= 1'b0;
      read_index <= 9'd0;
      stream_done <= 1'b0;
      output_done <= 1'b0;
      symbol_done <= 1'b0;
      context_pointer <= 5'd0;
      context_filled <= 4'd0;
      write_valid <= 1'b0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      running <= running_next;
      pass_index <= pass_next;
      read_active <= read_active_next;
      read_index <= read_index_next;
      stream_done <= stream_done_next;
      output_done <= output_done_next;
      symbol_done <= symbol_done_next;
      context_pointer <= context_pointer_next;
      context_filled <= context_filled_next;
      write_valid <= write_valid_next;
      if (en) begin
        first_valid <= read_active;
        second_valid <= first_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_word <= write_word_next;
    write_data <= write_data_next;
    if (en) begin
      first_index <= read_index;
      first_source <= pass_index[0] ? 2'd1 : pass_index;
      second_index <= first_index;
      second_source <= first_source;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_ctx_read <= 1'b0;
      blk_done <= 1'b0;
    end else begin
      blk_ctx_read <= en && read_active && pass_index == 2'd0 && read_index == read_last;
      blk_done <= en && running && last_pass && pass_end;
    end
  end

  // stall
  // The engine holds in any cycle in which the fifo writes the macro that
  // it would use. The enable is a register, decided a cycle ahead from the
  // history controller's notice.
  logic wr_soon_block;
  logic history_read_next;
  logic history_use_next;
  logic read_issue_next;
  logic [8:0] history_read_address;
  logic half_next;

  assign wr_soon_block = hist_wr_soon[take_now ? blk_chan : block_chan];
  assign history_read_next = read_active_next && pass_next == 2'd0;
  assign history_use_next = history_read_next || write_valid_next;
  assign half_next = take_now ? blk_half : block_half;
  assign history_read_address = read_index_next[8] ? {!half_next, 4'hf, read_index_next[3:0]} : {half_next, read_index_next[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en <= 1'b1;
      en_delayed <= 1'b1;
      eng_req <= 1'b0;
    end else begin
      en <= !(wr_soon_block && history_use_next);
      en_delayed <= en;
      eng_req <= history_use_next && !wr_soon_block;
    end
  end

  // the write stage registers drive the history port directly
  assign eng_we = write_valid;
  assign eng_wdata = write_data;

  always_ff @(posedge clk) begin
    eng_addr <= write_valid_next ? {block_half, write_word_next} : history_read_address;
  end

  // read stream into the pipeline
  // Reads are issued only in enabled cycles and used two enabled cycles
  // later. When a stall falls between, the macro output has moved on, so
  // it is kept at the first stalled cycle and used from there. The formatter
  // cannot move a history output meanwhile, because every cycle of the
  // stream is either an engine read or a fifo write on that macro.
  logic [31:0] stream_raw;
  logic [31:0] save_word;
  logic save_blanked;
  logic [31:0] stream_word;
  logic stream_blanked;

  assign stream_raw = (second_source == 2'd0) ? eng_rdata : (second_source[1] ? wb1_dout : wb0_dout);
  assign stream_word = en_delayed ? stream_raw : save_word;
  assign stream_blanked = en_delayed ? ers_dout[0] : save_blanked;

  always_ff @(posedge clk) begin
    if (en_delayed && !en) begin
      save_word <= stream_raw;
      save_blanked <= ers_dout[0];
    end
  end

  assign first_sample = en && first_valid && first_index == 9'd0;
  assign detect_start = first_sample && first_source == 2'd0;
  assign pass_start = first_sample && first_source != 2'd0;
  assign in_valid = second_valid && second_source != 2'd0;
  assign in_n = second_index[7:0];
  assign in_x = stream_word;
  assign in_b = stream_blanked;

  // context: read at the end of pass 0, repaired in the other passes but the
  // last, rebuilt in the last pass
  // Without a valid context the words are still read, and zeros are kept.
  // The pipeline takes the context only at pass_start, so a pass can repair
  // or collect context samples in the same registers.
  logic context_load;
  logic context_repair;
  logic [8:0] repair_first;
  logic [3:0] context_slot;
  logic [31:0] context_sample;

  // samples -D+1 to -1 that a window of the next pass reaches
  assign repair_first = (cfg_q[5:3] > 3'(EQ_TAPS - 1)) ? 9'(258 - EQ_TAPS) : 9'd257 - 9'(cfg_q[5:3]);
  assign out_sample = out_valid && !out_context;
  assign context_repair = !last_pass && out_valid && out_context && {1'b0, out_n} >= repair_first;
  assign context_read = block_ctx_valid ? stream_word : 32'd0;
  assign context_load = last_pass ? (out_sample && out_n >= 8'd242) : (second_valid && second_index[8]) || context_repair;
  assign context_slot = (last_pass || context_repair) ? out_n[3:0] - 4'd2 : second_index[3:0];
  assign context_sample = (last_pass || context_repair) ? out_x : context_read;

  // one clock gate for each context sample
  for (genvar slot = 0; slot < 14; slot++) begin : g_context_slot
    logic slot_clk;
    logic [31:0] sample;

    inb_clock_gate u_gate (
      .clk       (clk),
      .en        (en && context_load && context_slot == 4'(slot)),
      .scan_en   (scan_en),
      .gclk      (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      sample <= context_sample;
    end

    assign context_x[slot] = sample;
  end

  always_ff @(posedge clk) begin
    if (en) begin
      if (second_valid && second_index[8]) begin
        if (second_index[3:0] == 4'd14) begin
          context_b <= context_read[13:0];
        end
        if (second_index[3:0] == 4'd15) begin
          context_d <= context_read[15:0];
        end
      end
      if (last_pass && in_valid) begin
        for (int i = 0; i < 14; i++) begin
          if (in_n == 8'(242 + i)) begin
            context_b[i] <= in_b;
          end
        end
      end
      if (last_pass && sym_valid) begin
        for (int i = 0; i < 3; i++) begin
          if (sym_k == 7'(125 + i)) begin
            context_d[4*i +: 4] <= sym_code;
          end
        end
        if (sym_k == 7'd124) begin
          context_d[15:12] <= sym_code;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 14; i++) begin
      ctx_x[32*i +: 32] = context_x[i];
    end
  end

  // working buffer and erasure map ports
  // Writes follow the units' outputs by one cycle and never stall. Reads of
  // the next pass start one cycle after the last write of the previous one.
  logic buffer_write;
  logic buffer_write_b;
  logic [7:0] buffer_write_n;
  logic [31:0] buffer_write_data;
  logic erasure_write;
  logic read_a_next;
  logic read_b_next;
  logic read_map_next;

  assign buffer_write = en && running && (pass_index == 2'd0 ? blank_valid : (out_sample && !last_pass));
  assign buffer_write_b = pass_index == 2'd1;
  assign buffer_write_n = (pass_index == 2'd0) ? blank_n : out_n;
  assign buffer_write_data = (pass_index == 2'd0) ? blank_word : out_x;
  assign erasure_write = en && pass_index == 2'd0 && blank_valid;
  assign read_issue_next = read_active_next && !(wr_soon_block && history_use_next);
  assign read_a_next = read_issue_next && pass_next[0];
  assign read_b_next = read_issue_next && pass_next == 2'd2;
  assign read_map_next = read_issue_next && pass_next != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb0_men <= 1'b0;
      wb0_wen <= 1'b0;
      wb0_ren <= 1'b0;
      wb1_men <= 1'b0;
      wb1_wen <= 1'b0;
      wb1_ren <= 1'b0;
      ers_men <= 1'b0;
      ers_wen <= 1'b0;
      ers_ren <= 1'b0;
    end else begin
      wb0_men <= read_a_next || (buffer_write && !buffer_write_b);
      wb0_wen <= buffer_write && !buffer_write_b;
      wb0_ren <= read_a_next;
      wb1_men <= read_b_next || (buffer_write && buffer_write_b);
      wb1_wen <= buffer_write && buffer_write_b;
      wb1_ren <= read_b_next;
      ers_men <= read_map_next || erasure_write;
      ers_wen <= erasure_write;
      ers_ren <= read_map_next;
    end
  end

  // one write register serves both buffers, because a pass writes only one
  logic [31:0] buffer_din;
  logic [2:0] erasure_din;

  assign wb0_din = buffer_din;
  assign wb1_din = buffer_din;
  assign ers_din = {29'd0, erasure_din};

  always_ff @(posedge clk) begin
    wb0_addr <= read_a_next ? read_index_next[7:0] : buffer_write_n;
    wb1_addr <= read_b_next ? read_index_next[7:0] : buffer_write_n;
    buffer_din <= buffer_write_data;
    ers_addr <= read_map_next ? read_index_next[7:0] : blank_n;
    erasure_din <= blank_erasure;
  end

  // status counter pulses, one per erasure map write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      erased_inc <= 1'b0;
      clipped_inc <= 1'b0;
    end else begin
      erased_inc <= erasure_write && blank_erasure[1];
      clipped_inc <= erasure_write && blank_erasure[2];
    end
  end

  // unit clocks
  // Each runs only in the enabled cycles of its own passes, which is what
  // holds the units through a stall. Pass 0 ends seven enabled cycles after
  // the detector's last statistics update, and the last pass ends after every
  // output, so neither clock stops with work in flight.
  logic detect_clock_on;
  logic pass_clock_on;
  logic detect_clk;
  logic pass_clk;

  // Both clocks also run while the core reset is asserted, so the units see
  // clock edges under reset even when the reset was already low at power-up.
  assign detect_clock_on = !rst_n || (en && running && pass_index == 2'd0);
  assign pass_clock_on = !rst_n || (en && running && pass_index != 2'd0);

  inb_clock_gate u_detect_gate (
    .clk       (clk),
    .en        (detect_clock_on),
    .scan_en   (scan_en),
    .gclk      (detect_clk)
  );

  inb_clock_gate u_pass_gate (
    .clk       (clk),
    .en        (pass_clock_on),
    .scan_en   (scan_en),
    .gclk      (pass_clk)
  );

  // pass 0 units
  imp_detect u_imp_detect (
    .clk            (detect_clk),
    .rst_n          (rst_n),
    .pass_start     (detect_start),
    .chan           (block_chan),
    .erase_factor   (cfg_q[19:12]),
    .clip_factor    (cfg_q[27:20]),
    .level_factor   (cfg_q[35:28]),
    .envelope_min   (cfg_q[47:36]),
    .in_valid       (second_valid && second_source == 2'd0 && !second_index[8]),
    .in_n           (second_index[7:0]),
    .in_sample      (stream_word[23:0]),
    .det_valid      (detect_valid),
    .det_n          (detect_n),
    .det_i          (detect_i),
    .det_q          (detect_q),
    .det_clip_i     (detect_clip_i),
    .det_clip_q     (detect_clip_q),
    .det_over_erase (detect_over_erase),
    .det_over_clip  (detect_over_clip)
  );

  blanker u_blanker (
    .clk            (detect_clk),
    .rst_n          (rst_n),
    .erase_enable   (cfg_q[9]),
    .clip_enable    (cfg_q[10]),
    .det_valid      (detect_valid),
    .det_n          (detect_n),
    .det_i          (detect_i),
    .det_q          (detect_q),
    .det_clip_i     (detect_clip_i),
    .det_clip_q     (detect_clip_q),
    .det_over_erase (detect_over_erase),
    .det_over_clip  (detect_over_clip),
    .out_valid      (blank_valid),
    .out_n          (blank_n),
    .out_word       (blank_word),
    .out_erasure    (blank_erasure)
  );

  // pass pipeline
  fse_eq #(
    .EQ_TAPS (EQ_TAPS)
  ) u_fse_eq (
    .clk         (pass_clk),
    .rst_n       (rst_n),
    .pass_start  (pass_start),
    .ctx_x       (ctx_x),
    .ctx_b       (context_b),
    .coef_q      (coef_q),
    .cfg_q       (cfg_q),
    .in_valid    (in_valid),
    .in_n        (in_n),
    .in_x        (in_x),
    .in_b        (in_b),
    .eq_valid    (eq_valid),
    .eq_k        (eq_k),
    .eq_y        (eq_y),
    .eq_rel      (eq_rel),
    .align_valid (align_valid),
    .align_x     (align_x),
    .align_b     (align_b)
  );

  slicer u_slicer (
    .clk       (pass_clk),
    .rst_n     (rst_n),
    .cfg_q     (cfg_q),
    .eq_valid  (eq_valid),
    .eq_k      (eq_k),
    .eq_y      (eq_y),
    .eq_rel    (eq_rel),
    .sym_valid (sym_valid),
    .sym_k     (sym_k),
    .sym_word  (sym_word),
    .sym_code  (sym_code)
  );

  recon u_recon (
    .clk         (pass_clk),
    .rst_n       (rst_n),
    .pass_start  (pass_start),
    .ctx_d       (context_d),
    .ctx_valid   (block_ctx_valid),
    .coef_q      (coef_q),
    .cfg_q       (cfg_q),
    .align_valid (align_valid),
    .align_x     (align_x),
    .align_b     (align_b),
    .sym_valid   (sym_valid),
    .sym_code    (sym_code),
    .out_valid   (out_valid),
    .out_context (out_context),
    .out_n       (out_n),
    .out_x       (out_x)
  );

endmodule
