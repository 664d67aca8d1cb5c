module blk_sched_tb;

  parameter int EQ_TAPS = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #4.237 clk = !clk;

  // engine ports
  logic blk_avail = 1'b0;
  logic [2:0] blk_chan = '0;
  logic blk_half = 1'b0;
  logic blk_ctx_valid;
  logic blk_take;
  logic blk_ctx_read;
  logic blk_done;
  logic blk_drop;
  logic [7:0] hist_wr_soon = '0;
  logic eng_req;
  logic [2:0] eng_chan;
  logic eng_we;
  logic [8:0] eng_addr;
  logic [31:0] eng_wdata;
  logic [31:0] eng_rdata;
  logic [511:0] cfg_word = '0;
  logic coef_pending = 1'b0;
  logic coef_seen;
  logic [2:0] coef_chan = '0;
  logic [511:0] coef_set = '0;
  logic coef_ack;
  logic [7:0] coef_valid;
  logic take_stop = 1'b0;
  logic eng_idle;
  logic erased_inc;
  logic clipped_inc;
  logic dropped_inc;
  logic wb0_men;
  logic wb0_wen;
  logic wb0_ren;
  logic [7:0] wb0_addr;
  logic [31:0] wb0_din;
  logic [31:0] wb0_dout;
  logic wb1_men;
  logic wb1_wen;
  logic wb1_ren;
  logic [7:0] wb1_addr;
  logic [31:0] wb1_din;
  logic [31:0] wb1_dout;
  logic ers_men;
  logic ers_wen;
  logic ers_ren;
  logic [7:0] ers_addr;
  logic [31:0] ers_din;
  logic [31:0] ers_dout;
  logic coef_men;
  logic coef_wen;
  logic coef_ren;
  logic [5:0] coef_addr;
  logic [63:0] coef_din;
  logic [63:0] coef_dout;

  // no ring hold in this bench, so a commit is seen exactly while it is pending
  assign coef_seen = coef_pending;

  blk_sched #(
    .EQ_TAPS (EQ_TAPS)
  ) dut (.*);

  inb_sram_256x32 u_wb_0 (
    .clk (clk), .rst_n (rst_n), .men (wb0_men), .wen (wb0_wen), .ren (wb0_ren), .addr (wb0_addr), .din (wb0_din), .dout (wb0_dout),
    .func_off (1'b0), .scan_en   (scan_en), .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_addr ('0), .bist_din ('0)
  );

  inb_sram_256x32 u_wb_1 (
    .clk (clk), .rst_n (rst_n), .men (wb1_men), .wen (wb1_wen), .ren (wb1_ren), .addr (wb1_addr), .din (wb1_din), .dout (wb1_dout),
    .func_off (1'b0), .scan_en   (scan_en), .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_addr ('0), .bist_din ('0)
  );

  inb_sram_256x32 u_ers (
    .clk (clk), .rst_n (rst_n), .men (ers_men), .wen (ers_wen), .ren (ers_ren), .addr (ers_addr), .din (ers_din), .dout (ers_dout),
    .func_off (1'b0), .scan_en   (scan_en), .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_addr ('0), .bist_din ('0)
  );

  inb_sram_64x64 u_coef (
    .clk (clk), .rst_n (rst_n), .men (coef_men), .wen (coef_wen), .ren (coef_ren), .addr (coef_addr), .din (coef_din), .dout (coef_dout),
    .func_off (1'b0), .scan_en   (scan_en), .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_addr ('0), .bist_din ('0)
  );

  int errors = 0;

  task automatic fail(input string message);
    if (errors < 20) begin
      $display("%t: %s", $time, message);
    end
    errors++;
  endtask

  // test knobs
  int stall_per_mille = 0;
  int stall_burst = 1;
  int format_percent = 30;

  // history stand-in: one port per macro, fifo writes announced a cycle
  // ahead, formatter reads in free cycles
  logic [31:0] hist_mem [8][512];
  logic [31:0] macro_out [8];
  logic [31:0] macro_dout [8];
  logic [7:0] fifo_write = '0;
  logic [2:0] chan_delay_1;
  logic [2:0] chan_delay_2;
  int burst_left = 0;
  int burst_chan = 0;
  int fifo_writes = 0;
  int format_reads = 0;

  assign eng_rdata = macro_dout[chan_delay_2];

  always @(posedge clk) begin
    logic [7:0] soon;
    chan_delay_1 <= eng_chan;
    chan_delay_2 <= chan_delay_1;
    for (int c = 0; c < 8; c++) begin
      macro_dout[c] <= macro_out[c];
    end
    if (eng_req) begin
      if (fifo_write[eng_chan]) begin
        fail("engine access in a fifo write cycle");
      end
      if (eng_we) begin
        hist_mem[eng_chan][eng_addr] <= eng_wdata;
      end else begin
        macro_out[eng_chan] <= hist_mem[eng_chan][eng_addr];
      end
    end
    for (int c = 0; c < 8; c++) begin
      if (!fifo_write[c] && !(eng_req && eng_chan == 3'(c)) && $urandom_range(99) < format_percent) begin
        macro_out[c] <= hist_mem[c][$urandom_range(511)];
        format_reads++;
      end
    end
    fifo_writes += $countones(fifo_write);
    fifo_write <= hist_wr_soon;
    soon = '0;
    if (burst_left > 0) begin
      soon[burst_chan] = 1'b1;
      burst_left--;
    end else if ($urandom_range(999) < stall_per_mille) begin
      burst_chan = (eng_idle || $urandom_range(3) == 0) ? $urandom_range(7) : int'(eng_chan);
      burst_left = $urandom_range(stall_burst - 1);
      soon[burst_chan] = 1'b1;
    end
    hist_wr_soon <= soon;
  end

  // coefficient store mirror, seen at the store's port and the ack
  logic [63:0] coef_mirror [64];
  logic [7:0] valid_mirror = '0;
  bit commit_open = 1'b0;
  bit commit_open_before = 1'b0;
  logic [63:0] staged [8];
  logic [2:0] staged_chan;
  logic [7:0] coef_valid_before;
  logic [511:0] cfg_before;

  always @(posedge clk) begin
    coef_valid_before <= coef_valid;
    cfg_before <= cfg_word;
    if (rst_n) begin
      // the bit clears one edge after the commit is first seen and stays clear until the ack
      if (commit_open_before) begin
        valid_mirror[staged_chan] = 1'b0;
      end
      if (coef_men && coef_wen) begin
        coef_mirror[coef_addr] <= coef_din;
        valid_mirror[coef_addr[5:3]] = 1'b0;
        if (coef_din != coef_set[64*coef_addr[2:0] +: 64] || coef_addr[5:3] != coef_chan) begin
          fail("burst write off the staged set");
        end
      end
      if (coef_ack) begin
        valid_mirror[staged_chan] = 1'b1;
        commit_open = 1'b0;
      end
      commit_open_before = commit_open;
      if (coef_valid != valid_mirror) begin
        fail($sformatf("coefficient valid bits %b, expected %b", coef_valid, valid_mirror));
      end
    end
  end

  // reference model state
  longint model_mean [8];
  longint model_power [8];
  logic model_context_valid [8];
  logic [31:0] model_context [8][16];

  logic [31:0] expect_symbol [128];
  logic [31:0] expect_context [16];
  int expect_erased;
  int expect_clipped;

  function automatic longint saturate(input longint value, input int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high) begin
      saturate = high;
    end else if (value < -high - 1) begin
      saturate = -high - 1;
    end else begin
      saturate = value;
    end
  endfunction

  function automatic longint magnitude(input longint value);
    magnitude = (value < 0) ? -value : value;
  endfunction

  function automatic longint limit(input longint value, input longint level);
    if (value > level) begin
      limit = level;
    end else if (value < -level) begin
      limit = -level;
    end else begin
      limit = value;
    end
  endfunction

  function automatic longint decide(input longint value, input logic qam, input longint amplitude);
    if (!qam) begin
      decide = (value >= 0) ? 1 : -1;
    end else if (value >= 2 * amplitude) begin
      decide = 3;
    end else if (value >= 0) begin
      decide = 1;
    end else if (value >= -2 * amplitude) begin
      decide = -1;
    end else begin
      decide = -3;
    end
  endfunction

  function automatic logic [1:0] code(input longint level);
    code = {level < 0, magnitude(level) == 3};
  endfunction

  function automatic longint level_of(input logic [1:0] value);
    level_of = (value[0] ? 3 : 1) * (value[1] ? -1 : 1);
  endfunction

  // whole block from the specification's formulas
  task automatic model_block(input int chan, input int half, input logic [63:0] cfg);
    longint x_i [-14:255];
    longint x_q [-14:255];
    logic b [-14:255];
    longint out_i [-14:255];
    longint out_q [-14:255];
    longint level_i [-40:300];
    longint level_q [-40:300];
    longint y_i;
    longint y_q;
    longint soft_i;
    longint soft_q;
    longint decided_i [-4:127];
    longint decided_q [-4:127];
    logic reliable [128];
    longint w_i [8];
    longint w_q [8];
    longint h_i [8];
    longint h_q [8];
    longint mean_history [257];
    longint power_history [257];
    int iterations;
    int delay;
    int shift;
    longint amplitude;
    logic [63:0] coefficient;
    iterations = (cfg[2:1] == 0) ? 1 : int'(cfg[2:1]);
    delay = int'(cfg[5:3]);
    shift = int'(cfg[8:6]);
    amplitude = longint'(cfg[61:48]);
    for (int j = 0; j < 8; j++) begin
      coefficient = coef_mirror[8 * chan + j];
      w_i[j] = longint'($signed(coefficient[15:0]));
      w_q[j] = longint'($signed(coefficient[31:16]));
      h_i[j] = longint'($signed(coefficient[47:32]));
      h_q[j] = longint'($signed(coefficient[63:48]));
    end

    // pass 0
    mean_history[0] = model_mean[chan];
    power_history[0] = model_power[chan];
    expect_erased = 0;
    expect_clipped = 0;
    for (int n = 0; n < 256; n++) begin
      longint sample_i;
      longint sample_q;
      longint mean;
      longint power;
      longint envelope;
      longint level;
      longint clip_i;
      longint clip_q;
      longint clip_envelope;
      logic erased;
      logic clipped;
      int lag;
      sample_i = longint'($signed(hist_mem[chan][256 * half + n][23:12]));
      sample_q = longint'($signed(hist_mem[chan][256 * half + n][11:0]));
      lag = (n < 8) ? 0 : n - 8;
      mean = mean_history[lag];
      power = power_history[lag];
      envelope = magnitude(sample_i) + magnitude(sample_q);
      level = (mean * longint'(cfg[35:28])) >> 12;
      level = (level < longint'(cfg[47:36])) ? longint'(cfg[47:36]) : level;
      level = (level > 2047) ? 2047 : level;
      clip_i = limit(sample_i, level);
      clip_q = limit(sample_q, level);
      erased = cfg[9] && envelope > longint'(cfg[47:36]) && envelope * envelope > ((power * longint'(cfg[19:12])) >> 8);
      clipped = !erased && cfg[10] && envelope > longint'(cfg[47:36]) && envelope * envelope > ((power * longint'(cfg[27:20])) >> 8);
      x_i[n] = erased ? 0 : (clipped ? clip_i : sample_i) * 4;
      x_q[n] = erased ? 0 : (clipped ? clip_q : sample_q) * 4;
      b[n] = erased || clipped;
      expect_erased += int'(erased);
      expect_clipped += int'(clipped);
      clip_envelope = magnitude(clip_i) + magnitude(clip_q);
      mean_history[n + 1] = mean_history[n] + (((clip_envelope << 8) - mean_history[n]) >>> 5);
      power_history[n + 1] = power_history[n] + (((clip_envelope * clip_envelope << 4) - power_history[n]) >>> 5);
    end
    model_mean[chan] = mean_history[256];
    model_power[chan] = power_history[256];

    // context
    for (int i = 0; i < 14; i++) begin
      x_i[-14 + i] = model_context_valid[chan] ? longint'($signed(model_context[chan][i][31:16])) : 0;
      x_q[-14 + i] = model_context_valid[chan] ? longint'($signed(model_context[chan][i][15:0])) : 0;
      b[-14 + i] = model_context_valid[chan] ? model_context[chan][14][i] : 1'b0;
    end
    // symbol 124 sits in bits 15:12 of word 255, after symbols 125 to 127
    for (int k = -4; k < 0; k++) begin
      int field;
      field = (k == -4) ? 12 : 4 * (k + 3);
      decided_i[k] = model_context_valid[chan] ? level_of(model_context[chan][15][field +: 2]) : 0;
      decided_q[k] = model_context_valid[chan] ? level_of(model_context[chan][15][field + 2 +: 2]) : 0;
    end

    // passes 1 to ITER
    for (int pass = 1; pass <= iterations; pass++) begin
      for (int k = 0; k < 128; k++) begin
        longint acc_i;
        longint acc_q;
        acc_i = 0;
        acc_q = 0;
        reliable[k] = 1'b0;
        for (int j = 0; j < EQ_TAPS; j++) begin
          acc_i += w_i[j] * x_i[2 * k + 1 - j] - w_q[j] * x_q[2 * k + 1 - j];
          acc_q += w_i[j] * x_q[2 * k + 1 - j] + w_q[j] * x_i[2 * k + 1 - j];
          reliable[k] = reliable[k] | b[2 * k + 1 - j];
        end
        y_i = saturate(acc_i >>> 14, 16);
        y_q = saturate(acc_q >>> 14, 16);
        decided_i[k] = decide(y_i, cfg[0], amplitude);
        decided_q[k] = decide(y_q, cfg[0], amplitude);
        soft_i = saturate(y_i >>> shift, 10);
        soft_q = saturate(y_q >>> shift, 10);
        expect_symbol[k] = {11'd0, reliable[k], 10'(soft_i), 10'(soft_q)};
      end
      for (int m = -40; m <= 300; m++) begin
        level_i[m] = 0;
        level_q[m] = 0;
      end
      for (int k = -4; k < 128; k++) begin
        level_i[2 * k + 1 - delay] = decided_i[k];
        level_q[2 * k + 1 - delay] = decided_q[k];
      end
      for (int n = -14; n < 256; n++) begin
        longint sum_i;
        longint sum_q;
        sum_i = 0;
        sum_q = 0;
        for (int i = 0; i < 8; i++) begin
          sum_i += h_i[i] * level_i[n - i] - h_q[i] * level_q[n - i];
          sum_q += h_i[i] * level_q[n - i] + h_q[i] * level_i[n - i];
        end
        out_i[n] = b[n] ? saturate(sum_i >>> 2, 16) : x_i[n];
        out_q[n] = b[n] ? saturate(sum_q >>> 2, 16) : x_q[n];
      end
      for (int n = 0; n < 256; n++) begin
        x_i[n] = out_i[n];
        x_q[n] = out_q[n];
      end

      // context samples that the next pass's windows reach are repaired
      if (pass < iterations) begin
        for (int n = (1 - delay > 2 - EQ_TAPS) ? 1 - delay : 2 - EQ_TAPS; n < 0; n++) begin
          x_i[n] = out_i[n];
          x_q[n] = out_q[n];
        end
      end
    end

    // context left for the next block
    for (int i = 0; i < 14; i++) begin
      expect_context[i] = {16'(out_i[242 + i]), 16'(out_q[242 + i])};
    end
    expect_context[14] = '0;
    for (int i = 0; i < 14; i++) begin
      expect_context[14][i] = b[242 + i];
    end
    expect_context[15] = '0;
    for (int k = 125; k < 128; k++) begin
      expect_context[15][4 * (k - 125) +: 4] = {code(decided_q[k]), code(decided_i[k])};
    end
    expect_context[15][15:12] = {code(decided_q[124]), code(decided_i[124])};
  endtask

  // block source and checks
  int next_block = 0;
  int blocks_total = 0;
  int blocks_done = 0;
  int blocks_dropped = 0;
  int drop_expected = 0;
  logic block_in_work = 1'b0;
  logic block_dropping = 1'b0;
  logic context_read_seen = 1'b0;
  int work_chan;
  int work_half;
  logic [63:0] work_cfg;
  int take_cycle;
  int cycle = 0;
  int block_cycles_max = 0;
  int block_cycles_min = 1 << 30;
  int erased_seen = 0;
  int clipped_seen = 0;
  int erased_total = 0;
  int clipped_total = 0;
  logic next_half [8];
  logic context_valid [8];
  int chan_plan [$];
  int noise = 200;
  int sets_old = 0;
  int sets_new = 0;
  logic commit_busy = 1'b0;
  int impulse_percent = 5;

  assign blk_ctx_valid = context_valid[blk_chan];

  task automatic offer_block(input int chan);
    int half;
    int quiet;
    int loud;
    quiet = ($urandom_range(1) || !context_valid[chan]) ? 6 : 0;
    loud = 0;
    if (!context_valid[chan] && (blocks_total == 2 || $urandom_range(1))) begin
      quiet = 0;
      loud = 8;
    end
    half = int'(next_half[chan]);
    next_half[chan] = !next_half[chan];
    for (int n = 0; n < 256; n++) begin
      logic signed [11:0] sample_i;
      logic signed [11:0] sample_q;
      sample_i = 12'($signed($urandom_range(2 * noise)) - noise);
      sample_q = 12'($signed($urandom_range(2 * noise)) - noise);
      if (n < loud || (n >= quiet && $urandom_range(99) < (n >= 240 ? 4 * impulse_percent : impulse_percent))) begin
        sample_i = 12'($urandom);
        sample_q = 12'($urandom);
      end
      hist_mem[chan][256 * half + n] = {8'd0, sample_i, sample_q};
    end
    blk_chan <= 3'(chan);
    blk_half <= half[0];
    blk_avail <= 1'b1;
  endtask

  // unit clocks
  // Neither runs while the engine is idle, and a pipeline whose clock stops
  // for lack of work must have nothing left in flight, or a valid or a
  // statistics update would wait for the next block.
  int detect_edges = 0;
  int pass_edges = 0;

  always @(posedge dut.detect_clk) begin
    detect_edges++;
    if (rst_n && eng_idle) begin
      fail("pass 0 clock runs while idle");
    end
  end

  always @(posedge dut.pass_clk) begin
    pass_edges++;
    if (rst_n && eng_idle) begin
      fail("pass clock runs while idle");
    end
  end

  always @(posedge clk) begin
    if (rst_n && !(dut.running && dut.pass_index == 2'd0)) begin
      if (dut.u_imp_detect.s1_valid || dut.u_imp_detect.s2_valid || dut.u_imp_detect.s3_valid
          || dut.u_imp_detect.det_valid || dut.u_imp_detect.s5_valid || dut.u_imp_detect.s6_valid
          || dut.u_imp_detect.s7_valid || dut.u_imp_detect.s8_valid || dut.u_blanker.out_valid) begin
        fail("pass 0 clock stopped with samples in flight");
      end
    end
    if (rst_n && !(dut.running && dut.pass_index != 2'd0)) begin
      if (dut.u_fse_eq.line_valid[0] || dut.u_fse_eq.stage_valid != 3'd0 || dut.u_fse_eq.eq_valid
          || dut.u_fse_eq.align_valid || dut.u_slicer.sym_valid || dut.u_recon.merge_valid
          || dut.u_recon.out_valid) begin
        fail("pass clock stopped with samples in flight");
      end
    end
  end

  // step timing inside the engine
  int detect_start_cycle;
  int pass_start_cycles [$];
  int step_setup_max = 0;
  int step_pass0_max = 0;
  int step_pass_max = 0;
  int step_last_max = 0;

  always @(posedge clk) begin
    cycle++;
    if (dut.detect_start) begin
      detect_start_cycle = cycle;
      pass_start_cycles.delete();
      step_setup_max = (cycle - take_cycle > step_setup_max) ? cycle - take_cycle : step_setup_max;
    end
    if (dut.pass_start) begin
      if (pass_start_cycles.size() == 0) begin
        step_pass0_max = (cycle - detect_start_cycle > step_pass0_max) ? cycle - detect_start_cycle : step_pass0_max;
      end else begin
        step_pass_max = (cycle - pass_start_cycles[$] > step_pass_max) ? cycle - pass_start_cycles[$] : step_pass_max;
      end
      pass_start_cycles.push_back(cycle);
    end
    if (blk_done && pass_start_cycles.size() > 0) begin
      step_last_max = (cycle - pass_start_cycles[$] > step_last_max) ? cycle - pass_start_cycles[$] : step_last_max;
    end
    if (rst_n) begin
      erased_seen += int'(erased_inc);
      clipped_seen += int'(clipped_inc);
      if (blk_take) begin
        if (!blk_avail || block_in_work || block_dropping) begin
          fail("take without a free block");
        end
        blk_avail <= 1'b0;
        work_chan = int'(blk_chan);
        work_half = int'(blk_half);
        work_cfg = cfg_before[64 * work_chan +: 64];
        take_cycle = cycle;
        context_read_seen = 1'b0;
        if (coef_valid_before[work_chan]) begin
          if (commit_busy && staged_chan == 3'(work_chan)) begin
            if (coef_mirror[8 * work_chan + 7] == staged[7]) begin
              sets_new++;
            end else begin
              sets_old++;
            end
          end
          block_in_work = 1'b1;
          model_block(work_chan, work_half, work_cfg);
          if (model_context_valid[work_chan] != context_valid[work_chan]) begin
            fail("context flag differs from the model");
          end
        end else begin
          block_dropping = 1'b1;
          drop_expected++;
        end
      end
      if (blk_ctx_read) begin
        if (!block_in_work || context_read_seen) begin
          fail("context read pulse out of place");
        end
        context_read_seen = 1'b1;
      end
      if (blk_drop) begin
        if (!block_dropping) begin
          fail("unexpected drop");
        end
        if (!dropped_inc) begin
          fail("drop not counted");
        end
        block_dropping = 1'b0;
        blocks_dropped++;
        context_valid[work_chan] = 1'b0;
        model_context_valid[work_chan] = 1'b0;
      end
      if (blk_done) begin
        int errors_before;
        errors_before = errors;
        if (!block_in_work || !context_read_seen) begin
          fail("done out of place");
        end
        for (int k = 0; k < 128; k++) begin
          if (hist_mem[work_chan][256 * work_half + k] !== expect_symbol[k]) begin
            fail($sformatf("block %0d chan %0d symbol %0d: %h, expected %h", blocks_done, work_chan, k,
                           hist_mem[work_chan][256 * work_half + k], expect_symbol[k]));
          end
        end
        for (int i = 0; i < 16; i++) begin
          if (hist_mem[work_chan][256 * work_half + 240 + i] !== expect_context[i]) begin
            fail($sformatf("block %0d chan %0d context word %0d: %h, expected %h", blocks_done, work_chan, 240 + i,
                           hist_mem[work_chan][256 * work_half + 240 + i], expect_context[i]));
          end
          model_context[work_chan][i] = expect_context[i];
        end
        if (errors != errors_before) begin
          $display("  cfg %h", work_cfg);
        end
        erased_total += expect_erased;
        clipped_total += expect_clipped;
        block_in_work = 1'b0;
        blocks_done++;
        context_valid[work_chan] = 1'b1;
        model_context_valid[work_chan] = 1'b1;
        block_cycles_max = (cycle - take_cycle > block_cycles_max) ? cycle - take_cycle : block_cycles_max;
        block_cycles_min = (cycle - take_cycle < block_cycles_min) ? cycle - take_cycle : block_cycles_min;
      end
      if ((eng_req && eng_we && $isunknown(eng_wdata)) || (wb0_men && wb0_wen && $isunknown(wb0_din))
          || (wb1_men && wb1_wen && $isunknown(wb1_din)) || (ers_men && ers_wen && $isunknown(ers_din))) begin
        fail("unknown value written");
      end
      if (eng_idle != (!block_in_work && !block_dropping && !blk_done && !blk_drop)) begin
        fail("idle flag wrong");
      end
      // a block waits in the queue once the one before has read its context
      if (!blk_avail && !blk_take && chan_plan.size() > 0 && (!block_in_work || context_read_seen || blk_ctx_read)) begin
        offer_block(chan_plan.pop_front());
        blocks_total++;
      end
    end
  end

  // configuration and coefficients
  function automatic logic [63:0] random_cfg(input int iterations);
    logic [63:0] cfg;
    cfg = '0;
    cfg[0] = $urandom_range(1);
    cfg[2:1] = 2'(iterations);
    cfg[5:3] = 3'($urandom_range(7));
    cfg[8:6] = 3'($urandom_range(7));
    cfg[9] = ($urandom_range(3) != 0);
    cfg[10] = ($urandom_range(3) != 0);
    cfg[19:12] = 8'($urandom_range(40, 200));
    cfg[27:20] = 8'($urandom_range(20, 100));
    cfg[35:28] = 8'($urandom_range(16, 64));
    cfg[47:36] = 12'($urandom_range(0, 100));
    cfg[61:48] = 14'($urandom_range(100, 4000));
    return cfg;
  endfunction

  function automatic logic [63:0] random_coefficient(input int j);
    logic [63:0] word;
    word[15:0] = (j == 1) ? 16'sd12000 : 16'($signed($urandom_range(6000)) - 3000);
    word[31:16] = 16'($signed($urandom_range(6000)) - 3000);
    word[47:32] = 16'($signed($urandom_range(20000)) - 10000);
    word[63:48] = 16'($signed($urandom_range(20000)) - 10000);
    return word;
  endfunction

  // a commit through the handshake; with abort set, pending falls mid-burst
  task automatic commit(input int chan, input int abort_after);
    @(posedge clk);
    #1;
    for (int j = 0; j < 8; j++) begin
      coef_set[64 * j +: 64] = random_coefficient(j);
      staged[j] = coef_set[64 * j +: 64];
    end
    coef_chan = 3'(chan);
    staged_chan = 3'(chan);
    coef_pending = 1'b1;
    commit_open = 1'b1;
    commit_busy = 1'b1;
    if (abort_after > 0) begin
      do begin
        @(posedge clk);
      end while (!(coef_men && coef_wen && coef_addr[2:0] == 3'(abort_after)));
      #1;
      coef_pending = 1'b0;
      commit_open = 1'b0;
      repeat (2) @(posedge clk);
      #1;
    end else begin
      do begin
        @(posedge clk);
      end while (!coef_ack);
      repeat (2) @(posedge clk);
      #1;
      coef_pending = 1'b0;
    end
    commit_busy = 1'b0;
  endtask

  task automatic wait_blocks(input int count);
    while (blocks_done + blocks_dropped < count) begin
      @(posedge clk);
    end
  endtask

  initial begin
    int seed;
    int plan_total;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int c = 0; c < 8; c++) begin
      model_mean[c] = 0;
      model_power[c] = 0;
      model_context_valid[c] = 1'b0;
      next_half[c] = 1'b0;
      context_valid[c] = 1'b0;
      macro_out[c] = '0;
      for (int i = 0; i < 512; i++) begin
        hist_mem[c][i] = 'x;
      end
    end
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // no coefficients yet: dropped blocks
    chan_plan.push_back(2);
    chan_plan.push_back(3);
    wait_blocks(2);

    // commits, one of them cut short
    for (int c = 0; c < 8; c++) begin
      cfg_word[64 * c +: 64] = random_cfg(c % 4);
    end
    // the first block after reset starts loud with a short delay, so that
    // its reconstruction reaches the absent context decisions
    cfg_word[2:1] = 2'd2;
    cfg_word[5:3] = 3'd1;
    cfg_word[9] = 1'b1;
    commit(0, 0);
    commit(1, 0);
    commit(2, 0);
    commit(3, 4);
    commit(4, 0);
    commit(5, 0);

    // back to back at full input rate, commits landing during blocks
    stall_per_mille = 21;
    stall_burst = 2;
    for (int i = 0; i < 12; i++) begin
      chan_plan.push_back(i % 6);
    end
    plan_total = 14;
    fork
      begin
        repeat (700) @(posedge clk);
        commit(1, 0);
        repeat (900) @(posedge clk);
        commit(3, 0);
        repeat (1500) @(posedge clk);
        commit(6, 0);
      end
    join_none
    wait_blocks(plan_total);

    // three iterations and the longest decision delay for the cycle budget
    for (int c = 0; c < 8; c++) begin
      cfg_word[64 * c +: 64] = random_cfg(3);
      cfg_word[64 * c + 3 +: 3] = 3'd7;
    end
    for (int i = 0; i < 10; i++) begin
      chan_plan.push_back((i * 3) % 7);
    end
    plan_total += 10;
    wait_blocks(plan_total);
    $display("three iterations at full input rate: block %0d to %0d cycles from take to done", block_cycles_min, block_cycles_max);
    if (block_cycles_max > 1150) begin
      fail("block over 1,150 cycles");
    end
    $display("steps: setup %0d, pass 0 %0d, pass %0d, last pass with context %0d", step_setup_max, step_pass0_max, step_pass_max, step_last_max);

    // the same without fifo writes
    stall_per_mille = 0;
    block_cycles_max = 0;
    step_setup_max = 0;
    step_pass0_max = 0;
    step_pass_max = 0;
    step_last_max = 0;
    chan_plan.push_back(1);
    chan_plan.push_back(2);
    plan_total += 2;
    wait_blocks(plan_total);
    $display("three iterations without stalls: %0d cycles; steps: setup %0d, pass 0 %0d, pass %0d, last pass with context %0d",
             block_cycles_max, step_setup_max, step_pass0_max, step_pass_max, step_last_max);

    // heavy bursts of fifo writes, loud impulses, one channel back to back
    stall_per_mille = 150;
    stall_burst = 12;
    noise = 800;
    impulse_percent = 15;
    for (int c = 0; c < 8; c++) begin
      cfg_word[64 * c +: 64] = random_cfg($urandom_range(3));
    end
    for (int i = 0; i < 6; i++) begin
      chan_plan.push_back(i < 3 ? 6 : i);
    end
    plan_total += 6;
    wait_blocks(plan_total);

    // commits raised around the take: the burst waits for the setup's reads
    stall_per_mille = 0;
    for (int offset = 0; offset < 14; offset++) begin
      int chan;
      chan = offset % 6;
      repeat (3) @(posedge clk);
      #1;
      chan_plan.push_back(chan);
      plan_total++;
      repeat (offset) @(posedge clk);
      commit(chan, 0);
      wait_blocks(plan_total);
    end
    if (sets_old == 0 || sets_new == 0) begin
      fail($sformatf("commits around the take: %0d blocks kept the old set, %0d took the new", sets_old, sets_new));
    end

    // take_stop: the block in work finishes, no new one is taken
    stall_per_mille = 20;
    chan_plan.push_back(0);
    chan_plan.push_back(1);
    plan_total += 2;
    // take_stop moves away from the clock edge, because the take gate's latch
    // closes at the edge while blk_take samples take_now there
    wait (block_in_work);
    #1;
    take_stop = 1'b1;
    wait_blocks(plan_total - 1);
    repeat (400) @(posedge clk);
    if (!eng_idle || !blk_avail || block_in_work) begin
      fail("take_stop did not hold the engine");
    end
    #1;
    take_stop = 1'b0;
    wait_blocks(plan_total);
    repeat (50) @(posedge clk);

    if (blocks_done + blocks_dropped != blocks_total || drop_expected != blocks_dropped || blocks_dropped < 2) begin
      fail($sformatf("blocks offered %0d, done %0d, dropped %0d", blocks_total, blocks_done, blocks_dropped));
    end
    if (erased_seen != erased_total || clipped_seen != clipped_total) begin
      fail($sformatf("counter pulses: erased %0d/%0d, clipped %0d/%0d", erased_seen, erased_total, clipped_seen, clipped_total));
    end
    $display("unit clock edges: pass 0 %0d, passes 1 to 3 %0d, of %0d cycles", detect_edges, pass_edges, cycle);
    $display("blocks %0d done, %0d dropped; %0d erased, %0d clipped; %0d fifo writes, %0d formatter reads",
             blocks_done, blocks_dropped, erased_seen, clipped_seen, fifo_writes, format_reads);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("watchdog at %0d blocks", blocks_done + blocks_dropped);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
