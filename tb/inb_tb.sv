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

  // FIFO clears, judged once at the end of every run of a build with tb/crossing_probe.sv ahead of this file
  task automatic crossing_report();
`ifdef CROSSING_PROBE
    if (crossing_probe::placed != 2 || crossing_probe::clears == 0)
      fail($sformatf("crossing probe placed in %0d FIFOs, %0d cleared edges seen", crossing_probe::placed,
                     crossing_probe::clears));
    foreach (crossing_probe::misses[i]) fail(crossing_probe::misses[i]);
    note($sformatf("FIFO clears: %0d cleared edges seen, %0d with a register not cleared", crossing_probe::clears,
                   crossing_probe::missed));
`endif
  endtask

  task automatic finish_run();
    crossing_report();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  // a test may move the limit while it runs
  initial begin : watchdog
    #1.0;
    while ($realtime < watchdog_ns + 1.0) #(watchdog_ns + 1.0 - $realtime);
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

  // the last core edge and the one before, in simulated time
  real core_edge_last = 0.0;
  real core_edge_gap = 0.0;

  always @(posedge core_clk) begin
    core_edge_gap = $realtime - core_edge_last;
    core_edge_last = $realtime;
  end

  function automatic real next_core_edge();
    real next;
    next = core_edge_last + core_edge_gap;
    while (next < $realtime + 0.0005) next += core_edge_gap;
    return next;
  endfunction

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
  // time from a reset pin to the ports, longer on a netlist with delays
  real reset_response_ns = 0.5;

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
    if (if_rst_n === 1'b0 && now - if_reset_at > reset_response_ns) begin
      if (smp_ready !== 1'b0) fail($sformatf("smp_ready is %b while if_rst_n is asserted", smp_ready));
      if (mdm_valid !== 1'b0) fail($sformatf("mdm_valid is %b while if_rst_n is asserted", mdm_valid));
    end
    if (core_rst_n === 1'b0 && now - core_reset_at > reset_response_ns) begin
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
    context_start();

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
    context_check("workload");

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

  // context words
  // The checks need the probe of tb/context_probe.sv, which is bound into the
  // kit's SRAM model and must come before this file.
`ifdef CONTEXT_PROBE
  task automatic context_start();
    context_probe::clear();
    context_probe::watch = 1'b1;
  endtask

  // every block leaves its context once, and an unblanked context sample as its last pass read it
  task automatic context_check(input string label);
    int expected;
    context_probe::watch = 1'b0;
    if (context_probe::placed != 11)
      fail($sformatf("%s: context probe placed in %0d macros", label, context_probe::placed));
    expected = 0;
    for (int c = 0; c < 8; c++) expected += case_blocks[c];
    foreach (context_probe::misses[i]) fail($sformatf("%s: %s", label, context_probe::misses[i]));
    if (context_probe::blocks != expected || context_probe::compared == 0)
      fail($sformatf("%s: %0d contexts written with %0d words compared, expected %0d contexts", label,
                     context_probe::blocks, context_probe::compared, expected));
    note($sformatf("%s: %0d contexts written, %0d words as read, %0d repaired samples not compared, %0d differ",
                   label, context_probe::blocks, context_probe::compared, context_probe::repaired,
                   context_probe::misses.size()));
  endtask
`else
  task automatic context_start();
  endtask

  task automatic context_check(input string label);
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
    context_start();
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
    context_check(name);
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

  // An interface reset at offsets from the if_clk edge that took a symbol's Q beat, with the symbol
  // FIFO full behind a modem that takes every beat. The loss is counted up to the first symbol after
  // the release. A full FIFO of 8 loses at least 8, so a smaller loss means the FIFO was not full.
  localparam int FULL_COARSE = 20;
  localparam int FULL_FINE = 60;
  localparam int FULL_OFFSETS = FULL_COARSE + FULL_FINE;
  localparam int FULL_LOSS_MIN = 8;

  int full_worst [FULL_OFFSETS];

  // Offsets in ns after the edge that took the Q beat: every 2 ns over two if_clk cycles, then every
  // 50 ps over the last 4 ns before the edge that takes the next symbol's Q beat, where a pop at that
  // edge can free an entry before the core sees the reset. The fine steps also meet the core clock
  // at many phases.
  function automatic real full_offset(input int k);
    return k < FULL_COARSE ? 0.35 + 2.0 * k : 36.0 + 0.05 * (k - FULL_COARSE);
  endfunction

  // true once the symbol count reaches the given value, at the time the testbench judged its Q beat
  task automatic full_symbol_wait(input int count, input real limit_ns, output bit seen);
    real start;
    start = $realtime;
    seen = 1'b0;
    while (symbols_in < count) begin
      @(symbols_in or posedge if_clk);
      if (symbols_in < count && $realtime - start > limit_ns) return;
    end
    seen = 1'b1;
  endtask

  task automatic full_trial(input real offset, output int lost);
    int chan;
    int expected;
    int count;
    bit seen;
    real start;
    logic [23:0] s;
    string label;
    label = $sformatf("reset_if_full at %0.2f ns", offset);
    lost = -1;

    // a block with room for the stall, the loss and a symbol after it
    start = $realtime;
    while (!(cur_count >= 1 && cur_count <= 100 && mdm_valid === 1'b1)) begin
      if_cycles(1);
      if ($realtime - start > 30000.0) begin
        fail($sformatf("%s: no block at the modem port", label));
        return;
      end
    end

    // fill the symbol FIFO, then take every beat
    ready_mode = READY_NEVER;
    if_cycles(25);
    ready_mode = READY_ALWAYS;
    full_symbol_wait(symbols_in + 3, 1000.0, seen);
    if (!seen) begin
      fail($sformatf("%s: the modem port stopped after the stall", label));
      return;
    end

    // the judged Q beat is taken 1 ns later
    chan = cur_chan;
    #(1.0 + offset);
    expected = ptr[chan];
    count = symbols_in;
    reset_pulse(1'b0, 1'b1, 1'b0);
    fork
      check_modem_restart(label);
    join_none
    wait_ready_back(3000.0, label);
    full_symbol_wait(count + 1, 5000.0, seen);
    if (!seen) begin
      fail($sformatf("%s: no symbol after the release", label));
      return;
    end

    // first symbol after the release, searched in the reference
    s = {m_chan, m_rel, m_i, mdm_data};
    if (s[23:21] != 3'(chan)) begin
      fail($sformatf("%s: %s after the release, within a block of channel %0d", label, sym_text(s), chan));
      return;
    end
    for (int g = 0; g <= 2 * GAP_MAX && expected + g < chan_out_count[chan]; g++)
      if (out_old[chan_out[chan][expected + g]] == s) begin
        lost = g;
        break;
      end
    if (lost < 0) begin
      fail($sformatf("%s: %s is not among the next %0d symbols of channel %0d", label, sym_text(s),
                     2 * GAP_MAX + 1, chan));
      return;
    end

    // The checker skips at most GAP_MAX symbols, so after a longer loss it is set to the symbol
    // after this one, to keep judging the rest of the block.
    if (lost > GAP_MAX) begin
      ptr[chan] = expected + lost + 1;
      cur_count = ptr[chan] % SYMBOLS;
      lost_symbols += lost;
      fail($sformatf("%s: %0d symbols of channel %0d lost from block %0d symbol %0d, more than %0d",
                     label, lost, chan, expected / SYMBOLS, expected % SYMBOLS, GAP_MAX));
    end
    note($sformatf("%s: %0d symbols of channel %0d lost from block %0d symbol %0d", label, lost, chan,
                   expected / SYMBOLS, expected % SYMBOLS));
  endtask

  // every block is in history before the first reset, so that no sample is lost
  task automatic test_reset_if_full();
    int lost;
    int repeated;
    string summary;
    source_stop();
    inject_queue.delete();
    src_filler = 1'b0;
    src_only = -1;
    loose_mask = '0;
    strict_order = 1'b0;
    out_silent = 1'b0;
    ready_mode = READY_NEVER;
    load_case("fresh");
    checker_reset();
    src_reset_all();
    power_on();
    configure(case_channels);
    stream_start(in_count, 0.0);
    stream_wait(in_count * 50.0 + 20000.0, "reset_if_full");
    src_on = 1'b0;
    if_cycles(100);
    ready_mode = READY_ALWAYS;

    for (int k = 0; k < FULL_OFFSETS; k++) full_worst[k] = -1;
    repeated = 0;
    // A memory read held back by the engine can leave the FIFO one short at the reset. Such a trial
    // is run again, at most twice.
    for (int k = 0; k < FULL_OFFSETS; k++) begin
      int attempts;
      attempts = 0;
      do begin
        full_trial(full_offset(k), lost);
        attempts++;
        if (lost > full_worst[k]) full_worst[k] = lost;
      end while (lost >= 0 && lost < FULL_LOSS_MIN && attempts < 3);
      if (lost >= 0 && lost < FULL_LOSS_MIN)
        fail($sformatf("reset_if_full at %0.2f ns: at most %0d symbols lost in each of %0d trials, so the symbol FIFO was not full at the reset",
                       full_offset(k), full_worst[k], attempts));
      if (attempts > 1) repeated++;
    end

    ready_mode = READY_ALWAYS;
    output_wait(300000.0, "reset_if_full");
    expect_all_output("reset_if_full");
    summary = "";
    for (int k = 0; k < FULL_OFFSETS; k++)
      summary = {summary, $sformatf(" %0.2f:%0d", full_offset(k), full_worst[k])};
    note($sformatf("reset_if_full: %0d offsets, %0d run again; largest loss by offset (ns:symbols)%s", FULL_OFFSETS,
                   repeated, summary));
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

  // ring reset cutting a commit of channel 7 while a block of channel 2 reads its coefficients
  // Channel 7 carries the commit case's channel and its two sets, channel 2 filler blocks that are not judged.
  localparam int CUT_CHAN = 7;
  localparam int SETUP_CHAN = 2;
  localparam int CUT_TRIALS = 48;
  localparam real CUT_STEP = 0.25;

  // With +commit_late=1 the core's commit synchronizer resolves one edge late
  // (tb/commit_probe.sv). The toggle then reaches the core at the third core
  // edge after the update edge, and a ring reset before the first of them
  // brings the core's hold at that same edge. Each trial places the reset at a
  // fraction of the time from the update edge to the next core edge.
  // +commit_late=0 keeps that timing with the synchronizer as it is.
  localparam int LATE_TRIALS = 16;

  int setup_first;
  int setup_blocks;
  int cut_overlaps;
  int commit_late = -1;
  int late_trials;
  real cut_at;

  // The last sample's Q beat is taken this long before the update edge, so that the setup's eight
  // coefficient reads start two or three core cycles before the core sees the commit, at either grade.
  // The lead lies on the if_clk grid, because the ring edges fall 3.8 ns after if_clk edges.
  real cut_lead = 63.8;

  task automatic compose_cut();
    int from;
    int seed;
    load_case("commit");
    from = -1;
    for (int c = 0; c < 8; c++) if (case_channels[c]) from = c;
    if (from < 0 || variant_count != VARIANTS || case_blocks[from] < 2) begin
      fail("commit case has no channel with two blocks and a second set");
      finish_run();
    end
    for (int i = 0; i < in_count; i++) in_mem[i][26:24] = 3'(CUT_CHAN);
    for (int i = 0; i < out_count; i++) begin
      out_old[i][23:21] = 3'(CUT_CHAN);
      out_new_1[i][23:21] = 3'(CUT_CHAN);
      out_new_2[i][23:21] = 3'(CUT_CHAN);
      out_new_3[i][23:21] = 3'(CUT_CHAN);
    end
    if (from != CUT_CHAN) begin
      cfg_mem[CUT_CHAN] = cfg_mem[from];
      cfg_mem[from] = '0;
      for (int j = 0; j < 8; j++) begin
        coef_mem[8*CUT_CHAN + j] = coef_mem[8*from + j];
        coef_mem[8*from + j] = '0;
      end
    end
    case_name = "reset_commit";
    index_case();

    // the setup channel's samples follow those of the case
    setup_first = in_count;
    setup_blocks = 0;
    seed = 5;
    for (int i = setup_first; i < MAX_IN; i++) begin
      seed = seed * 1103515245 + 12345;
      in_mem[i] = {3'(SETUP_CHAN), 12'(seed >> 8), 12'(seed >> 20)};
    end
  endtask

  task automatic cut_stream(input int chan, input int to);
    src_filler = 1'b0;
    src_only = chan;
    src_gap = 0.0;
    src_end = to;
    src_next_time = $realtime;
    src_on = 1'b1;
  endtask

  task automatic cut_block(input int block, input string label);
    real start;
    cut_stream(CUT_CHAN, BLOCK * (block + 1));
    start = $realtime;
    while (ptr[CUT_CHAN] < SYMBOLS * (block + 1) && $realtime - start < 60000.0) if_cycles(10);
    if (ptr[CUT_CHAN] < SYMBOLS * (block + 1))
      fail($sformatf("%s: channel %0d sent %0d symbols of block %0d", label, CUT_CHAN,
                     ptr[CUT_CHAN] - SYMBOLS * block, block));
  endtask

  // both channels committed, and block 0 of channel 7 sent with the old set
  task automatic cut_prepare();
    commit_channel(SETUP_CHAN, 1'b0);
    commit_channel(CUT_CHAN, 1'b0);
    cut_block(0, "reset_commit, first block");
  endtask

  task automatic cut_restart();
    src_on = 1'b0;
    reset_pulse(1'b1, 1'b0, 1'b0);
    checker_reset();
    for (int i = 0; i < setup_first; i++) sample_sent[i] = 1'b0;
    src_chan_scan[CUT_CHAN] = 0;
    src_first_unsent = 0;
    accepted[CUT_CHAN] = 0;
    cut_prepare();
  endtask

  task automatic cut_trial(input int trial, input real offset, input logic [FRAME-1:0] frame_new,
                           input logic [FRAME-1:0] frame_old, output bit kept);
    int last;
    real planned;
    real update_at;
    bit overlap;
    real edge_after;
    string label;
    string seen;
    label = $sformatf("reset_commit trial %0d", trial);
    last = setup_first + BLOCK * setup_blocks + BLOCK - 1;
    setup_blocks++;
    if (last >= MAX_IN) begin
      fail($sformatf("%s: no samples left for a block of channel %0d", label, SETUP_CHAN));
      finish_run();
    end

    // all but the last sample of the setup channel's block, while the new set is shifted in
    cut_stream(SETUP_CHAN, last);
    ring_next_update = -1.0;
    overlap = 1'b0;
    update_at = -1.0;
    planned = -1.0;
    fork
      begin
        ring_load(frame_new, label);
        if (!ring_image[1032 + CUT_CHAN] || !ring_image[1032 + SETUP_CHAN])
          fail($sformatf("%s: coefficient-valid bits %b before the update", label, img_valid()));
        @(posedge ring_clk);
`ifdef COMMIT_PROBE
        commit_probe::open();
`endif
        #(RING_DRIVE);
        ring_sdi = 1'b0;
        ring_capture = 1'b0;
        ring_update = 1'b1;
        @(posedge ring_clk);
        update_at = $realtime;
        fork
          begin
            #(RING_DRIVE);
            ring_update = 1'b0;
          end
        join_none
        if (commit_late >= 0) begin
          edge_after = next_core_edge() - update_at;
          offset = offset * edge_after;
          if (offset < 0.001) offset = 0.001;
        end
        cut_at = offset;
        #(offset);
        reset_pulse(1'b0, 1'b0, 1'b1);
        ring_idle(SETTLE_RING);
`ifdef COMMIT_PROBE
        overlap = commit_probe::cut_in_setup();
        if (commit_probe::hold_first) late_trials++;
`endif
      end
      begin
        while (ring_next_update < 0.0) #(if_period);
        planned = ring_next_update;
        // the I beat is offered at the if_clk edge two before the Q beat's, and picked 4 ns after it
        #(planned - cut_lead - 2.5 * if_period - $realtime);
        src_end = last + 1;
      end
    join
    if (update_at - planned > 0.01 || update_at - planned < -0.01)
      fail($sformatf("%s: update taken at %0.1f ns, planned for %0.1f ns", label, update_at, planned));
    if (!sample_sent[last] || last_accept_time + 1.0 - (planned - cut_lead) > 0.01 ||
        last_accept_time + 1.0 - (planned - cut_lead) < -0.01)
      fail($sformatf("%s: last sample of channel %0d taken %0.1f ns before the update, planned %0.1f ns", label,
                     SETUP_CHAN, planned - last_accept_time - 1.0, cut_lead));
    if (overlap) cut_overlaps++;

    // a core status without channel 2's bit is not yet the core's
    ring_load(frame_old, $sformatf("%s status", label));
    if (!ring_image[1032 + SETUP_CHAN])
      fail($sformatf("%s: coefficient-valid bits %b after the ring reset, channel %0d lost its set", label,
                     img_valid(), SETUP_CHAN));
    kept = ring_image[1032 + CUT_CHAN];
    if (!kept) begin
      seen = "valid bit clear";
      ring_update_now(1'b0);
      ring_idle(SETTLE_RING);
    end else begin
      // the old set shifted in for the next trial waits until block 1 has shown the set in use
      cut_block(1, label);
      if (ptr[CUT_CHAN] < 2 * SYMBOLS) begin
        fail($sformatf("%s: ring reset %0.2f ns after a commit of channel %0d, its valid bit reads 1 and block 1 was not sent",
                       label, offset, CUT_CHAN));
        seen = "valid bit set, block 1 not sent";
      end else if (alive[0]) begin
        fail($sformatf("%s: ring reset %0.2f ns after a commit of channel %0d, its valid bit reads 1 and block 1 used the old set",
                       label, offset, CUT_CHAN));
        seen = "valid bit set, old set in use";
      end else begin
        seen = alive[1] ? "valid bit set, new set in use" : "valid bit set, block 1 fits neither set";
        if (!alive[1])
          fail($sformatf("%s: ring reset %0.2f ns after a commit of channel %0d, its valid bit reads 1 and block 1 fits neither set",
                         label, offset, CUT_CHAN));
      end
    end
`ifdef COMMIT_PROBE
    // times of the edges from the update edge, each edge showing the cycle before it
    if (overlap) seen = {"cut in a setup, ", seen};
    if (commit_probe::written_at < 0.0) seen = {"no burst, ", seen};
    else seen = {$sformatf("burst from %0.1f ns, ", commit_probe::written_at - update_at), seen};
    if (commit_probe::reads_from < 0.0) seen = {"no setup reads, ", seen};
    else seen = {$sformatf("setup reads seen from %0.1f to %0.1f ns, ", commit_probe::reads_from - update_at,
                           commit_probe::reads_to - update_at), seen};
    if (commit_late >= 0) begin
      string hold;
      string shown;
      hold = "low";
      if (commit_probe::hold_first) hold = "high";
      shown = "cleared unseen";
      if (commit_probe::core_saw) shown = "seen by the core";
      if (commit_probe::pending_from < 0.0) seen = {"commit never pending, ", seen};
      else seen = {$sformatf("commit pending seen from %0.1f to %0.1f ns, ", commit_probe::pending_from - update_at,
                             commit_probe::pending_to - update_at), seen};
      if (commit_probe::resolved_at < 0.0) seen = {"commit toggle never resolved, ", seen};
      else seen = {$sformatf("toggle resolved at %0.1f ns with the hold %s, %s, ", commit_probe::resolved_at - update_at,
                             hold, shown), seen};
      if (commit_probe::delayed_at >= 0.0)
        seen = {$sformatf("first stage held at %0.1f ns, ", commit_probe::delayed_at - update_at), seen};
      note($sformatf("%s: reset %0.3f ns after the update, next core edge at %0.3f ns, %s", label, offset, edge_after,
                     seen));
    end else begin
      note($sformatf("%s: reset %0.2f ns after the update, commit pending seen from %0.1f to %0.1f ns, %s", label, offset,
                     commit_probe::pending_from - update_at, commit_probe::pending_to - update_at, seen));
    end
`else
    note($sformatf("%s: reset %0.2f ns after the update, %s", label, offset, seen));
`endif
  endtask

  task automatic test_reset_commit();
    logic [FRAME-1:0] frame_new;
    logic [FRAME-1:0] frame_old;
    int failed_trials;
    int trials;
    bit kept;
    string failed;
    watchdog_ns = $realtime + 40.0e6;
    src_on = 1'b0;
    if (ring_period != 100.0) fail($sformatf("reset_commit: ring period %0.2f ns, the lead needs 100 ns", ring_period));
    void'($value$plusargs("cut_lead=%f", cut_lead));
    void'($value$plusargs("commit_late=%d", commit_late));
    if (commit_late > 1) begin
      fail($sformatf("reset_commit: +commit_late=%0d, a synchronizer is delayed by one edge at most", commit_late));
      finish_run();
    end
`ifdef COMMIT_PROBE
    commit_probe::late_edges = commit_late;
`else
    if (commit_late >= 0) begin
      fail("reset_commit: +commit_late needs tb/commit_probe.sv ahead of this file");
      finish_run();
    end
`endif
    compose_cut();
    loose_mask = 8'h01 << SETUP_CHAN;
    strict_order = 1'b0;
    checker_reset();
    src_reset_all();
    power_on();
    ready_mode = READY_ALWAYS;
    frame_new = make_frame(CUT_CHAN, 1'b1, 1'b1);
    frame_old = make_frame(CUT_CHAN, 1'b1, 1'b0);
    cut_prepare();

    cut_overlaps = 0;
    late_trials = 0;
    failed_trials = 0;
    failed = "";
    trials = commit_late < 0 ? CUT_TRIALS : LATE_TRIALS;
    for (int k = 1; k <= trials; k++) begin
      int errors_before;
      errors_before = errors;
      cut_trial(k, commit_late < 0 ? CUT_STEP * k : (k - 0.5) / LATE_TRIALS, frame_new, frame_old, kept);
      if (errors != errors_before) begin
        failed_trials++;
        if (commit_late < 0) failed = {failed, $sformatf(" %0.2f", cut_at)};
        else failed = {failed, $sformatf(" %0.3f", cut_at)};
      end
      if (kept) cut_restart();
    end
    if (failed_trials > 0)
      note($sformatf("reset_commit: %0d of %0d trials failed, ring reset at%s ns", failed_trials, trials, failed));
    else
      note($sformatf("reset_commit: all %0d trials passed", trials));
`ifdef COMMIT_PROBE
    if (commit_probe::placed != 1) fail($sformatf("commit probe placed in %0d schedulers", commit_probe::placed));
    if (commit_late < 0) begin
      note($sformatf("reset_commit: %0d of %0d commits waited for a setup's coefficient reads and were cut by the ring reset",
                     cut_overlaps, CUT_TRIALS));
      if (cut_overlaps == 0) fail("reset_commit: no commit met a setup's coefficient reads before the ring reset");
    end else begin
      if (commit_probe::late_placed != 1)
        fail($sformatf("late commit probe placed in %0d ring units", commit_probe::late_placed));
      note($sformatf("reset_commit: %0d of %0d commit toggles resolved with the core's hold already high, first stage %0d edge late",
                     late_trials, LATE_TRIALS, commit_late));
      if (late_trials == 0) fail("reset_commit: no commit toggle resolved with the core's hold already high");
    end
`else
    note("reset_commit: the commits that met a setup are counted where tb/commit_probe.sv is built in");
`endif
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

    // bist_mode still high when the core reset ends is a new request
    // the port may be ready until the request has passed the synchronizer, as after any rise of bist_mode
    source_stop();
    reset_pulse(1'b1, 1'b0, 1'b0);
    bist_raised_at = $realtime;
    core_cycles(8);
    if (bist_done !== 1'b0) fail("bist_done still high after core_rst_n with bist_mode high");
    start = $realtime;
    while (bist_done !== 1'b1) begin
      core_cycles(16);
      if (mdm_valid !== 1'b0) begin
        fail("mdm_valid rose while bist_mode stayed high through core_rst_n");
        break;
      end
      if ($realtime - start > 3.0e6) begin
        fail("BIST did not run again with bist_mode high at the release of core_rst_n");
        break;
      end
    end
    note($sformatf("BIST ran again after core_rst_n with bist_mode high, done after %0.1f us",
                   ($realtime - start) / 1000.0));
    if (bist_fail !== 1'b0) fail($sformatf("bist_fail is %b after the second BIST", bist_fail));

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

  // ring reset tests on the commit case, whose channel has four blocks and a second set
  int quiet_chan;

  task automatic quiet_start(input string label);
    source_stop();
    inject_queue.delete();
    ready_mode = READY_ALWAYS;
    loose_mask = '0;
    strict_order = 1'b1;
    load_case("commit");
    quiet_chan = -1;
    for (int c = 0; c < 8; c++) if (case_channels[c]) quiet_chan = c;
    if (quiet_chan < 0 || case_channels != 8'(1 << quiet_chan) || case_blocks[quiet_chan] < 4 ||
        variant_count != VARIANTS) begin
      fail($sformatf("%s: commit case has channels %b, %0d variants", label, case_channels, variant_count));
      finish_run();
    end
    checker_reset();
    src_reset_all();
    power_on();
  endtask

  task automatic quiet_block(input int block, input string label);
    stream_start(BLOCK * (block + 1), 0.0);
    stream_wait(100000.0, label);
    output_wait(100000.0, label);
  endtask

  task automatic quiet_status(input string label, input logic [7:0] valid);
    if (img_valid() != valid)
      fail($sformatf("%s: coefficient-valid bits %b, expected %b", label, img_valid(), valid));
    if (ring_image[1041:1040] != 2'b00) fail($sformatf("%s: busy bits %b", label, ring_image[1041:1040]));
    check_counters(label, 0, 0);
  endtask

  // After an odd number of commits both commit toggles stand at 1, and the crossing clear of a ring
  // reset must not take that for a new commit.
  task automatic test_reset_ring_idle();
    string label;
    label = "reset_ring_idle";
    quiet_start(label);
    configure(8'hFF);
    quiet_block(0, $sformatf("%s, block 0", label));
    commit_channel(quiet_chan, 1'b1);
    read_status($sformatf("%s, nine commits", label));
    quiet_status($sformatf("%s, nine commits", label), 8'hFF);

    reset_pulse(1'b0, 1'b0, 1'b1);
    ring_idle(10);
    ring_load(make_frame(quiet_chan, 1'b0, 1'b0), label);
    show_status($sformatf("%s, 1.0 us after the ring reset", label));
    quiet_status($sformatf("%s, after the ring reset", label), 8'hFF);
    quiet_block(1, $sformatf("%s, block 1", label));
    if (!alive[1])
      fail($sformatf("%s: block 1 of channel %0d fits variants %b, not the set committed last", label, quiet_chan,
                     alive));
    note($sformatf("%s: block 1 of channel %0d sent, variants %b, %0d errors so far", label, quiet_chan, alive, errors));
    read_status(label);
    quiet_status(label, 8'hFF);
  endtask

  // An update at the first ring_clk edge after ring_rst_n fell must not reach the core. Even trials
  // shift a frame with the channel's SOFT_SHIFT one lower, odd ones a commit of the second set. The
  // first pair drops the reset 0.2 ns after the last core edge before the update edge, so that the
  // core's hold rises no earlier than a toggle sent at that edge would be seen.
  localparam int LATE_UPDATE_TRIALS = 10;
  real late_offsets [LATE_UPDATE_TRIALS / 2] = '{-1.0, 5.0, 30.0, 60.0, 95.0};

  task automatic late_trial(input int trial, input int block);
    logic [FRAME-1:0] frame;
    real offset;
    real fall_at;
    real update_edge;
    real core_edge;
    string label;
    int errors_before;
    errors_before = errors;
    offset = late_offsets[trial / 2];
    if (trial % 2 == 0) begin
      frame = make_frame(quiet_chan, 1'b0, 1'b0);
      frame[64*quiet_chan + 6] = !frame[64*quiet_chan + 6];
      label = $sformatf("reset_ring_update trial %0d, configuration", trial);
    end else begin
      frame = make_frame(quiet_chan, 1'b1, 1'b1);
      label = $sformatf("reset_ring_update trial %0d, commit", trial);
    end
    ring_load(frame, label);
    quiet_status(label, 8'(1 << quiet_chan));

    fork
      begin
        ring_update_now(1'b0);
        ring_idle(10);
      end
      begin
        @(posedge ring_clk);
        update_edge = $realtime + ring_period;
        if (offset < 0.0) begin
          core_edge = core_edge_last;
          while (core_edge + core_edge_gap < update_edge - 0.4) core_edge += core_edge_gap;
          offset = update_edge - core_edge - 0.2;
        end
        label = $sformatf("%s, reset %0.1f ns before the update", label, offset);
        #(update_edge - offset - $realtime);
        fall_at = $realtime;
        reset_assert(1'b0, 1'b0, 1'b1);
        @(posedge ring_clk);
        if (ring_update !== 1'b1 || $realtime - fall_at - offset > 0.01 || $realtime - fall_at - offset < -0.01)
          fail($sformatf("%s: ring_update %b at %0.1f ns after ring_rst_n fell", label, ring_update,
                         $realtime - fall_at));
        #(fall_at + RESET_NS - $realtime);
        reset_release(1'b0, 1'b0, 1'b1);
      end
    join
    ring_idle(10);

    quiet_block(block, label);
    if (!alive[0])
      fail($sformatf("%s: block %0d of channel %0d fits variants %b, not the old configuration and set", label, block,
                     quiet_chan, alive));
    note($sformatf("%s: block %0d of channel %0d sent, variants %b, %0d errors in the trial", label, block, quiet_chan,
                   alive, errors - errors_before));
  endtask

  // Two commits keep the count since the last ring reset even, so that a cleared valid bit here is
  // not the fault that reset_ring_idle looks for.
  task automatic late_restart(input string label);
    if (label.len() > 0) begin
      read_status(label);
      quiet_status(label, 8'(1 << quiet_chan));
      source_drain();
      reset_pulse(1'b1, 1'b0, 1'b0);
      checker_reset();
      src_reset_all();
    end
    commit_channel(quiet_chan, 1'b0);
    commit_channel(quiet_chan, 1'b0);
  endtask

  task automatic test_reset_ring_update();
    int block;
    int errors_before;
    string failed;
    quiet_start("reset_ring_update");
    late_restart("");
    block = 0;
    failed = "";
    for (int t = 0; t < LATE_UPDATE_TRIALS; t++) begin
      if (block == 4) begin
        late_restart($sformatf("reset_ring_update after trial %0d", t - 1));
        block = 0;
      end
      errors_before = errors;
      late_trial(t, block);
      block++;
      if (errors != errors_before) begin
        failed = {failed, $sformatf(" %0d", t)};
        late_restart($sformatf("reset_ring_update after trial %0d", t));
        block = 0;
      end
    end
    read_status("reset_ring_update");
    quiet_status("reset_ring_update", 8'(1 << quiet_chan));
    if (failed.len() > 0) note($sformatf("reset_ring_update: trials%s failed", failed));
    else note($sformatf("reset_ring_update: all %0d trials passed", LATE_UPDATE_TRIALS));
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

  // Reset races on a netlist with delays. An interface or ring reset falls at offsets stepped across the clock
  // edge of a FIFO push or of a ring update, as set by +race_from_ps, +race_to_ps and +race_step_ps, each offset
  // from the clock pin's edge to the reset pin's fall. Each trial holds the reset for its minimum length.
  int race_from_ps = -7000;
  int race_to_ps = -2500;
  int race_step_ps = 5;
  real race_shift_ns = 10.0;

`ifdef RESET_RACE_PROBE
  localparam byte RACE_OFFERED = 0;
  localparam byte RACE_TAKEN = 1;
  localparam byte RACE_STORED = 2;

  int race_serial = 0;
  byte race_state [logic [26:0]];
  int race_twice = 0;
  int race_foreign = 0;

  task automatic race_window(input string name);
    void'($value$plusargs("race_from_ps=%d", race_from_ps));
    void'($value$plusargs("race_to_ps=%d", race_to_ps));
    void'($value$plusargs("race_step_ps=%d", race_step_ps));
    if (race_step_ps <= 0 || race_to_ps < race_from_ps) begin
      fail($sformatf("%s: no offsets from %0d to %0d ps by %0d ps", name, race_from_ps, race_to_ps, race_step_ps));
      finish_run();
    end
    watchdog_ns = 1.0e12;
  endtask

  task automatic race_placed(input int group, input string name);
    if (reset_race::placed[group] != reset_race::register_widths[group])
      fail($sformatf("%s: %0d of the %0d flip-flops of %s found in the netlist", name, reset_race::placed[group],
                     reset_race::register_widths[group], reset_race::register_names[group]));
  endtask

  function automatic logic [26:0] race_sample(input int number);
    logic [23:0] mixed;
    mixed = 24'(number * 24'h9E3779);
    mixed = mixed ^ (mixed >> 12);
    return {3'(number % 8), mixed};
  endfunction

  // the probes read their pins one step after the call
  task automatic race_sample_pins();
    reset_race::sample();
    #0.001;
  endtask

  // Without coefficients every block is dropped, so history takes no write but the FIFO's. Each must be a
  // sample that the port took, in its own channel, and written once.
  task automatic race_judge_writes(input string label);
    reset_race::history_write write;
    logic [26:0] key;
    while (reset_race::writes.size() > 0) begin
      write = reset_race::writes.pop_front();
      key = {3'(write.macro), write.data[23:0]};
      if (write.men !== 1'b1 || write.wen !== 1'b1 || $isunknown({write.address, write.data}) ||
          write.data[31:24] != 8'd0 || !race_state.exists(key) || race_state[key] == RACE_OFFERED) begin
        race_foreign++;
        fail($sformatf("%s: history %0d word %0h written with %h (enable %b, write %b) at %0.3f ns, not a sample that the port took",
                       label, write.macro, write.address, write.data, write.men, write.wen, write.at));
      end else if (race_state[key] == RACE_STORED) begin
        race_twice++;
        fail($sformatf("%s: history %0d word %0h written with sample %h a second time at %0.3f ns", label,
                       write.macro, write.address, write.data, write.at));
      end else begin
        race_state[key] = RACE_STORED;
      end
    end
  endtask

  function automatic logic [4:0] race_pointer(input int group);
    logic [4:0] value;
    for (int b = 0; b < 5; b++) value[b] = reset_race::seen[group][b];
    if (group == reset_race::GRAY)
      for (int b = 3; b >= 0; b--) value[b] = value[b] ^ value[b + 1];
    return value;
  endfunction

  // One push: 16 to 31 samples fill the FIFO's words from 0, so that the target's word still holds the sample
  // pushed 16 entries before it. The target's Q beat is taken at the edge before the push.
  task automatic race_fifo_trial(input int trial, input int offset_ps, inout int counts [8]);
    string label;
    int target;
    int word;
    int count;
    real edge_at;
    real reset_at;
    real edge_seen;
    real width;
    int pulses;
    logic [4:0] binary_before;
    logic [4:0] gray_before;
    logic [4:0] binary_after;
    logic [4:0] gray_after;
    bit reached;
    bit stored;
    label = $sformatf("race_fifo trial %0d", trial);
    target = 16 + trial % 16;
    word = target % 16;
    count = target + 4;
    src_reset_all();
    for (int i = 0; i < count; i++) begin
      in_mem[i] = race_sample(race_serial);
      race_state[in_mem[i]] = RACE_OFFERED;
      race_serial++;
    end
    @(posedge if_clk);
    #(IF_DRIVE + 1.0);
    stream_start(count, 0.0);
    while (!sample_sent[target] && src_sent < count) begin
      if_cycles(1);
      if (refused_run > 100) begin
        fail($sformatf("%s: the port refused samples for 100 cycles", label));
        return;
      end
    end
    edge_at = last_accept_time + 1.0 + if_period;
    reset_at = edge_at + offset_ps / 1000.0;
    edge_seen = -1.0;
    fork
      begin
        #(edge_at - 1.0 - $realtime);
        @(posedge if_clk);
        edge_seen = $realtime;
      end
    join_none

    // a push into the target word is pending before the edge
    #(edge_at - 9.5 - $realtime);
    reset_race::pulses.delete();
    race_sample_pins();
    binary_before = race_pointer(reset_race::POINTER);
    gray_before = race_pointer(reset_race::GRAY);
    reached = binary_before === 5'(16 + word) && gray_before === binary_before &&
              reset_race::word_enable[word] === 1'b1;
    for (int w = 0; w < 16; w++) if (w != word && reset_race::word_enable[w] !== 1'b0) reached = 1'b0;

    #(reset_at - $realtime);
    reset_assert(1'b0, 1'b1, 1'b0);
    #(edge_at + 3.0 - $realtime);
    race_sample_pins();
    binary_after = race_pointer(reset_race::POINTER);
    gray_after = race_pointer(reset_race::GRAY);
    // the sender starts again at an I beat, whatever the port showed at the edge
    source_stop();
    #(reset_at + RESET_NS - $realtime);
    reset_release(1'b0, 1'b1, 1'b0);
    wait_ready_back(3000.0, label);
    if_cycles(4);

    if (edge_seen < edge_at - 0.0005 || edge_seen > edge_at + 0.0005)
      fail($sformatf("%s: the push edge came at %0.3f ns, expected %0.3f ns", label, edge_seen, edge_at));
    if (!reached) begin
      counts[7]++;
      fail($sformatf("%s: before the edge the write pointers were %0d and %0d (Gray) and the word enables did not show a push into word %0d",
                     label, binary_before, gray_before, word));
    end
    for (int i = 0; i < count; i++)
      if (sample_sent[i] && race_state[in_mem[i]] == RACE_OFFERED) race_state[in_mem[i]] = RACE_TAKEN;
    race_judge_writes(label);

    pulses = 0;
    width = 0.0;
    foreach (reset_race::pulses[i])
      if (reset_race::pulses[i].word == word && reset_race::pulses[i].rise >= edge_at &&
          reset_race::pulses[i].rise < edge_at + 5.0) begin
        pulses++;
        width = reset_race::pulses[i].width;
      end
    // The Gray pointer is what the core sees, so a push must leave it where it was or one word on, and on
    // only over a written word. A word written under a pointer that stays is dropped with the FIFO.
    stored = race_state[in_mem[target]] == RACE_STORED;
    if (pulses > 0 && width < 0.8 * if_period / 2.0) counts[6]++;
    if (!(binary_after inside {binary_before, 5'(binary_before + 1)})) counts[5]++;
    if (!(gray_after inside {gray_before, 5'(gray_before + 1)})) begin
      counts[4]++;
      fail($sformatf("%s: at offset %0d ps the Gray write pointer went from %0d to %0d", label, offset_ps, gray_before,
                     gray_after));
    end else if (gray_after == 5'(gray_before + 1) && pulses == 0) begin
      counts[2]++;
      fail($sformatf("%s: at offset %0d ps the Gray write pointer passed word %0d, which was not written", label,
                     offset_ps, word));
    end else if (gray_after == 5'(gray_before + 1)) begin
      counts[0]++;
    end else if (pulses == 0) begin
      counts[1]++;
    end else begin
      counts[3]++;
    end
    note($sformatf("%s: offset %0d ps, word %0d, %s, pointer %0d to %0d, Gray pointer %0d to %0d, sample %s", label,
                   offset_ps, word, pulses == 0 ? "no word clock" : $sformatf("word clock %0.3f ns", width),
                   binary_before, binary_after, gray_before, gray_after, stored ? "stored" : "lost"));
  endtask

  // if_rst_n stepped across a push at full rate, with the core not reset
  task automatic test_race_fifo();
    int counts [8];
    int trial;
    race_window("race_fifo");
    foreach (counts[i]) counts[i] = 0;
    checker_reset();
    src_reset_all();
    power_on();
    if (reset_race::history_placed != 8 || reset_race::word_gates_placed != 16)
      fail($sformatf("race_fifo: probes found %0d history macros and %0d FIFO word gates", reset_race::history_placed,
                     reset_race::word_gates_placed));
    race_placed(reset_race::POINTER, "race_fifo");
    race_placed(reset_race::GRAY, "race_fifo");
    // writes under the power-on reset, before the controls are known, are not judged
    reset_race::writes.delete();
    reset_response_ns = 10.0;
    ready_mode = READY_ALWAYS;
    trial = 0;
    for (int offset = race_from_ps; offset <= race_to_ps; offset += race_step_ps) begin
      race_fifo_trial(trial, offset, counts);
      trial++;
    end
    if_cycles(50);
    race_judge_writes("race_fifo");
    note($sformatf("race_fifo: %0d trials from %0d to %0d ps by %0d ps: word written and Gray pointer moved %0d, neither %0d, Gray pointer moved over an unwritten word %0d, word written and Gray pointer kept %0d, Gray pointer neither kept nor moved by one %0d",
                   trial, race_from_ps, race_to_ps, race_step_ps, counts[0], counts[1], counts[2], counts[3], counts[4]));
    note($sformatf("race_fifo: binary pointer neither kept nor moved by one %0d, word clocks under %0.1f ns %0d, trials that missed their push %0d",
                   counts[5], 0.8 * if_period / 2.0, counts[6], counts[7]));
    note($sformatf("race_fifo: %0d samples written twice, %0d writes of values the port did not take", race_twice,
                   race_foreign));
  endtask

  // the frame shifted in at a faster ring clock, with ring_sdi driven well inside each cycle
  task automatic race_ring_shift(input logic [FRAME-1:0] frame);
    real nominal;
    nominal = ring_period;
    ring_period = race_shift_ns;
    for (int j = 0; j < FRAME; j++) begin
      @(posedge ring_clk);
      #(0.4 * race_shift_ns);
      ring_sdi = frame[j];
      ring_capture = 1'b0;
      ring_update = 1'b0;
    end
    ring_period = nominal;
  endtask

  function automatic int race_config_differences(input logic [511:0] a, input logic [511:0] b);
    int count;
    count = 0;
    for (int i = 0; i < 512; i++)
      if (reset_race::present[reset_race::CONFIG][i] && a[i] !== b[i]) count++;
    return count;
  endfunction

  // ring_rst_n stepped across an update edge with a whole frame in the ring and no copy or commit busy. The
  // core's configuration registers that the netlist keeps must then hold the old frame or the new one.
  task automatic test_race_ring();
    logic [FRAME-1:0] frames [2];
    logic [511:0] held;
    logic [511:0] config_seen;
    logic [511:0] shadow;
    logic [FRAME-1:0] ring_seen;
    int seed;
    int next;
    int trial;
    int counts [5];
    race_window("race_ring");
    void'($value$plusargs("race_shift_ns=%f", race_shift_ns));
    foreach (counts[i]) counts[i] = 0;

    // Two frames that differ in every configuration bit, without a commit. Runs of 16 equal bits keep the
    // ring's activity low while it shifts.
    seed = 29;
    frames[0] = '0;
    for (int i = 0; i < 32; i++) begin
      seed = seed * 1103515245 + 12345;
      frames[0][16*i +: 16] = seed[16] ? 16'hFFFF : 16'h0000;
    end
    frames[0][1023:512] = frames[0][511:0];
    frames[1] = frames[0];
    frames[1][511:0] = ~frames[0][511:0];

    checker_reset();
    src_reset_all();
    power_on();
    if (reset_race::copy_gates_placed != 1)
      fail($sformatf("race_ring: probe found %0d configuration copy gates", reset_race::copy_gates_placed));
    for (int g = reset_race::SHADOW; g < reset_race::GROUPS; g++) race_placed(g, "race_ring");
    if (reset_race::placed[reset_race::CONFIG] == 0) fail("race_ring: no flip-flop of u_cfg_ring.cfg_word found in the netlist");
    note($sformatf("race_ring: %0d of the 512 configuration bits are registers in the netlist",
                   reset_race::placed[reset_race::CONFIG]));
    ring_load(frames[0], "race_ring, first frame");
    ring_update_now(1'b0);
    ring_idle(SETTLE_RING);
    race_sample_pins();
    for (int i = 0; i < 512; i++) held[i] = reset_race::seen[reset_race::CONFIG][i];
    if (race_config_differences(held, frames[0][511:0]) != 0) fail("race_ring: the core did not take the first frame");

    trial = 0;
    for (int offset = race_from_ps; offset <= race_to_ps; offset += race_step_ps) begin
      string label;
      string outcome;
      real edge_at;
      real reset_at;
      real edge_seen;
      logic request_before;
      logic request_after;
      int copies_before;
      int taken;
      bit reached;
      label = $sformatf("race_ring trial %0d", trial);
      // the frame further from the configuration held, which is the other frame unless a trial mixed them
      next = race_config_differences(held, frames[0][511:0]) < race_config_differences(held, frames[1][511:0]) ? 1 : 0;
      // Each idle ring cycle moves the core clock's phase at the update edge by four fifths of its period, so
      // that the copy and the core's hold meet at five phases as well as at each offset.
      ring_idle(trial % 5);
      race_ring_shift(frames[next]);

      // the edge that shifts the last bit in, then the update edge
      @(posedge ring_clk);
      edge_at = $realtime + ring_period;
      reset_at = edge_at + offset / 1000.0;
      edge_seen = -1.0;
      fork
        begin
          @(posedge ring_clk);
          edge_seen = $realtime;
        end
      join_none
      #(RING_DRIVE);
      ring_sdi = 1'b0;
      ring_update = 1'b1;
      #(edge_at - 20.0 - $realtime);
      race_sample_pins();
      for (int i = 0; i < FRAME; i++) ring_seen[i] = reset_race::seen[reset_race::RING][i];
      request_before = reset_race::seen[reset_race::COPY_REQUEST][0];
      copies_before = reset_race::copy_pulses;
      reached = ring_seen === frames[next] && ring_update === 1'b1 &&
                reset_race::seen[reset_race::COPY_REQUEST][0] === reset_race::seen[reset_race::COPY_ACK][0] &&
                reset_race::seen[reset_race::COMMIT_REQUEST][0] === reset_race::seen[reset_race::COMMIT_ACK][0];

      #(reset_at - $realtime);
      reset_assert(1'b0, 1'b0, 1'b1);
      #(edge_at + 30.0 - $realtime);
      race_sample_pins();
      for (int i = 0; i < 512; i++) shadow[i] = reset_race::seen[reset_race::SHADOW][i];
      request_after = reset_race::seen[reset_race::COPY_REQUEST][0];
      ring_update = 1'b0;
      #(reset_at + RESET_NS - $realtime);
      reset_release(1'b0, 1'b0, 1'b1);
      // the ring side stays held for up to 1.0 us after the release
      ring_idle(int'(RESET_NS / ring_period));
      race_sample_pins();
      for (int i = 0; i < 512; i++) config_seen[i] = reset_race::seen[reset_race::CONFIG][i];

      if (edge_seen < edge_at - 0.0005 || edge_seen > edge_at + 0.0005)
        fail($sformatf("%s: the update edge came at %0.3f ns, expected %0.3f ns", label, edge_seen, edge_at));
      if (!reached) begin
        counts[4]++;
        fail($sformatf("%s: before the edge the ring did not hold the whole frame with ring_update high and no copy or commit busy (first difference at bit %0d)",
                       label, first_difference(ring_seen, frames[next], FRAME)));
      end
      taken = 0;
      for (int i = 0; i < 512; i++) if (shadow[i] === frames[next][i]) taken++;
      if (taken != 0 && taken != 512) counts[3]++;
      if (race_config_differences(config_seen, frames[next][511:0]) == 0) begin
        outcome = "new";
        counts[1]++;
        held = config_seen;
      end else if (race_config_differences(config_seen, held) == 0) begin
        outcome = "old";
        counts[0]++;
      end else begin
        outcome = $sformatf("%0d bits from the new, %0d from the old",
                            reset_race::placed[reset_race::CONFIG] - race_config_differences(config_seen, frames[next][511:0]),
                            reset_race::placed[reset_race::CONFIG] - race_config_differences(config_seen, held));
        counts[2]++;
        fail($sformatf("%s: at offset %0d ps the core's configuration after ring_rst_n is neither frame, %s", label, offset,
                       outcome));
        held = config_seen;
      end
      note($sformatf("%s: offset %0d ps, shadow took %0d of 512 bits, copy request %b to %b, %0d copies, configuration %s",
                     label, offset, taken, request_before, request_after,
                     reset_race::copy_pulses - copies_before, outcome));
      trial++;
    end
    note($sformatf("race_ring: %0d trials from %0d to %0d ps by %0d ps: old frame kept %0d, new frame taken %0d, neither %0d, shadows torn %0d, trials that missed their update %0d",
                   trial, race_from_ps, race_to_ps, race_step_ps, counts[0], counts[1], counts[2], counts[3], counts[4]));
  endtask
`else
  task automatic test_race_fifo();
    fail("race_fifo needs tb/reset_race_probe.sv ahead of this file");
  endtask

  task automatic test_race_ring();
    fail("race_ring needs tb/reset_race_probe.sv ahead of this file");
  endtask
`endif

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
      "reset_if_full": test_reset_if_full();
      "reset_ring": test_reset_ring();
      "reset_commit": test_reset_commit();
      "race_fifo": test_race_fifo();
      "race_ring": test_race_ring();
      "beats": test_beats();
      "commit": test_commit();
      "bist": test_bist();
      "bist_fault": test_bist_fault();
      "ring": test_ring();
      "reset_ring_idle": test_reset_ring_idle();
      "reset_ring_update": test_reset_ring_update();
      "burst": test_burst();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // A run may chain tests with '+', because the sign-off takes at most twelve runs. Only
  // reset_commit, reset_if_full, reset_ring_idle and reset_ring_update are written to follow
  // another test.
  task automatic run_tests(input string names);
    int from;
    from = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == "+") begin
        run_test(names.substr(from, i - 1));
        from = i + 1;
      end
  endtask

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("period_ns=%f", core_period));
    for (int c = 0; c < 8; c++) ptr[c] = 0;
    note($sformatf("test %s, core period %0.3f ns", test_name, core_period));
    run_tests(test_name);
    finish_run();
  end

endmodule
