`timescale 1ns/1ps

module inb_tb;

  localparam int MAX_IN = 16384;
  localparam int MAX_OUT = 8192;
  localparam int FRAME = 1096;
  localparam int BLOCK = 256;
  localparam int SYMBOLS = 128;
  localparam int VARIANTS = 4;

  // an interface reset may lose the 8 symbols of the symbol FIFO and the one on the pins
  localparam int GAP_MAX = 9;

  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_PATTERN = 2;
  localparam int READY_BEFORE_Q = 3;

  localparam int OFFER_NONE = 0;
  localparam int OFFER_SAMPLE = 1;
  localparam int OFFER_LONE = 2;

  localparam real IF_DRIVE = 4.0;
  localparam real RING_DRIVE = 20.0;
  localparam real RESET_NS = 1000.0;

  // the ring logic leaves its reset two ring edges after the pin, so a judged capture waits four
  localparam int RING_SETTLE = 4;

  // pins
  logic core_clk = 1'b0;
  logic if_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic if_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [11:0] smp_data = '0;
  logic [2:0] smp_chan = '0;
  logic smp_valid = 1'b0;
  wire smp_ready;
  wire [9:0] mdm_data;
  wire [2:0] mdm_chan;
  wire mdm_rel;
  wire mdm_valid;
  logic mdm_ready = 1'b0;
  logic ring_sdi = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  wire ring_sdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = 2'b00;
  wire [1:0] scan_out;
  logic bist_mode = 1'b0;
  wire bist_done;
  wire bist_fail;

  inb_chip dut (
    .smp_data(smp_data),
    .smp_chan(smp_chan),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .mdm_data(mdm_data),
    .mdm_chan(mdm_chan),
    .mdm_rel(mdm_rel),
    .mdm_valid(mdm_valid),
    .mdm_ready(mdm_ready),
    .core_clk(core_clk),
    .if_clk(if_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .if_rst_n(if_rst_n),
    .ring_rst_n(ring_rst_n),
    .ring_sdi(ring_sdi),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_sdo(ring_sdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_mode(bist_mode),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // run control
  string test_name = "workload";
  string cases_dir = "tests/cases";
  int errors = 0;
  int shown = 0;
  real watchdog_ns = 20.0e6;

  task automatic fail(input string text);
    errors++;
    if (shown < 30) $display("BENCH FAIL at %0.1f ns: %s", $realtime, text);
    shown++;
  endtask

  task automatic note(input string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  initial begin : watchdog
    #1.0;
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_ns / 1000.0));
    finish_run();
  end

  // clocks
  real core_period = 8.474;
  real if_period = 20.0;
  real ring_period = 100.0;

  initial begin : core_clock
    #0.9;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin : if_clock
    #2.3;
    forever begin
      if_clk = 1'b1;
      #(if_period / 2.0);
      if_clk = 1'b0;
      #(if_period / 2.0);
    end
  end

  initial begin : ring_clock
    #6.1;
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0);
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic if_cycles(input int count);
    repeat (count) @(posedge if_clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // case data
  logic [63:0] cfg_mem [0:7];
  logic [63:0] coef_mem [0:63];
  logic [63:0] coef_new [0:7];
  logic [63:0] cfg_switch [0:7];
  logic [63:0] coef_switch [0:63];
  logic [31:0] switch_mem [0:0];
  int switch_at;
  logic [26:0] in_mem [0:MAX_IN-1];
  logic [23:0] out_old [0:MAX_OUT-1];
  logic [23:0] out_new_1 [0:MAX_OUT-1];
  logic [23:0] out_new_2 [0:MAX_OUT-1];
  logic [23:0] out_new_3 [0:MAX_OUT-1];
  logic [31:0] count_mem [0:1];
  int in_count;
  int out_count;
  int variant_count;
  logic [7:0] case_channels;
  int case_blocks [8];
  string case_name;

  // per channel: position in the out files of each expected symbol
  int chan_out [8][MAX_OUT];
  int chan_out_count [8];
  int block_order [MAX_OUT / SYMBOLS];
  int block_order_count;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_hex_checked(input string path);
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing", path));
      finish_run();
    end
  endtask

  task automatic load_case(input string name);
    string base;
    base = {cases_dir, "/", name, "/"};
    case_name = name;
    read_hex_checked({base, "count.hex"});
    read_hex_checked({base, "cfg.hex"});
    read_hex_checked({base, "coef.hex"});
    read_hex_checked({base, "in.hex"});
    read_hex_checked({base, "out.hex"});
    $readmemh({base, "count.hex"}, count_mem);
    $readmemh({base, "cfg.hex"}, cfg_mem);
    $readmemh({base, "coef.hex"}, coef_mem);
    in_count = int'(count_mem[0]);
    out_count = int'(count_mem[1]);
    if (in_count > MAX_IN || out_count > MAX_OUT || out_count % SYMBOLS != 0) begin
      fail($sformatf("case %s has %0d samples and %0d symbols", name, in_count, out_count));
      finish_run();
    end
    for (int i = 0; i < MAX_IN; i++) in_mem[i] = '0;
    $readmemh({base, "in.hex"}, in_mem, 0, in_count - 1);
    for (int i = 0; i < MAX_OUT; i++) begin
      out_old[i] = '0;
      out_new_1[i] = '0;
      out_new_2[i] = '0;
      out_new_3[i] = '0;
    end
    if (out_count > 0) $readmemh({base, "out.hex"}, out_old, 0, out_count - 1);
    variant_count = 1;

    // the commit race case brings the outputs of a switch to the new set at block 1, 2 or 3
    if (file_exists({base, "coef_new.hex"})) begin
      $readmemh({base, "coef_new.hex"}, coef_new);
      for (int v = 1; v < VARIANTS; v++) read_hex_checked({base, $sformatf("out_old_new_%0d.hex", v)});
      $readmemh({base, "out_old_new_1.hex"}, out_new_1, 0, out_count - 1);
      $readmemh({base, "out_old_new_2.hex"}, out_new_2, 0, out_count - 1);
      $readmemh({base, "out_old_new_3.hex"}, out_new_3, 0, out_count - 1);
      variant_count = VARIANTS;
    end

    // the context case changes settings once, after switch_at samples
    switch_at = -1;
    if (file_exists({base, "switch.hex"})) begin
      read_hex_checked({base, "cfg_switch.hex"});
      read_hex_checked({base, "coef_switch.hex"});
      $readmemh({base, "switch.hex"}, switch_mem);
      $readmemh({base, "cfg_switch.hex"}, cfg_switch);
      $readmemh({base, "coef_switch.hex"}, coef_switch);
      switch_at = int'(switch_mem[0]);
    end
    index_case();
  endtask

  task automatic index_case();
    case_channels = '0;
    for (int c = 0; c < 8; c++) begin
      case_blocks[c] = 0;
      chan_out_count[c] = 0;
    end
    for (int i = 0; i < in_count; i++) begin
      case_channels[in_mem[i][26:24]] = 1'b1;
      case_blocks[in_mem[i][26:24]]++;
    end
    for (int c = 0; c < 8; c++) case_blocks[c] = case_blocks[c] / BLOCK;
    block_order_count = 0;
    for (int i = 0; i < out_count; i++) begin
      int c;
      c = out_old[i][23:21];
      chan_out[c][chan_out_count[c]] = i;
      chan_out_count[c]++;
      if (i % SYMBOLS == 0) begin
        block_order[block_order_count] = c;
        block_order_count++;
      end
    end
    for (int c = 0; c < 8; c++)
      if (chan_out_count[c] != case_blocks[c] * SYMBOLS)
        fail($sformatf("case %s: channel %0d has %0d samples but %0d symbols", case_name, c,
                       case_blocks[c] * BLOCK, chan_out_count[c]));
    note($sformatf("case %s: %0d samples, %0d symbols, channels %b", case_name, in_count, out_count,
                   case_channels));
  endtask

  // reset state seen by the port processes
  real core_reset_at = -1.0;
  real if_reset_at = -1.0;
  real bist_raised_at = -1.0;
  bit bist_entered = 1'b0;
  bit x_check = 1'b0;

  // sample source
  bit src_on = 1'b0;
  bit src_filler = 1'b0;
  int src_only = -1;
  int src_end = 0;
  real src_gap = 0.0;
  real src_next_time = 0.0;
  int src_sent = 0;
  bit sample_sent [MAX_IN];
  int src_first_unsent = 0;
  int src_chan_scan [8];
  bit cur_have = 1'b0;
  bit cur_q = 1'b0;
  int cur_index = -1;
  logic [26:0] cur_word = '0;
  logic [14:0] inject_queue [$];
  int lone_sent = 0;
  int accepted [8];
  real block_full_time [8][64];
  real last_accept_time = 0.0;
  int filler_seed = 1;
  int filler_chan = 0;
  int offer_kind = OFFER_NONE;
  bit ready_seen_low = 1'b0;
  int refused_run = 0;
  real push_time = -1.0;

  // modem side
  int ready_mode = READY_ALWAYS;
  int ready_seed = 7;
  bit mdm_hold_valid = 1'b0;
  logic [13:0] mdm_hold_pins = '0;
  real modem_beat_time = -1.0;
  real m_i_time = -1.0;

  task automatic src_reset_all();
    for (int i = 0; i < MAX_IN; i++) sample_sent[i] = 1'b0;
    for (int c = 0; c < 8; c++) begin
      src_chan_scan[c] = 0;
      accepted[c] = 0;
    end
    src_first_unsent = 0;
    src_sent = 0;
    cur_have = 1'b0;
    cur_q = 1'b0;
  endtask

  function automatic int next_unsent(input int only);
    if (only < 0) begin
      while (src_first_unsent < src_end && sample_sent[src_first_unsent]) src_first_unsent++;
      return (src_first_unsent < src_end) ? src_first_unsent : -1;
    end
    while (src_chan_scan[only] < src_end &&
           (sample_sent[src_chan_scan[only]] || in_mem[src_chan_scan[only]][26:24] != 3'(only)))
      src_chan_scan[only]++;
    return (src_chan_scan[only] < src_end) ? src_chan_scan[only] : -1;
  endfunction

  task automatic pick_sample();
    int index;
    if (!src_on || $realtime < src_next_time) return;
    if (src_filler) begin
      filler_seed = filler_seed * 1103515245 + 12345;
      cur_word = {3'(src_only < 0 ? filler_chan : src_only), 12'(filler_seed >> 8), 12'(filler_seed >> 20)};
      filler_chan = (filler_chan + 1) % 7;
      cur_index = -1;
      cur_have = 1'b1;
      cur_q = 1'b0;
      return;
    end
    index = next_unsent(src_only);
    if (index < 0) return;
    cur_index = index;
    cur_word = in_mem[index];
    cur_have = 1'b1;
    cur_q = 1'b0;
  endtask

  task automatic sample_taken();
    int c;
    c = cur_word[26:24];
    cur_have = 1'b0;
    cur_q = 1'b0;
    src_sent++;
    // a source held back for longer than 200 ns resumes at its own rate instead of bursting
    src_next_time = src_next_time + src_gap;
    if (src_next_time < $realtime - 200.0) src_next_time = $realtime - 200.0;
    last_accept_time = $realtime;
    if (cur_index >= 0) sample_sent[cur_index] = 1'b1;
    accepted[c]++;
    if (accepted[c] % BLOCK == 0 && accepted[c] / BLOCK <= 64)
      block_full_time[c][accepted[c] / BLOCK - 1] = $realtime;
  endtask

  // the pattern stalls one cycle in eight, at random
  function automatic bit mdm_ready_next();
    case (ready_mode)
      READY_NEVER: return 1'b0;
      READY_BEFORE_Q: return !m_phase;
      READY_PATTERN: begin
        ready_seed = ready_seed * 1103515245 + 12345;
        return ((ready_seed >> 16) & 7) != 0;
      end
      default: return 1'b1;
    endcase
  endfunction

  // interface side: drive after each if_clk edge, judge the next edge 1 ns before it
  initial begin : interface_side
    forever begin
      @(posedge if_clk);
      #(IF_DRIVE);

      offer_kind = OFFER_NONE;
      if (inject_queue.size() > 0 && !cur_q) begin
        offer_kind = OFFER_LONE;
        smp_valid = 1'b1;
        smp_chan = inject_queue[0][14:12];
        smp_data = inject_queue[0][11:0];
      end else begin
        if (!cur_have) pick_sample();
        if (cur_have) begin
          offer_kind = OFFER_SAMPLE;
          smp_valid = 1'b1;
          smp_chan = cur_word[26:24];
          smp_data = cur_q ? cur_word[11:0] : cur_word[23:12];
        end else begin
          smp_valid = 1'b0;
        end
      end
      mdm_ready = mdm_ready_next();

      #(if_period - IF_DRIVE - 1.0);
      port_checks();
      if (smp_valid && smp_ready === 1'b1) begin
        push_time = $realtime + 1.0;
        if (offer_kind == OFFER_LONE) begin
          void'(inject_queue.pop_front());
          lone_sent++;
        end else if (!cur_q) begin
          cur_q = 1'b1;
        end else begin
          sample_taken();
        end
      end
      if (smp_valid && smp_ready === 1'b0) ready_seen_low = 1'b1;
      refused_run = (smp_valid && smp_ready === 1'b0) ? refused_run + 1 : 0;
      if (mdm_valid === 1'b1 && mdm_ready) modem_beat();
      mdm_hold_valid = (mdm_valid === 1'b1) && !mdm_ready;
      mdm_hold_pins = {mdm_chan, mdm_rel, mdm_data};
    end
  end

  // port rules
  task automatic port_checks();
    real now;
    now = $realtime;
    if (x_check && core_rst_n && if_rst_n && ring_rst_n) begin
      if ($isunknown({smp_ready, mdm_valid, ring_sdo, bist_done, bist_fail, scan_out}))
        fail($sformatf("unknown control output: smp_ready %b mdm_valid %b ring_sdo %b bist_done %b bist_fail %b scan_out %b",
                       smp_ready, mdm_valid, ring_sdo, bist_done, bist_fail, scan_out));
      if (mdm_valid === 1'b1 && $isunknown({mdm_data, mdm_chan, mdm_rel}))
        fail($sformatf("unknown modem beat: data %b chan %b rel %b", mdm_data, mdm_chan, mdm_rel));
    end
    if (if_rst_n === 1'b0 && now - if_reset_at > 0.5) begin
      if (smp_ready !== 1'b0) fail($sformatf("smp_ready is %b while if_rst_n is asserted", smp_ready));
      if (mdm_valid !== 1'b0) fail($sformatf("mdm_valid is %b while if_rst_n is asserted", mdm_valid));
    end
    if (core_rst_n === 1'b0 && now - core_reset_at > 0.5) begin
      if (smp_ready !== 1'b0) fail($sformatf("smp_ready is %b while core_rst_n is asserted", smp_ready));
      if (mdm_valid !== 1'b0) fail($sformatf("mdm_valid is %b while core_rst_n is asserted", mdm_valid));
    end
    if (bist_entered && core_rst_n === 1'b1 && now - bist_raised_at > 40.0 * if_period) begin
      if (smp_ready !== 1'b0) fail("smp_ready is high after memory BIST was started");
    end
    if (mdm_hold_valid && mdm_valid === 1'b1 && if_rst_n && core_rst_n &&
        {mdm_chan, mdm_rel, mdm_data} !== mdm_hold_pins)
      fail($sformatf("modem beat changed while stalled: %h to %h", mdm_hold_pins,
                     {mdm_chan, mdm_rel, mdm_data}));
  endtask

  // output checking
  logic [7:0] loose_mask = '0;
  bit strict_order = 1'b1;
  bit out_silent = 1'b0;
  bit resync = 1'b0;
  int ptr [8];
  int order_ptr = 0;
  int cur_count = 0;
  int cur_chan = 0;
  bit cur_loose = 1'b0;
  bit cur_cut = 1'b0;
  bit cut_carry = 1'b0;
  logic [VARIANTS-1:0] alive = '1;
  logic [VARIANTS-1:0] block_alive = '1;
  bit m_phase = 1'b0;
  logic [9:0] m_i;
  logic [2:0] m_chan;
  logic m_rel;
  int symbols_in = 0;
  int blocks_in = 0;
  int loose_blocks = 0;
  int cut_blocks = 0;
  int lost_symbols = 0;

  // block timing at the modem port
  real blk_first_time [512];
  int blk_chan [512];
  int blk_index [512];
  int blk_timed = 0;

  task automatic checker_reset();
    for (int c = 0; c < 8; c++) ptr[c] = 0;
    order_ptr = 0;
    cur_count = 0;
    cur_loose = 1'b0;
    cur_cut = 1'b0;
    cut_carry = 1'b0;
    alive = '0;
    for (int v = 0; v < variant_count; v++) alive[v] = 1'b1;
    m_phase = 1'b0;
    resync = 1'b0;
    blk_timed = 0;
  endtask

  task automatic modem_beat();
    modem_beat_time = $realtime;
    if (!m_phase) begin
      m_i = mdm_data;
      m_chan = mdm_chan;
      m_rel = mdm_rel;
      m_i_time = $realtime;
      m_phase = 1'b1;
      return;
    end
    m_phase = 1'b0;
    if (mdm_chan !== m_chan || mdm_rel !== m_rel)
      fail($sformatf("Q beat tag %0d rel %b differs from its I beat (tag %0d rel %b)", mdm_chan,
                     mdm_rel, m_chan, m_rel));
    symbol_in({m_chan, m_rel, m_i, mdm_data});
  endtask

  function automatic logic [23:0] out_sym(input int v, input int i);
    case (v)
      1: return out_new_1[i];
      2: return out_new_2[i];
      3: return out_new_3[i];
      default: return out_old[i];
    endcase
  endfunction

  function automatic logic [VARIANTS-1:0] fits(input int c, input int index, input logic [23:0] s);
    logic [VARIANTS-1:0] hit;
    hit = '0;
    if (index >= chan_out_count[c]) return hit;
    for (int v = 0; v < variant_count; v++)
      hit[v] = (out_sym(v, chan_out[c][index]) == s);
    return hit;
  endfunction

  function automatic int seek(input int c, input int from, input logic [23:0] s);
    for (int g = 0; g <= GAP_MAX; g++)
      if ((fits(c, from + g, s) & alive) != '0) return g;
    return -1;
  endfunction

  function automatic string sym_text(input logic [23:0] s);
    return $sformatf("chan %0d rel %0d I %0d Q %0d", s[23:21], s[20], $signed(s[19:10]),
                     $signed(s[9:0]));
  endfunction

  // a cut block leaves the edges of the loose blocks of its channel that follow it unknown
  task automatic block_start(input int c);
    cur_cut = cut_carry && loose_mask[c] && c == cur_chan;
    cut_carry = 1'b0;
    cur_chan = c;
    cur_loose = loose_mask[c];
    block_alive = alive;
    if (blk_timed < 512) begin
      blk_first_time[blk_timed] = m_i_time;
      blk_chan[blk_timed] = c;
      blk_index[blk_timed] = cur_loose ? -1 : ptr[c] / SYMBOLS;
      blk_timed++;
    end
    if (cur_loose) begin
      loose_blocks++;
      return;
    end
    if (ptr[c] >= chan_out_count[c])
      fail($sformatf("a block of channel %0d was sent beyond the %0d expected", c,
                     chan_out_count[c] / SYMBOLS));
    if (strict_order) begin
      if (order_ptr >= block_order_count || block_order[order_ptr] != c)
        fail($sformatf("block %0d came from channel %0d, expected channel %0d", order_ptr, c,
                       order_ptr < block_order_count ? block_order[order_ptr] : -1));
      order_ptr++;
    end
  endtask

  task automatic symbol_in(input logic [23:0] s);
    int c;
    int g;
    bit started;
    bit after_reset;
    logic [VARIANTS-1:0] hit;
    c = s[23:21];
    started = 1'b0;
    after_reset = resync;
    symbols_in++;
    if (out_silent) begin
      fail($sformatf("symbol sent while no block may be sent: %s", sym_text(s)));
      return;
    end

    // after a reset of the interface domain, skip the symbols that the symbol FIFO lost
    if (resync) begin
      resync = 1'b0;
      g = loose_mask[c] ? 0 : seek(c, ptr[c], s);
      if (g < 0) begin
        fail($sformatf("after a reset, %s is not among the next %0d symbols of channel %0d",
                       sym_text(s), GAP_MAX, c));
        g = 0;
      end
      if (cur_count != 0 && cur_loose) begin
        if (c != cur_chan) cur_count = 0;
        else cur_cut = 1'b1;
      end else if (cur_count != 0 && (c != cur_chan || cur_count + g >= SYMBOLS)) begin
        if (c != cur_chan) begin
          lost_symbols += SYMBOLS - cur_count;
          ptr[cur_chan] += SYMBOLS - cur_count;
        end
        cut_blocks++;
        cur_count = 0;
      end
      if (!loose_mask[c]) begin
        lost_symbols += g;
        ptr[c] += g;
        if (cur_count != 0) begin
          cur_count = ptr[c] % SYMBOLS;
        end else if (ptr[c] % SYMBOLS != 0) begin
          blocks_in++;
          block_start(c);
          started = 1'b1;
          cur_count = ptr[c] % SYMBOLS;
        end
      end
    end

    if (!started && cur_count == 0) begin
      blocks_in++;
      block_start(c);
    end else if (!started && c != cur_chan) begin
      if (cur_loose && cur_cut) begin
        blocks_in++;
        block_start(c);
        cur_count = cur_loose ? 0 : ptr[c] % SYMBOLS;
      end else begin
        fail($sformatf("tag changed from %0d to %0d after %0d symbols of a block", cur_chan, c,
                       cur_count));
        if (!cur_loose) ptr[cur_chan] += SYMBOLS - cur_count;
        cur_count = 0;
        blocks_in++;
        block_start(c);
      end
    end

    // the block that resumes after a reset may have lost its head or may lose its tail
    if (after_reset) cur_cut = 1'b1;

    if (!cur_loose) begin
      hit = fits(c, ptr[c], s) & alive;
      if (hit == '0) begin
        if (ptr[c] < chan_out_count[c])
          fail($sformatf("channel %0d block %0d symbol %0d: got %s, expected %s", c,
                         ptr[c] / SYMBOLS, ptr[c] % SYMBOLS, sym_text(s),
                         sym_text(out_old[chan_out[c][ptr[c]]])));
        else
          fail($sformatf("channel %0d: unexpected symbol %s", c, sym_text(s)));
      end else begin
        alive = hit;
      end
      ptr[c]++;
      cur_count = ptr[c] % SYMBOLS;
      if (cur_count == 0) cur_cut = 1'b0;
    end else begin
      cur_count++;
      if (cur_count == SYMBOLS) begin
        cur_count = 0;
        cut_carry = cur_cut;
      end
    end
  endtask

  // reset pulses
  task automatic reset_assert(input bit core, input bit iface, input bit ring);
    if (core) begin
      core_rst_n = 1'b0;
      core_reset_at = $realtime;
    end
    if (iface) begin
      if_rst_n = 1'b0;
      if_reset_at = $realtime;
    end
    if (ring) begin
      ring_rst_n = 1'b0;
    end
    if (core || iface) begin
      // the sender restarts at an I beat, as a partner reset with if_rst_n does
      cur_q = 1'b0;
      m_phase = 1'b0;
      if (iface && !core) resync = 1'b1;
    end
  endtask

  task automatic reset_release(input bit core, input bit iface, input bit ring);
    if (core) core_rst_n = 1'b1;
    if (iface) if_rst_n = 1'b1;
    if (ring) ring_rst_n = 1'b1;
  endtask

  task automatic reset_pulse(input bit core, input bit iface, input bit ring);
    reset_assert(core, iface, ring);
    #(RESET_NS);
    if (ring) ring_capture = 1'b1;
    reset_release(core, iface, ring);
  endtask

  // the resets fall at 0.2 ns, so the asynchronous resets act before the first clock edge
  task automatic power_on();
    #0.2;
    reset_assert(1'b1, 1'b1, 1'b1);
    #(RESET_NS);
    reset_release(1'b1, 1'b1, 1'b1);
    x_check = 1'b1;
    ring_idle(RING_SETTLE);
  endtask

  // configuration ring
  logic [FRAME-1:0] ring_image;
  real ring_next_update = -1.0;

  task automatic ring_cycle(input logic sdi, input logic capture, input logic update, output logic sdo);
    @(posedge ring_clk);
    #(RING_DRIVE);
    ring_sdi = sdi;
    ring_capture = capture;
    ring_update = update;
    #(ring_period - RING_DRIVE - 5.0);
    sdo = ring_sdo;
  endtask

  task automatic ring_idle(input int count);
    logic sdo;
    repeat (count) ring_cycle(1'b0, 1'b0, 1'b0, sdo);
  endtask

  task automatic ring_capture_now();
    logic sdo;
    ring_cycle(1'b0, 1'b1, 1'b0, sdo);
  endtask

  task automatic ring_update_now(input bit with_capture);
    logic sdo;
    ring_cycle(1'b0, with_capture, 1'b1, sdo);
  endtask

  // shift a frame in with bit 0 first, while the captured image comes out with bit 0 first
  task automatic ring_shift(input logic [FRAME-1:0] frame);
    logic sdo;
    ring_next_update = $realtime + 5.0 + (FRAME + 1) * ring_period;
    for (int j = 0; j < FRAME; j++) begin
      ring_cycle(frame[j], 1'b0, 1'b0, sdo);
      ring_image[j] = sdo;
    end
  endtask

  function automatic logic [FRAME-1:0] make_frame(input int chan, input bit commit,
                                                  input bit use_new);
    logic [FRAME-1:0] frame;
    frame = '0;
    for (int c = 0; c < 8; c++) frame[64*c +: 64] = cfg_mem[c];
    for (int j = 0; j < 8; j++) frame[512 + 64*j +: 64] = use_new ? coef_new[j] : coef_mem[8*chan + j];
    frame[1026:1024] = 3'(chan);
    frame[1027] = commit;
    return frame;
  endfunction

  function automatic logic [7:0] img_valid();
    return ring_image[1039:1032];
  endfunction

  task automatic show_status(input string label);
    note($sformatf("%s: valid %b busy %b%b ignored %b bist %b%b group %0d erased %0d clipped %0d dropped %0d orphans %0d",
                   label, ring_image[1039:1032], ring_image[1041], ring_image[1040], ring_image[1042],
                   ring_image[1043], ring_image[1044], ring_image[1047:1045], ring_image[1063:1048],
                   ring_image[1079:1064], ring_image[1087:1080], ring_image[1095:1088]));
  endtask

  // capture the status and shift the next frame in, with both busy bits clear in the status
  task automatic ring_load(input logic [FRAME-1:0] frame, input string label);
    int tries;
    tries = 0;
    forever begin
      ring_capture_now();
      ring_shift(frame);
      if ($isunknown(ring_image)) fail($sformatf("%s: unknown bits in the ring readback", label));
      if (ring_image[1041:1040] == 2'b00) break;
      tries++;
      if (tries == 4) begin
        fail($sformatf("%s: busy bits %b still set after %0d readbacks", label, ring_image[1041:1040], tries));
        break;
      end
    end
  endtask

  // a configuration copy ends within 1 us, a commit within 2 us, and the status is at most 1 us old
  localparam int SETTLE_RING = 32;

  task automatic commit_channel(input int chan, input bit use_new);
    ring_load(make_frame(chan, 1'b1, use_new), $sformatf("commit of channel %0d", chan));
    ring_update_now(1'b0);
    ring_idle(SETTLE_RING);
  endtask

  task automatic read_status(input string label);
    ring_capture_now();
    ring_shift(make_frame(0, 1'b0, 1'b0));
    if ($isunknown(ring_image)) fail($sformatf("%s: unknown bits in the ring readback", label));
    show_status(label);
  endtask

  task automatic configure(input logic [7:0] channels);
    logic [7:0] done;
    int first;
    done = '0;
    first = 1;
    for (int c = 0; c < 8; c++) begin
      if (!channels[c]) continue;
      commit_channel(c, 1'b0);
      if (!first && img_valid() != done)
        fail($sformatf("coefficient-valid bits %b before the commit of channel %0d, expected %b",
                       img_valid(), c, done));
      done[c] = 1'b1;
      first = 0;
    end
    read_status("configured");
    if (img_valid() != done)
      fail($sformatf("coefficient-valid bits %b after configuration, expected %b", img_valid(), done));
    for (int c = 0; c < 8; c++)
      if (ring_image[64*c +: 64] != cfg_mem[c])
        fail($sformatf("configuration shadow of channel %0d reads %h, written %h", c,
                       ring_image[64*c +: 64], cfg_mem[c]));
  endtask

  // traffic
  task automatic stream_start(input int count, input real gap_ns);
    src_end = count;
    src_gap = gap_ns;
    src_next_time = $realtime;
    src_filler = 1'b0;
    src_only = -1;
    src_on = 1'b1;
  endtask

  task automatic stream_wait(input real limit_ns, input string label);
    real start;
    start = $realtime;
    while (next_unsent(-1) >= 0 || cur_have) begin
      if_cycles(10);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: %0d of %0d samples sent after %0.0f us", label, src_sent, src_end,
                       limit_ns / 1000.0));
        break;
      end
    end
  endtask

  function automatic bit output_complete();
    for (int c = 0; c < 8; c++) begin
      if (loose_mask[c]) continue;
      if (ptr[c] < (accepted_blocks(c) * SYMBOLS)) return 1'b0;
    end
    return cur_count == 0 || cur_loose;
  endfunction

  function automatic int accepted_blocks(input int c);
    int blocks;
    blocks = accepted[c] / BLOCK;
    return (blocks * SYMBOLS > chan_out_count[c]) ? chan_out_count[c] / SYMBOLS : blocks;
  endfunction

  task automatic output_wait(input real limit_ns, input string label);
    real start;
    start = $realtime;
    while (!output_complete()) begin
      if_cycles(20);
      if ($realtime - start > limit_ns) begin
        for (int c = 0; c < 8; c++)
          if (!loose_mask[c] && ptr[c] < accepted_blocks(c) * SYMBOLS)
            fail($sformatf("%s: channel %0d sent %0d of %0d symbols", label, c, ptr[c],
                           accepted_blocks(c) * SYMBOLS));
        break;
      end
    end
    // nothing more may follow
    if_cycles(100);
  endtask

  task automatic expect_all_output(input string label);
    for (int c = 0; c < 8; c++)
      if (!loose_mask[c] && ptr[c] != chan_out_count[c])
        fail($sformatf("%s: channel %0d ended at symbol %0d of %0d", label, c, ptr[c],
                       chan_out_count[c]));
    if (strict_order && order_ptr != block_order_count)
      fail($sformatf("%s: %0d of %0d blocks in order", label, order_ptr, block_order_count));
    if (variant_count > 1) note($sformatf("%s: outputs agree with variants %b", label, alive));
  endtask

  task automatic check_counters(input string label, input int dropped, input int orphans);
    if (dropped >= 0 && ring_image[1087:1080] != 8'(dropped > 255 ? 255 : dropped))
      fail($sformatf("%s: dropped-block counter %0d, expected %0d", label, ring_image[1087:1080], dropped));
    if (orphans >= 0 && ring_image[1095:1088] != 8'(orphans > 255 ? 255 : orphans))
      fail($sformatf("%s: orphan counter %0d, expected %0d", label, ring_image[1095:1088], orphans));
    if (ring_image[1044] || ring_image[1043])
      fail($sformatf("%s: BIST status %b%b without BIST", label, ring_image[1043], ring_image[1044]));
  endtask

  // waits on the traffic
  task automatic wait_mid_block(input int min_blocks, input real limit_ns, input string label);
    real start;
    start = $realtime;
    while (!(blocks_in >= min_blocks && cur_count >= 16 && cur_count <= 96 && !cur_loose)) begin
      if_cycles(1);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: no block in flight after %0.0f us", label, limit_ns / 1000.0));
        return;
      end
    end
  endtask

  task automatic wait_ready_back(input real limit_ns, input string label);
    real start;
    start = $realtime;
    while (smp_ready !== 1'b1) begin
      if_cycles(1);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: smp_ready still low %0.1f us after the reset", label, limit_ns / 1000.0));
        return;
      end
    end
  endtask

  task automatic wait_pushes(input int count);
    int seen;
    real last;
    seen = 0;
    last = push_time;
    while (seen < count) begin
      if_cycles(1);
      if (push_time != last) begin
        seen++;
        last = push_time;
      end
    end
  endtask

  task automatic source_drain();
    src_on = 1'b0;
    while (cur_have) if_cycles(1);
  endtask

  // abandons a sample half sent, which only a core reset may follow
  task automatic source_stop();
    src_on = 1'b0;
    cur_have = 1'b0;
    cur_q = 1'b0;
  endtask

  // the symbols in out.hex whose window held a blanked sample
  function automatic int reliable_flags(input logic [7:0] channels);
    int count;
    count = 0;
    for (int i = 0; i < out_count; i++)
      if (channels[out_old[i][23:21]]) count += out_old[i][20];
    return count;
  endfunction

  // every flagged window holds a blanked sample, and a sample lies in at most four windows
  task automatic check_blanked(input string label, input logic [7:0] channels);
    int blanked;
    int flagged;
    int blocks;
    blocks = 0;
    for (int c = 0; c < 8; c++) if (channels[c]) blocks += case_blocks[c];
    blanked = ring_image[1063:1048] + ring_image[1079:1064];
    flagged = reliable_flags(channels);
    if (blanked < (flagged + 3) / 4 || blanked > blocks * BLOCK)
      fail($sformatf("%s: %0d erased and clipped samples, outside %0d to %0d", label, blanked,
                     (flagged + 3) / 4, blocks * BLOCK));
  endtask

  // workload: full rate for the first round so that blocks queue, then 2.5 MS/s per channel
  task automatic test_workload();
    int first_round;
    real power_from;
    real power_to;
    real worst;
    int worst_block;
    load_case("workload");
    checker_reset();
    src_reset_all();
    power_on();
    configure(case_channels);
    ready_mode = READY_ALWAYS;
    wb_start();

    first_round = 8 * BLOCK;
    if (first_round > in_count) first_round = in_count;
    stream_start(first_round, 0.0);
    stream_wait(200000.0, "workload full rate");
    power_from = $realtime;
    src_end = in_count;
    src_gap = 50.0;
    src_next_time = $realtime;
    stream_wait(in_count * 60.0 + 100000.0, "workload");
    output_wait(200000.0, "workload");
    power_to = $realtime - 100.0 * if_period;
    expect_all_output("workload");
    wb_check("workload");

    read_status("workload");
    check_counters("workload", 0, 0);
    check_blanked("workload", case_channels);

    // a block that waited counts from the previous block's first beat, one that did not from its own last sample
    worst = 0.0;
    worst_block = -1;
    for (int b = 0; b < blk_timed; b++) begin
      real span;
      if (blk_index[b] < 0) continue;
      span = blk_first_time[b] - block_full_time[blk_chan[b]][blk_index[b]];
      if (b > 0 && blk_first_time[b] - blk_first_time[b-1] < span)
        span = blk_first_time[b] - blk_first_time[b-1];
      if (span > worst) begin
        worst = span;
        worst_block = b;
      end
    end
    note($sformatf("longest block: %0d (channel %0d), %0.1f ns", worst_block,
                   worst_block >= 0 ? blk_chan[worst_block] : -1, worst));
    $display("FIGURE block_cycles %0d", int'($ceil(worst / core_period)));
    if (worst / core_period > 1150.0)
      fail($sformatf("a block took %0.1f core cycles, more than 1150", worst / core_period));
    note($sformatf("throughput: %0d samples and %0d symbols, %0.2f MS/s in over %0.1f us at 2.5 MS/s per channel",
                   in_count, symbols_in, (in_count - first_round) * 1000.0 / (last_accept_time - power_from),
                   (last_accept_time - power_from) / 1000.0));
    note($sformatf("throughput: %0.2f Msymbols/s out from the first to the last beat",
                   symbols_in * 1000.0 / (modem_beat_time - blk_first_time[0])));
    $display("FIGURE power_from_ns %0d", int'(power_from));
    $display("FIGURE power_to_ns %0d", int'(power_to));
  endtask

  // a long modem stall must hold the sample port, and nothing may be lost
  task automatic test_stall();
    real start;
    load_case("workload");
    checker_reset();
    src_reset_all();
    power_on();
    configure(case_channels);
    ready_mode = READY_ALWAYS;
    stream_start(in_count, 0.0);
    wait_mid_block(1, 300000.0, "stall");
    ready_mode = READY_NEVER;
    ready_seen_low = 1'b0;
    start = $realtime;
    note("modem stalled for 120 us");
    #(120000.0);
    if (!ready_seen_low) fail("smp_ready never fell during a 120 us modem stall");
    note($sformatf("%0d of %0d samples taken during the stall", src_sent, in_count));
    ready_mode = READY_PATTERN;
    stream_wait(400000.0, "stall");
    output_wait(300000.0, "stall");
    expect_all_output("stall");
    read_status("stall");
    check_counters("stall", 0, 0);
  endtask

  // new settings through the ring: one configuration copy, or a commit of each channel whose set changed
  task automatic switch_settings(input string label);
    logic [7:0] changed;
    logic [7:0] valid;
    changed = '0;
    for (int j = 0; j < 64; j++) begin
      if (coef_switch[j] != coef_mem[j]) changed[j / 8] = 1'b1;
      coef_mem[j] = coef_switch[j];
    end
    for (int c = 0; c < 8; c++) cfg_mem[c] = cfg_switch[c];
    if (changed == '0) begin
      ring_load(make_frame(0, 1'b0, 1'b0), $sformatf("%s configuration", label));
      ring_update_now(1'b0);
      ring_idle(SETTLE_RING);
    end
    for (int c = 0; c < 8; c++)
      if (changed[c]) commit_channel(c, 1'b0);
    read_status($sformatf("%s switched", label));
    valid = img_valid();
    if (valid != case_channels)
      fail($sformatf("%s: coefficient-valid bits %b after the switch, expected %b", label, valid,
                     case_channels));
    for (int c = 0; c < 8; c++)
      if (ring_image[64*c +: 64] != cfg_mem[c])
        fail($sformatf("%s: configuration shadow of channel %0d reads %h after the switch, written %h",
                       label, c, ring_image[64*c +: 64], cfg_mem[c]));
    note($sformatf("%s: settings switched after %0d samples, new sets for channels %b", label,
                   switch_at, changed));
  endtask

  // working-buffer writes
  // The checks need the probe of tb/wb_probe.sv, which is bound into the buffer
  // wrappers, defines WB_PROBE and must come before this file. The design's
  // bench keeps to the pins, so there the checks are not built.
`ifdef WB_PROBE
  logic [63:0] cfg_start [0:7];

  task automatic wb_start();
    for (int c = 0; c < 8; c++) cfg_start[c] = cfg_mem[c];
    wb_probe::clear();
    wb_probe::watch = 1'b1;
  endtask

  // pass 0 writes buffer 0, then passes 1 and 2 write buffers 1 and 0 unless they are the last
  task automatic wb_check(input string label);
    int expected [2];
    int early_blocks;
    int iterations;
    logic [63:0] cfg;
    wb_probe::watch = 1'b0;
    if (wb_probe::placed != 2) fail($sformatf("%s: working-buffer probe placed in %0d wrappers", label, wb_probe::placed));

    // a block takes the settings that the core holds at its setup
    expected = '{0, 0};
    for (int c = 0; c < 8; c++) begin
      early_blocks = case_blocks[c];
      if (switch_at > 0) begin
        early_blocks = 0;
        for (int i = 0; i < switch_at; i++) if (int'(in_mem[i][26:24]) == c) early_blocks++;
        early_blocks = early_blocks / BLOCK;
      end
      for (int b = 0; b < case_blocks[c]; b++) begin
        cfg = (b < early_blocks) ? cfg_start[c] : cfg_switch[c];
        iterations = (cfg[2:1] == 2'd0) ? 1 : int'(cfg[2:1]);
        expected[0] += (iterations == 3) ? 2 : 1;
        expected[1] += (iterations >= 2) ? 1 : 0;
      end
    end

    foreach (wb_probe::misses[i]) fail($sformatf("%s: %s", label, wb_probe::misses[i]));
    for (int b = 0; b < 2; b++)
      if (wb_probe::passes[b] != expected[b] || wb_probe::next_word[b] != 0)
        fail($sformatf("%s: working buffer %0d took %0d full passes and %0d more words, expected %0d passes",
                       label, b, wb_probe::passes[b], wb_probe::next_word[b], expected[b]));
    note($sformatf("%s: working buffers took %0d and %0d passes of 256 words in order, %0d stray writes",
                   label, wb_probe::passes[0], wb_probe::passes[1], wb_probe::misses.size()));
  endtask
`else
  task automatic wb_start();
  endtask

  task automatic wb_check(input string label);
  endtask
`endif

  // one case from a core reset, with its switch once the blocks before it have left
  task automatic play_case(input string name, input int ready);
    load_case(name);
    checker_reset();
    src_reset_all();
    configure(case_channels);
    ready_mode = ready;
    wb_start();
    if (switch_at > 0) begin
      stream_start(switch_at, 50.0);
      stream_wait(switch_at * 60.0 + 200000.0, name);
      output_wait(300000.0, $sformatf("%s before the switch", name));
      switch_settings(name);
      src_end = in_count;
      src_next_time = $realtime;
    end else begin
      stream_start(in_count, 50.0);
    end
    stream_wait(in_count * 60.0 + 200000.0, name);
    output_wait(300000.0, name);
    expect_all_output(name);
    wb_check(name);
    read_status(name);
    check_counters(name, 0, 0);
  endtask

  // edges, quietloud, iter1 and context one after another, each after a core reset
  task automatic test_cases();
    string names [4];
    names[0] = "edges";
    names[1] = "quietloud";
    names[2] = "iter1";
    names[3] = "context";
    power_on();
    for (int i = 0; i < 4; i++) begin
      if (i > 0) begin
        source_drain();
        if_cycles(50);
        reset_pulse(1'b1, 1'b0, 1'b0);
      end
      play_case(names[i], (i == 1) ? READY_ALWAYS : READY_PATTERN);
    end
  endtask

  task automatic test_context();
    power_on();
    play_case("context", READY_PATTERN);
  endtask

  // core reset in mid-traffic, swept over the FIFO pushes and pops, then a fresh start
  task automatic test_reset_core(input bit all_three);
    int handshake_offsets [6] = '{0, 2, 5, 9, 14, 24};
    string label;
    label = all_three ? "reset_all" : "reset_core";
    load_case("fresh");
    checker_reset();
    src_reset_all();
    power_on();
    configure(case_channels);
    ready_mode = READY_ALWAYS;
    stream_start(in_count, 50.0);
    wait_mid_block(2, 300000.0, label);

    note($sformatf("%s in mid-traffic at channel %0d symbol %0d", label, cur_chan, cur_count));
    reset_assert(1'b1, all_three, all_three);
    out_silent = 1'b1;
    #(RESET_NS);
    if (all_three) ring_capture = 1'b1;
    reset_release(1'b1, all_three, all_three);
    src_filler = 1'b1;
    src_gap = 0.0;
    wait_ready_back(3000.0, label);

    // no channel has a valid coefficient set now, so every block is dropped and the modem port stays quiet
    for (int k = 0; k < 24; k++) begin
      wait_pushes(1 + k % 3);
      core_cycles(k % 8);
      reset_pulse(1'b1, all_three, all_three);
      wait_ready_back(3000.0, $sformatf("%s trial %0d", label, k));
    end
    // the same reset landing in a commit handshake of channel 7, which the filler never uses
    for (int k = 0; k < 6; k++) begin
      ring_load(make_frame(7, 1'b1, 1'b0), $sformatf("%s handshake trial %0d", label, k));
      ring_update_now(1'b0);
      @(posedge ring_clk);
      core_cycles(handshake_offsets[k]);
      #1.3;
      reset_pulse(1'b1, all_three, all_three);
      wait_ready_back(3000.0, $sformatf("%s handshake trial %0d", label, k));
      ring_idle(SETTLE_RING);
    end

    // A configuration copy meets a core reset before the core's third edge after the update, the
    // earliest edge at which its acknowledge can toggle through two synchronizer stages. The copy
    // stays busy until the ring side is held, so a second update three ring edges later is ignored.
    if (!all_three) begin
      logic [FRAME-1:0] copy_frame;
      copy_frame = make_frame(7, 1'b0, 1'b0);
      for (int k = 0; k < 3; k++) begin
        ring_load(copy_frame, $sformatf("%s copy trial %0d", label, k));
        ring_update_now(1'b0);
        @(posedge ring_clk);
        fork
          begin
            #(RING_DRIVE);
            ring_update = 1'b0;
            ring_idle(1);
            ring_update_now(1'b0);
            ring_idle(1);
          end
        join_none
        core_cycles(k);
        #1.3;
        reset_pulse(1'b1, 1'b0, 1'b0);
        wait_ready_back(3000.0, $sformatf("%s copy trial %0d", label, k));
        ring_idle(SETTLE_RING);
        ring_load(copy_frame, $sformatf("%s after copy trial %0d", label, k));
        if (!ring_image[1042])
          fail($sformatf("%s copy trial %0d: an update while the copy waited for a core in reset was taken", label, k));
        if (ring_image[511:0] != copy_frame[511:0])
          fail($sformatf("%s copy trial %0d: configuration shadow differs from the copied frame at bit %0d", label, k,
                         first_difference(ring_image, copy_frame, 512)));
      end
    end
    read_status($sformatf("%s after the sweep", label));
    if (img_valid() != 8'h00) fail($sformatf("coefficient-valid bits %b after a core reset", img_valid()));
    commit_channel(7, 1'b0);
    read_status($sformatf("%s, a commit after the sweep", label));
    if (img_valid() != 8'h80) fail($sformatf("coefficient-valid bits %b after a commit of channel 7", img_valid()));

    source_drain();
    if_cycles(50);
    reset_pulse(1'b1, all_three, all_three);
    out_silent = 1'b0;
    checker_reset();
    src_reset_all();
    src_filler = 1'b0;
    configure(case_channels);
    stream_start(in_count, 50.0);
    stream_wait(in_count * 60.0 + 200000.0, label);
    output_wait(300000.0, label);
    expect_all_output(label);
    read_status(label);
    check_counters(label, 0, 0);

    // core reset in test mode
    test_mode = 1'b1;
    core_cycles(4);
    reset_pulse(1'b1, 1'b0, 1'b0);
    core_cycles(4);
    test_mode = 1'b0;
    ring_idle(SETTLE_RING);
    read_status($sformatf("%s in test mode", label));
    if (img_valid() != 8'h00)
      fail($sformatf("coefficient-valid bits %b after a core reset in test mode", img_valid()));
  endtask

  // smp_ready returns two if_clk edges after the interface side leaves the crossing reset. A
  // symbol queued during the reset needs three: the two pointer stages, which are held clear
  // until then, and the beat register. mdm_valid therefore stays low until the edge after
  // smp_ready returns.
  task automatic check_modem_restart(input string label);
    int ready_edge;
    int valid_edge;
    ready_edge = 0;
    valid_edge = 0;
    for (int count = 1; count <= 16 && valid_edge == 0; count++) begin
      @(posedge if_clk);
      #1.0;
      if (ready_edge == 0 && smp_ready === 1'b1) ready_edge = count;
      if (mdm_valid === 1'b1) valid_edge = count;
    end
    if (valid_edge != 0 && (ready_edge == 0 || valid_edge <= ready_edge))
      fail($sformatf("%s: mdm_valid rose at if_clk edge %0d after the interface reset, smp_ready at %0d",
                     label, valid_edge, ready_edge));
    note($sformatf("%s: smp_ready at if_clk edge %0d, mdm_valid at %0d", label, ready_edge, valid_edge));
  endtask

  // The last sample of channels 0 to 6 meets an interface reset at these offsets (ns) from the
  // if_clk edge that took its Q beat, or its I beat for a negative entry. A sample that the port
  // took but history has not stored is dropped, and the channel's write pointer is kept, so its
  // last block fills only when the host sends that sample again.
  real loss_offsets [7] = '{-1.0, 10.0, 19.0, 1.0, 21.0, 26.0, 45.0};

  function automatic int last_sample(input int chan);
    int index;
    index = -1;
    for (int i = 0; i < in_count; i++) if (in_mem[i][26:24] == 3'(chan)) index = i;
    return index;
  endfunction

  task automatic send_again(input int index);
    sample_sent[index] = 1'b0;
    if (src_first_unsent > index) src_first_unsent = index;
    if (src_chan_scan[in_mem[index][26:24]] > index) src_chan_scan[in_mem[index][26:24]] = index;
  endtask

  task automatic lose_last_sample(input int chan, input real offset);
    int index;
    int sent_before;
    real taken_at;
    real start;
    real delay;
    string beat;
    bit quiet;
    delay = offset < 0.0 ? -offset : offset;
    beat = offset < 0.0 ? "I" : "Q";
    index = last_sample(chan);
    sent_before = ptr[chan];
    quiet = output_complete() && mdm_valid !== 1'b1 && !m_phase;
    send_again(index);
    src_only = chan;
    src_next_time = $realtime;
    src_on = 1'b1;

    // the edge that took the beat is 1 ns after the testbench saw it taken
    if (offset < 0.0) begin
      while (!(cur_have && cur_q && cur_index == index)) #0.5;
      taken_at = push_time;
    end else begin
      while (!sample_sent[index]) #0.5;
      taken_at = last_accept_time + 1.0;
    end
    #(taken_at + delay - $realtime);
    reset_pulse(1'b0, 1'b1, 1'b0);
    fork
      check_modem_restart($sformatf("reset_if, last sample of channel %0d", chan));
    join_none
    if (quiet) resync = 1'b0;
    wait_ready_back(3000.0, $sformatf("reset_if, last sample of channel %0d", chan));

    // either the sample reached history and the block is sent, or the host sends it again
    start = $realtime;
    while (ptr[chan] < chan_out_count[chan] && $realtime - start < 30000.0) if_cycles(10);
    if (ptr[chan] == chan_out_count[chan]) begin
      note($sformatf("reset_if: channel %0d kept its last sample, reset %0.1f ns after its %s beat",
                     chan, delay, beat));
      if (offset > 0.0 && offset < 5.0)
        fail($sformatf("reset_if: channel %0d stored a sample %0.1f ns after the port took it", chan, offset));
      return;
    end
    if (ptr[chan] != sent_before)
      fail($sformatf("reset_if: channel %0d sent %0d symbols of its last block", chan, ptr[chan] - sent_before));
    note($sformatf("reset_if: channel %0d lost its last sample, reset %0.1f ns after its %s beat, sent again",
                   chan, delay, beat));
    send_again(index);
    src_next_time = $realtime;
    stream_wait(10000.0, "reset_if, sample sent again");
    output_wait(40000.0, "reset_if, sample sent again");
  endtask

  // interface reset swept over channel 7 pushes while the other channels' samples are already in history
  task automatic test_reset_if();
    load_case("workload");
    loose_mask = 8'h80;
    strict_order = 1'b0;
    checker_reset();
    src_reset_all();
    for (int c = 0; c < 7; c++) sample_sent[last_sample(c)] = 1'b1;
    power_on();
    configure(case_channels);
    ready_mode = READY_ALWAYS;
    stream_start(in_count, 50.0);
    for (int k = 0; k < 12; k++) begin
      wait_mid_block(1, 300000.0, "reset_if");
      src_only = 7;
      if_cycles(60);
      wait_pushes(1 + k % 2);
      if (k % 2 == 0) if_cycles(k / 4);
      else core_cycles(k / 2);
      reset_pulse(1'b0, 1'b1, 1'b0);
      fork
        check_modem_restart($sformatf("reset_if trial %0d", k));
      join_none
      src_only = -1;
      wait_ready_back(3000.0, $sformatf("reset_if trial %0d", k));
      if_cycles(40);
    end

    // with the modem stalled, the reset drops a full symbol FIFO, and a sample FIFO full behind a
    // held history write, so smp_ready returns before the modem does
    for (int k = 0; k < 2; k++) begin
      int lost_before;
      real start;
      wait_mid_block(1, 300000.0, "reset_if stalled");
      ready_mode = READY_NEVER;
      src_only = 7;
      src_filler = 1'b1;
      src_gap = 0.0;
      start = $realtime;
      while (refused_run < 50 && $realtime - start < 200000.0) if_cycles(1);
      if (refused_run < 50) fail("reset_if: the sample port never filled during a modem stall");
      lost_before = lost_symbols;
      reset_pulse(1'b0, 1'b1, 1'b0);
      fork
        check_modem_restart("reset_if with the modem stalled");
      join_none
      wait_ready_back(2000.0, "reset_if with the modem stalled");
      if_cycles(20);
      src_only = -1;
      src_filler = 1'b0;
      src_gap = 50.0;
      src_next_time = $realtime;
      ready_mode = READY_ALWAYS;
      start = $realtime;
      while (resync && $realtime - start < 100000.0) if_cycles(1);
      if (lost_symbols - lost_before < 8)
        fail($sformatf("reset_if: %0d symbols lost with a full symbol FIFO of 8", lost_symbols - lost_before));
    end
    stream_wait(in_count * 60.0 + 200000.0, "reset_if");
    output_wait(300000.0, "reset_if");

    // last samples, with the modem port idle so that no symbol may be lost
    for (int c = 0; c < 7; c++) lose_last_sample(c, loss_offsets[c]);
    src_only = -1;
    expect_all_output("reset_if");
    note($sformatf("reset_if: %0d symbols lost with the symbol FIFO, %0d blocks cut, %0d channel 7 blocks",
                   lost_symbols, cut_blocks, loose_blocks));
    read_status("reset_if");
    check_counters("reset_if", 0, 0);
  endtask

  // ring reset swept over the handshakes of a commit to channel 7, whose blocks are then judged loosely
  task automatic test_reset_ring();
    int offsets [10] = '{0, 1, 2, 3, 5, 8, 12, 18, 26, 36};
    load_case("workload");
    loose_mask = 8'h80;
    strict_order = 1'b0;
    checker_reset();
    src_reset_all();
    power_on();
    configure(case_channels);
    ready_mode = READY_ALWAYS;
    stream_start(in_count, 50.0);
    for (int k = 0; k < 10; k++) begin
      ring_load(make_frame(7, 1'b1, 1'b0), $sformatf("reset_ring trial %0d", k));
      if (k > 0) begin
        // the first judged capture after a ring reset shows cleared shadows
        for (int c = 0; c < 8; c++)
          if (ring_image[64*c +: 64] != 64'h0)
            fail($sformatf("configuration shadow %0d reads %h after ring_rst_n", c, ring_image[64*c +: 64]));
        if (ring_image[1026:1024] != 3'h0 || ring_image[1042])
          fail("coefficient channel or ignored flag not cleared by ring_rst_n");
      end
      ring_update_now(1'b0);
      @(posedge ring_clk);
      if (k < 4) ring_cycles(k);
      core_cycles(offsets[k]);
      #1.3;
      reset_pulse(1'b0, 1'b0, 1'b1);
      ring_idle(RING_SETTLE);
    end
    commit_channel(7, 1'b0);
    stream_wait(in_count * 60.0 + 200000.0, "reset_ring");
    output_wait(300000.0, "reset_ring");
    expect_all_output("reset_ring");
    read_status("reset_ring");
    if (img_valid() != 8'hFF) fail($sformatf("coefficient-valid bits %b after the sweep", img_valid()));
    check_counters("reset_ring", -1, 0);
  endtask

  // lone beats, and an interface reset between the I and Q beats of both ports
  task automatic test_beats();
    int dummies;
    int next;
    dummies = 0;
    load_case("beats");
    strict_order = 1'b0;
    checker_reset();
    src_reset_all();
    power_on();
    configure(case_channels);
    ready_mode = READY_ALWAYS;
    stream_start(in_count, 50.0);
    for (int k = 0; k < 6; k++) begin
      wait_pushes(40 + 17 * k);
      source_drain();
      next = next_unsent(-1);
      if (next < 0) break;
      if (k % 2 == 0) begin
        inject_queue.push_back({3'(in_mem[next][26:24] + 1), 12'(k * 291)});
      end else begin
        inject_queue.push_back({3'(in_mem[next][26:24]), 12'h7FF});
        inject_queue.push_back({3'(in_mem[next][26:24] + 3), 12'h800});
        inject_queue.push_back({3'(in_mem[next][26:24] + 2), 12'h001});
      end
      src_on = 1'b1;
    end

    for (int k = 0; k < 3; k++) begin
      wait_mid_block(1 + k, 300000.0, "beats");
      source_drain();
      if_cycles(60);
      inject_queue.push_back({3'(k + 2), 12'hA5A});
      dummies++;
      while (inject_queue.size() > 0) if_cycles(1);
      ready_mode = READY_BEFORE_Q;
      while (!(m_phase && mdm_valid === 1'b1)) if_cycles(1);
      if_cycles(2);
      note($sformatf("if_rst_n between I and Q on both ports, channel %0d symbol %0d", m_chan, ptr[m_chan] % SYMBOLS));
      src_on = 1'b1;
      reset_pulse(1'b0, 1'b1, 1'b0);
      ready_mode = READY_ALWAYS;
      wait_ready_back(3000.0, "beats");
    end
    stream_wait(in_count * 60.0 + 200000.0, "beats");
    output_wait(300000.0, "beats");
    expect_all_output("beats");
    note($sformatf("beats: %0d lone beats, %0d symbols lost with the symbol FIFO", lone_sent - dummies, lost_symbols));
    read_status("beats");
    check_counters("beats", 0, lone_sent - dummies);
  endtask

  // a commit of a new set for one channel, landing at successive offsets around the setup of block 1
  int commit_trials = 24;

  task automatic test_commit();
    int chan;
    int last_index;
    int count;
    real full_at;
    real offset;
    logic [FRAME-1:0] frame;
    // a ring clock 0.37% slow moves the update edge across the interface and core clock phases
    ring_period = 100.37;
    load_case("commit");
    void'($value$plusargs("trials=%d", commit_trials));
    chan = -1;
    for (int c = 0; c < 8; c++) if (case_channels[c]) chan = c;
    if (variant_count != VARIANTS) fail("commit case has no variants");
    count = 0;
    last_index = -1;
    for (int i = 0; i < in_count; i++)
      if (in_mem[i][26:24] == 3'(chan)) begin
        count++;
        if (count == 2 * BLOCK) last_index = i;
      end
    frame = make_frame(chan, 1'b1, 1'b1);
    power_on();

    for (int t = 0; t < commit_trials; t++) begin
      // the first two trials land far before and far after the setup, the rest sweep it
      if (t == 0) offset = -3000.0;
      else if (t == 1) offset = 4000.0;
      else offset = -60.0 + 440.0 * (t - 2) / (commit_trials > 3 ? commit_trials - 3 : 1);
      if (t > 0) begin
        source_drain();
        reset_pulse(1'b1, 1'b0, 1'b0);
      end
      checker_reset();
      src_reset_all();
      commit_channel(chan, 1'b0);

      // hold the last sample of block 1 back and release it so that the block fills offset ns before the update
      ring_next_update = -1.0;
      stream_start(last_index, 0.0);
      fork
        begin
          ring_load(frame, "new set");
          ring_update_now(1'b0);
        end
        begin
          stream_wait(200000.0, "commit");
          while (ring_next_update < 0.0) if_cycles(1);
          while ($realtime < ring_next_update - offset - 2.5 * if_period) #(if_period / 4.0);
          src_end = last_index + 1;
          stream_wait(10000.0, "commit block");
          full_at = last_accept_time + 1.0;
        end
      join
      src_end = in_count;
      stream_wait(200000.0, "commit tail");
      output_wait(200000.0, "commit");
      expect_all_output($sformatf("commit trial %0d", t));
      note($sformatf("commit trial %0d: update %0.1f ns after block 1 filled (%0.1f core cycles), variants %b",
                     t, ring_next_update - full_at, (ring_next_update - full_at) / core_period, alive));
      if (offset < -1000.0 && !alive[1])
        fail($sformatf("commit trial %0d: update 3 us before block 1 filled, yet block 1 used the old set", t));
      if (offset > 1000.0 && !alive[2])
        fail($sformatf("commit trial %0d: update 4 us after block 1 filled, yet block 1 used the new set", t));
      if (!alive[1] && !alive[2])
        fail($sformatf("commit trial %0d: outputs fit variants %b, expected a switch at block 1 or 2", t, alive));
    end
  endtask

  // memory BIST raised in traffic, then a fresh start after core_rst_n
  task automatic test_bist();
    real start;
    int symbols_before;
    load_case("fresh");
    checker_reset();
    src_reset_all();
    power_on();
    configure(case_channels);
    ready_mode = READY_ALWAYS;
    stream_start(in_count, 50.0);
    wait_mid_block(3, 400000.0, "bist");
    symbols_before = symbols_in;
    note($sformatf("bist_mode raised at channel %0d symbol %0d", cur_chan, cur_count));
    bist_mode = 1'b1;
    bist_raised_at = $realtime;
    bist_entered = 1'b1;
    start = $realtime;
    while (bist_done !== 1'b1) begin
      core_cycles(16);
      if (bist_fail !== 1'b0) begin
        fail($sformatf("bist_fail is %b before bist_done", bist_fail));
        break;
      end
      if ($realtime - start > 3.0e6) begin
        fail("bist_done did not rise within 3 ms");
        break;
      end
    end
    note($sformatf("BIST done after %0.1f us, %0d symbols sent after bist_mode rose",
                   ($realtime - start) / 1000.0, symbols_in - symbols_before));
    out_silent = 1'b1;
    if (bist_fail !== 1'b0) fail($sformatf("bist_fail is %b with bist_done", bist_fail));
    if (mdm_valid !== 1'b0) fail("mdm_valid is high after BIST");
    ring_idle(SETTLE_RING);
    read_status("after BIST");
    if (ring_image[1044:1043] != 2'b01)
      fail($sformatf("ring readback shows bist_done %b bist_fail %b", ring_image[1043], ring_image[1044]));
    if_cycles(200);
    bist_mode = 1'b0;
    if_cycles(20);
    if (smp_ready !== 1'b0 || mdm_valid !== 1'b0) fail("ports ready after BIST without core_rst_n");

    source_stop();
    reset_pulse(1'b1, 1'b0, 1'b0);
    bist_entered = 1'b0;
    core_cycles(8);
    if (bist_done !== 1'b0) fail("bist_done still high after core_rst_n");
    wait_ready_back(3000.0, "bist");
    out_silent = 1'b0;
    load_case("beats");
    checker_reset();
    src_reset_all();
    configure(case_channels);
    if (ring_image[1044:1043] != 2'b00)
      fail($sformatf("ring readback shows bist_done %b bist_fail %b after core_rst_n", ring_image[1043], ring_image[1044]));
    stream_start(in_count, 50.0);
    stream_wait(in_count * 60.0 + 200000.0, "after BIST");
    output_wait(300000.0, "after BIST");
    expect_all_output("after BIST");
    bist_fault_cases();
  endtask

  // memory faults under BIST
  // The cases need the fault probe of tb/sram_fault.sv, which defines
  // SRAM_FAULT_PROBE and must come first in the file list. Without it the
  // cases are not built, and a run that asks for them fails.
`ifdef SRAM_FAULT_PROBE
  // A case reads MACRO-KIND-BIT, such as hist_4-read1-17 (read data bit 17 of
  // u_hist_4 stuck at 1) or hist_6-address0-8 (address bit 8 stuck at 0, so
  // words 256 to 511 alias words 0 to 255). Cases are joined with '+'.
  function automatic int macro_group(input string macro);
    if (macro.len() == 6 && macro.substr(0, 4) == "hist_" && macro[5] >= "0" && macro[5] <= "7")
      return macro[5] - "0";
    case (macro)
      "wb_0": return 0;
      "wb_1": return 1;
      "ers": return 2;
      "coef": return 3;
      default: return -1;
    endcase
  endfunction

  function automatic int fault_split(input string text, input byte mark, output string parts [$]);
    int from;
    parts.delete();
    from = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == mark) begin
        parts.push_back(text.substr(from, i - 1));
        from = i + 1;
      end
    end
    return parts.size();
  endfunction

  task automatic bist_fault_case(input string spec);
    string parts [$];
    string macro;
    int group;
    int kind;
    int index;
    int width;
    int depth;
    real start;
    real fail_at;
    real done_at;

    // decode
    kind = -1;
    group = -1;
    if (fault_split(spec, "-", parts) == 3) begin
      macro = parts[0];
      group = macro_group(macro);
      case (parts[1])
        "read0": kind = sram_fault::READ_LOW;
        "read1": kind = sram_fault::READ_HIGH;
        "address0": kind = sram_fault::ADDRESS_LOW;
        "address1": kind = sram_fault::ADDRESS_HIGH;
        default: kind = -1;
      endcase
      index = parts[2].atoi();
    end
    width = macro == "coef" ? 64 : 32;
    depth = macro == "coef" ? 6 : macro.substr(0, 4) == "hist_" ? 9 : 8;
    if (group < 0 || kind < 0 || index < 0 || index >= (kind <= sram_fault::READ_HIGH ? width : depth)) begin
      fail($sformatf("fault %s: not MACRO-KIND-BIT with a macro, kind and bit that exist", spec));
      return;
    end

    // fault, then a fresh core
    sram_fault::target = {"u_", macro, ".u_mem"};
    sram_fault::kind = kind;
    sram_fault::index = index;
    sram_fault::active = 1'b1;
    sram_fault::placed = 0;
    sram_fault::serial++;
    #1;
    if (sram_fault::placed != 1) fail($sformatf("fault %s: placed in %0d macro models", spec, sram_fault::placed));
    reset_pulse(1'b1, 1'b0, 1'b0);
    core_cycles(64);

    bist_mode = 1'b1;
    bist_raised_at = $realtime;
    bist_entered = 1'b1;
    start = $realtime;
    fail_at = -1.0;
    while (bist_done !== 1'b1) begin
      core_cycles(16);
      if (fail_at < 0.0 && bist_fail === 1'b1) fail_at = $realtime;
      if ($realtime - start > 3.0e6) begin
        fail($sformatf("fault %s: bist_done did not rise within 3 ms", spec));
        break;
      end
    end
    done_at = $realtime;
    if (bist_fail !== 1'b1) fail($sformatf("fault %s: bist_fail is %b with bist_done", spec, bist_fail));
    ring_idle(SETTLE_RING);
    read_status($sformatf("fault %s", spec));
    note($sformatf("BIST fault %s: done %b fail %b group %0d, fail after %0.1f us, done after %0.1f us",
                   spec, ring_image[1043], ring_image[1044], ring_image[1047:1045],
                   fail_at < 0.0 ? -1.0 : (fail_at - start) / 1000.0, (done_at - start) / 1000.0));
    if (ring_image[1044:1043] != 2'b11)
      fail($sformatf("fault %s: ring readback shows bist_done %b bist_fail %b", spec, ring_image[1043], ring_image[1044]));
    if (ring_image[1047:1045] != 3'(group))
      fail($sformatf("fault %s: ring readback names group %0d, the fault is in group %0d", spec, ring_image[1047:1045], group));

    // clear
    bist_mode = 1'b0;
    sram_fault::active = 1'b0;
    sram_fault::serial++;
    reset_pulse(1'b1, 1'b0, 1'b0);
    bist_entered = 1'b0;
    core_cycles(8);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail($sformatf("fault %s: bist_done %b bist_fail %b after core_rst_n", spec, bist_done, bist_fail));
  endtask

  task automatic bist_fault_cases();
    string list;
    string specs [$];
    if (!$value$plusargs("bist_fault=%s", list)) return;
    void'(fault_split(list, "+", specs));
    foreach (specs[i]) bist_fault_case(specs[i]);
  endtask
`else
  task automatic bist_fault_cases();
    string list;
    if ($value$plusargs("bist_fault=%s", list))
      fail($sformatf("faults %s asked for, but the testbench was built without tb/sram_fault.sv", list));
  endtask
`endif

  // faults alone, without traffic, for the slower simulations
  task automatic test_bist_fault();
    string list;
    if (!$value$plusargs("bist_fault=%s", list)) fail("bist_fault run without +bist_fault=CASES");
    // the status reads shift the case's configuration back in, so it must be known
    load_case("fresh");
    power_on();
    bist_fault_cases();
  endtask

  // readback, capture with update, update while busy, and the status counters
  task automatic test_ring();
    logic [FRAME-1:0] frame_a;
    logic [FRAME-1:0] frame_b;
    logic [FRAME-1:0] frame_c;
    logic [FRAME-1:0] seen;
    int next;
    load_case("fresh");
    strict_order = 1'b0;
    checker_reset();
    src_reset_all();
    power_on();
    frame_a = make_frame(0, 1'b1, 1'b0);
    frame_b = make_frame(1, 1'b1, 1'b0);
    frame_c = make_frame(2, 1'b1, 1'b0);

    ring_load(frame_a, "frame A");
    if (ring_image != '0) fail("ring readback after power-on is not all zeros");
    ring_update_now(1'b0);
    ring_idle(SETTLE_RING);

    ring_load(frame_b, "frame B");
    if (ring_image[1031:0] != {4'h0, 1'b0, frame_a[1026:0]})
      fail($sformatf("shadow readback differs from frame A at bit %0d", first_difference(ring_image, frame_a, 1027)));
    if (img_valid() != 8'h01 || ring_image[1095:1040] != '0)
      fail($sformatf("status after frame A: %h", ring_image[1095:1032]));

    // update and capture on one edge: the shadows take frame B, the image shows the old or the new shadows
    ring_update_now(1'b1);
    ring_shift(frame_c);
    seen = ring_image;
    if (seen[1026:0] != frame_a[1026:0] && seen[1026:0] != frame_b[1026:0])
      fail("image captured with an update is neither the old nor the new shadow");
    ring_idle(SETTLE_RING);
    ring_load(frame_c, "after capture with update");
    if (ring_image[1026:0] != frame_b[1026:0])
      fail($sformatf("shadows after update with capture differ from frame B at bit %0d",
                     first_difference(ring_image, frame_b, 1027)));
    if (img_valid() != 8'h03) fail($sformatf("coefficient-valid bits %b after frame B", img_valid()));

    // a second update two edges later finds the commit busy, and would copy frame C moved by one bit
    ring_update_now(1'b0);
    ring_idle(1);
    ring_update_now(1'b0);
    ring_idle(SETTLE_RING);
    ring_load(make_frame(3, 1'b1, 1'b0), "after update while busy");
    if (!ring_image[1042]) fail("an update while busy did not set bit 1042");
    if (ring_image[1026:0] != frame_c[1026:0])
      fail($sformatf("the ignored update changed the shadows at bit %0d", first_difference(ring_image, frame_c, 1027)));
    if (img_valid() != 8'h07) fail($sformatf("coefficient-valid bits %b after frame C", img_valid()));
    ring_load(make_frame(3, 1'b1, 1'b0), "second capture");
    if (ring_image[1042]) fail("bit 1042 not cleared by the capture that read it");
    ring_update_now(1'b0);
    ring_idle(SETTLE_RING);
    commit_channel(4, 1'b0);

    // channels 5 to 7 have no set, so their blocks are dropped and counted
    for (int c = 5; c < 8; c++) chan_out_count[c] = 0;
    ready_mode = READY_PATTERN;
    stream_start(in_count, 50.0);
    wait_pushes(100);
    source_drain();
    next = next_unsent(-1);
    for (int i = 0; i < 300; i++)
      inject_queue.push_back({3'(in_mem[next][26:24] + 1 + i % 2), 12'(i)});
    src_on = 1'b1;
    stream_wait(in_count * 60.0 + 200000.0, "ring");
    output_wait(300000.0, "ring");
    expect_all_output("ring");
    ring_idle(SETTLE_RING);
    read_status("ring");
    if (img_valid() != 8'h1F) fail($sformatf("coefficient-valid bits %b, expected 00011111", img_valid()));
    check_counters("ring", case_blocks[5] + case_blocks[6] + case_blocks[7], lone_sent);
    check_blanked("ring", 8'h1F);
  endtask

  // channel 7 takes the four blocks of edges channel 5, and channels 0 to 6 the first block of workload
  localparam int EDGES_CHAN = 5;
  localparam int EDGES_BLOCKS = 4;
  logic [63:0] edges_cfg;
  logic [63:0] edges_coef [0:7];
  logic [26:0] edges_in [0:EDGES_BLOCKS*BLOCK-1];
  logic [23:0] edges_out [0:EDGES_BLOCKS*SYMBOLS-1];
  logic [26:0] workload_in [0:7*BLOCK-1];
  logic [23:0] workload_out [0:7*SYMBOLS-1];

  // every channel is processed on its own, so the model's symbols of each channel hold in any arrival order
  task automatic compose_burst();
    int taken;
    int count [8];
    int next [8];
    load_case("edges");
    if (case_blocks[EDGES_CHAN] < EDGES_BLOCKS) begin
      fail($sformatf("case edges has %0d blocks of channel %0d", case_blocks[EDGES_CHAN], EDGES_CHAN));
      finish_run();
    end
    edges_cfg = cfg_mem[EDGES_CHAN];
    for (int j = 0; j < 8; j++) edges_coef[j] = coef_mem[8*EDGES_CHAN + j];
    taken = 0;
    for (int i = 0; i < in_count && taken < EDGES_BLOCKS * BLOCK; i++)
      if (in_mem[i][26:24] == 3'(EDGES_CHAN)) begin
        edges_in[taken] = {3'd7, in_mem[i][23:0]};
        taken++;
      end
    for (int k = 0; k < EDGES_BLOCKS * SYMBOLS; k++)
      edges_out[k] = {3'd7, out_old[chan_out[EDGES_CHAN][k]][20:0]};

    load_case("workload");
    for (int c = 0; c < 8; c++) count[c] = 0;
    for (int i = 0; i < in_count; i++) begin
      int c;
      c = in_mem[i][26:24];
      if (c < 7 && count[c] < BLOCK) begin
        workload_in[c*BLOCK + count[c]] = in_mem[i];
        count[c]++;
      end
    end
    for (int c = 0; c < 7; c++)
      for (int k = 0; k < SYMBOLS; k++) workload_out[c*SYMBOLS + k] = out_old[chan_out[c][k]];
    cfg_mem[7] = edges_cfg;
    for (int j = 0; j < 8; j++) coef_mem[56 + j] = edges_coef[j];

    // channel 7 alone, then a round with channel 7 last, then 512 samples of channel 7
    in_count = 0;
    for (int k = 0; k < BLOCK; k++) begin
      in_mem[in_count] = edges_in[k];
      in_count++;
    end
    for (int k = 0; k < BLOCK; k++) begin
      for (int c = 0; c < 7; c++) begin
        in_mem[in_count] = workload_in[c*BLOCK + k];
        in_count++;
      end
      in_mem[in_count] = edges_in[BLOCK + k];
      in_count++;
    end
    for (int k = 2 * BLOCK; k < EDGES_BLOCKS * BLOCK; k++) begin
      in_mem[in_count] = edges_in[k];
      in_count++;
    end

    // symbols in the order in which the halves fill
    out_count = 0;
    for (int c = 0; c < 8; c++) begin
      count[c] = 0;
      next[c] = 0;
    end
    for (int i = 0; i < in_count; i++) begin
      int c;
      c = in_mem[i][26:24];
      count[c]++;
      if (count[c] % BLOCK != 0) continue;
      for (int k = 0; k < SYMBOLS; k++) begin
        out_old[out_count] = (c == 7) ? edges_out[next[c] + k] : workload_out[c*SYMBOLS + next[c] + k];
        out_count++;
      end
      next[c] += SYMBOLS;
    end
    case_name = "burst";
    index_case();
  endtask

  // case S3: channel 7's block waits behind seven others while 257 of its samples arrive back to back
  task automatic test_burst();
    int stretches;
    int taken_at [4] = '{-1, -1, -1, -1};
    real start;
    compose_burst();
    checker_reset();
    src_reset_all();
    power_on();
    configure(case_channels);
    ready_mode = READY_ALWAYS;

    // the first block leaves its context in half 0 and is sent
    stream_start(BLOCK, 0.0);
    stream_wait(100000.0, "burst, first block");
    output_wait(100000.0, "burst, first block");

    src_end = in_count;
    src_next_time = $realtime;
    start = $realtime;
    while (accepted[7] < 2 * BLOCK && $realtime - start < 200000.0) if_cycles(1);
    ready_seen_low = 1'b0;
    stretches = 0;
    start = $realtime;
    while (next_unsent(-1) >= 0 || cur_have) begin
      if_cycles(1);
      if (refused_run == 1) begin
        if (stretches < 4) taken_at[stretches] = accepted[7] - 2 * BLOCK;
        stretches++;
      end
      if ($realtime - start > 300000.0) begin
        fail($sformatf("burst: %0d of %0d samples sent after 300 us", src_sent, in_count));
        break;
      end
    end
    output_wait(300000.0, "burst");
    expect_all_output("burst");
    for (int b = 0; b < blk_timed; b++)
      if (blk_chan[b] == 7 && blk_index[b] == 1)
        note($sformatf("burst: block 1 of channel 7 sent %0.0f core cycles after it filled",
                       (blk_first_time[b] - block_full_time[7][1]) / core_period));
    note($sformatf("burst: %0d refused stretches, from burst samples %0d %0d %0d %0d", stretches,
                   taken_at[0], taken_at[1], taken_at[2], taken_at[3]));
    if (!ready_seen_low) fail("smp_ready never fell during the burst of channel 7");

    // the context words hold the FIFO at word 240 of block 2, and the waiting block's half holds it at block 3
    if (stretches < 2 || taken_at[0] >= BLOCK || taken_at[1] <= BLOCK)
      fail($sformatf("burst: the port refused from samples %0d and %0d, expected one stretch within block 2 and one after it",
                     taken_at[0], stretches > 1 ? taken_at[1] : -1));
    read_status("burst");
    check_counters("burst", 0, 0);
  endtask

  function automatic int first_difference(input logic [FRAME-1:0] a, input logic [FRAME-1:0] b, input int width);
    for (int i = 0; i < width; i++) if (a[i] !== b[i]) return i;
    return -1;
  endfunction

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "stall": test_stall();
      "cases": test_cases();
      "context": test_context();
      "reset_core": test_reset_core(1'b0);
      "reset_all": test_reset_core(1'b1);
      "reset_if": test_reset_if();
      "reset_ring": test_reset_ring();
      "beats": test_beats();
      "commit": test_commit();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "ring": test_ring();
      "burst": test_burst();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", core_period));
    for (int c = 0; c < 8; c++) ptr[c] = 0;
    note($sformatf("test %s, core period %0.3f ns", test_name, core_period));
    run_test(test_name);
    finish_run();
  end

endmodule
