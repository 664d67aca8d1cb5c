module pass_chain_tb;

  localparam int CHAINS = 5;
  localparam int PASSES = 40;
  localparam int OFFSET = 14;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.237 clk = !clk;

  // the chains hold through a stall because their clock stops
  logic         gclk;
  logic         en = 1'b0;

  inb_clock_gate u_gate (
    .clk(clk),
    .en(en),
    .scan_en  (1'b0),
    .gclk(gclk)
  );

  // pass pipeline signals from the engine

  logic         pass_start = 1'b0;
  logic [447:0] ctx_x = '0;
  logic [13:0]  ctx_b = '0;
  logic [15:0]  ctx_d = '0;
  logic         ctx_valid = 1'b0;
  logic [511:0] coef_q = '0;
  logic [63:0]  cfg_q = '0;
  logic         in_valid = 1'b0;
  logic [7:0]   in_n = '0;
  logic [31:0]  in_x = '0;
  logic         in_b = 1'b0;

  // stimulus registers on the free clock
  // They launch at the edge that the gated clock shares, so every chain
  // register must take the value from before that edge.

  logic         driven_en = 1'b0;
  logic         driven_start = 1'b0;
  logic [447:0] driven_ctx_x = '0;
  logic [13:0]  driven_ctx_b = '0;
  logic [15:0]  driven_ctx_d = '0;
  logic         driven_ctx_valid = 1'b0;
  logic [511:0] driven_coef = '0;
  logic [63:0]  driven_cfg = '0;
  logic         driven_valid = 1'b0;
  logic [7:0]   driven_n = '0;
  logic [31:0]  driven_x = '0;
  logic         driven_b = 1'b0;

  always_ff @(posedge clk) begin
    en <= driven_en;
    pass_start <= driven_start;
    ctx_x <= driven_ctx_x;
    ctx_b <= driven_ctx_b;
    ctx_d <= driven_ctx_d;
    ctx_valid <= driven_ctx_valid;
    coef_q <= driven_coef;
    cfg_q <= driven_cfg;
    in_valid <= driven_valid;
    in_n <= driven_n;
    in_x <= driven_x;
    in_b <= driven_b;
  end

  // results of each chain, EQ_TAPS = 4 + chain

  logic        sym_valid [CHAINS];
  logic [6:0]  sym_k     [CHAINS];
  logic [20:0] sym_word  [CHAINS];
  logic [3:0]  sym_code  [CHAINS];
  logic        out_valid [CHAINS];
  logic        out_context [CHAINS];
  logic [7:0]  out_n     [CHAINS];
  logic [31:0] out_x     [CHAINS];
  logic        y_valid   [CHAINS];
  logic [6:0]  y_k       [CHAINS];
  logic [31:0] y_value   [CHAINS];

  for (genvar g = 0; g < CHAINS; g++) begin : chain
    logic        eq_valid;
    logic [6:0]  eq_k;
    logic [31:0] eq_y;
    logic        eq_rel;
    logic        align_valid;
    logic [31:0] align_x;
    logic        align_b;

    fse_eq #(
      .EQ_TAPS(4 + g)
    ) u_fse_eq (
      .clk(gclk),
      .rst_n(rst_n),
      .pass_start(pass_start),
      .ctx_x(ctx_x),
      .ctx_b(ctx_b),
      .coef_q(coef_q),
      .cfg_q(cfg_q),
      .in_valid(in_valid),
      .in_n(in_n),
      .in_x(in_x),
      .in_b(in_b),
      .eq_valid(eq_valid),
      .eq_k(eq_k),
      .eq_y(eq_y),
      .eq_rel(eq_rel),
      .align_valid(align_valid),
      .align_x(align_x),
      .align_b(align_b)
    );

    slicer u_slicer (
      .clk(gclk),
      .rst_n(rst_n),
      .cfg_q(cfg_q),
      .eq_valid(eq_valid),
      .eq_k(eq_k),
      .eq_y(eq_y),
      .eq_rel(eq_rel),
      .sym_valid(sym_valid[g]),
      .sym_k(sym_k[g]),
      .sym_word(sym_word[g]),
      .sym_code(sym_code[g])
    );

    recon u_recon (
      .clk(gclk),
      .rst_n(rst_n),
      .pass_start(pass_start),
      .ctx_d(ctx_d),
      .ctx_valid(ctx_valid),
      .coef_q(coef_q),
      .cfg_q(cfg_q),
      .align_valid(align_valid),
      .align_x(align_x),
      .align_b(align_b),
      .sym_valid(sym_valid[g]),
      .sym_code(sym_code[g]),
      .out_valid(out_valid[g]),
      .out_context(out_context[g]),
      .out_n(out_n[g]),
      .out_x(out_x[g])
    );

    assign y_valid[g] = eq_valid;
    assign y_k[g] = eq_k;
    assign y_value[g] = eq_y;
  end

  // stimulus of one pass, samples -14 to 255 at index n + OFFSET

  int     x_i [270];
  int     x_q [270];
  bit     blank [270];
  int     w_i [8];
  int     w_q [8];
  int     h_i [8];
  int     h_q [8];
  int     context_code [4];
  bit     context_valid;
  bit     qam;
  int     delay;
  int     shift;
  int     amplitude;
  int     enable_percent;

  // expected results, two passes deep because a pass may start before the last
  // outputs of the previous one

  logic [31:0] expect_y    [2][CHAINS][128];
  logic [20:0] expect_word [2][CHAINS][128];
  logic [3:0]  expect_code [2][CHAINS][128];
  logic [31:0] expect_out  [2][CHAINS][270];
  int          expect_delay [2];
  int          in_tick [2][256];

  int     tick = 0;
  int     errors = 0;
  int     checked = 0;
  int     started = 0;
  int     sym_pass [CHAINS];
  int     sym_next [CHAINS];
  int     y_next   [CHAINS];
  int     out_pass [CHAINS];
  int     out_next [CHAINS];
  int     expect_transfers = 0;
  int     max_out_latency = 0;
  int     max_sym_latency = 0;
  bit     last_enabled = 1'b1;
  logic [95:0] held [CHAINS];
  logic [63:0]  next_cfg;
  logic [511:0] next_coef;
  logic [447:0] next_ctx_x;
  logic [13:0]  next_ctx_b;
  logic [15:0]  next_ctx_d;
  logic         next_ctx_valid;

  function automatic int draw(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic int clamp(longint value, int bits);
    longint high;
    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high) begin
      return int'(high);
    end else if (value < -high - 1) begin
      return int'(-high - 1);
    end
    return int'(value);
  endfunction

  function automatic int level_value(int code);
    int magnitude;
    magnitude = code[0] ? 3 : 1;
    return code[1] ? -magnitude : magnitude;
  endfunction

  function automatic int slice(int value);
    bit negative;
    bit outer;
    negative = value < 0;
    outer = qam && (value >= 2 * amplitude || value < -2 * amplitude);
    return {30'd0, negative, outer};
  endfunction

  // a value at or next to a decision boundary (0 and +-2A)
  function automatic int boundary(int scale);
    case (draw(0, 5))
      0: return 2 * scale;
      1: return 2 * scale - 1;
      2: return -2 * scale;
      3: return -2 * scale - 1;
      4: return 0;
      default: return -1;
    endcase
  endfunction

  // one draw of the pass stimulus
  task automatic make_pass(int number);
    int mode;
    int scale;
    int percent;
    logic [63:0] word;

    mode = draw(0, 4);
    scale = draw(100, 4000);
    percent = draw(0, 4);
    percent = (percent == 4) ? 100 : percent * 15;

    for (int e = 0; e < 270; e++) begin
      case (mode)
        0: begin
          x_i[e] = level_value(draw(0, 3)) * scale + draw(-scale / 4, scale / 4);
          x_q[e] = level_value(draw(0, 3)) * scale + draw(-scale / 4, scale / 4);
        end
        1: begin
          x_i[e] = draw(-32768, 32767);
          x_q[e] = draw(-32768, 32767);
        end
        2: begin
          x_i[e] = draw(-4096, 4095);
          x_q[e] = draw(-4096, 4095);
        end
        4: begin
          x_i[e] = boundary(scale);
          x_q[e] = boundary(scale);
        end
        default: begin
          x_i[e] = (draw(0, 1) == 1) ? ((draw(0, 1) == 1) ? 32767 : -32768) : draw(-32768, 32767);
          x_q[e] = (draw(0, 1) == 1) ? ((draw(0, 1) == 1) ? 32767 : -32768) : draw(-32768, 32767);
        end
      endcase
      blank[e] = draw(0, 99) < percent;
    end

    for (int j = 0; j < 8; j++) begin
      case (mode)
        0: begin
          w_i[j] = (j == 1) ? 16384 + draw(-1000, 1000) : draw(-1500, 1500);
          w_q[j] = draw(-1500, 1500);
          h_i[j] = draw(-4 * scale, 4 * scale);
          h_q[j] = draw(-4 * scale, 4 * scale);
        end
        1: begin
          w_i[j] = draw(-32768, 32767);
          w_q[j] = draw(-32768, 32767);
          h_i[j] = draw(-32768, 32767);
          h_q[j] = draw(-32768, 32767);
        end
        2: begin
          w_i[j] = draw(-8192, 8191);
          w_q[j] = draw(-8192, 8191);
          h_i[j] = draw(-8192, 8191);
          h_q[j] = draw(-8192, 8191);
        end
        4: begin
          w_i[j] = (j == 1) ? 16384 : 0;
          w_q[j] = 0;
          h_i[j] = draw(-8192, 8191);
          h_q[j] = draw(-8192, 8191);
        end
        default: begin
          w_i[j] = (draw(0, 1) == 1) ? -32768 : 32767;
          w_q[j] = (draw(0, 1) == 1) ? -32768 : 32767;
          h_i[j] = (draw(0, 1) == 1) ? -32768 : 32767;
          h_q[j] = (draw(0, 1) == 1) ? -32768 : 32767;
        end
      endcase
    end

    for (int k = 0; k < 4; k++) begin
      context_code[k] = draw(0, 15);
    end
    context_valid = draw(0, 3) != 0;

    qam = draw(0, 1) == 1;
    delay = (number < 8) ? number : draw(0, 7);
    shift = draw(0, 7);
    amplitude = (mode == 0 || mode == 4) ? scale : draw(0, 16383);
    enable_percent = (number % 4 == 0) ? 100 : draw(40, 95);

    // the block's static inputs, driven from the pass_start cycle on
    word = {$urandom, $urandom};
    word[0] = qam;
    word[5:3] = 3'(delay);
    word[8:6] = 3'(shift);
    word[61:48] = 14'(amplitude);
    next_cfg = word;

    for (int j = 0; j < 8; j++) begin
      next_coef[64*j +: 64] = {16'(h_q[j]), 16'(h_i[j]), 16'(w_q[j]), 16'(w_i[j])};
    end
    for (int i = 0; i < 14; i++) begin
      next_ctx_x[32*i +: 32] = {16'(x_i[i]), 16'(x_q[i])};
      next_ctx_b[i] = blank[i];
    end
    // context_code[k + 4] is decision k, and word 255 holds decision -4 above -3 to -1
    next_ctx_d = {4'(context_code[0]), 4'(context_code[3]), 4'(context_code[2]), 4'(context_code[1])};
    next_ctx_valid = context_valid;
  endtask

  // expected symbols and repaired samples from the pass formulas
  task automatic make_expected(int side);
    int taps;
    longint acc_i;
    longint acc_q;
    int y_i;
    int y_q;
    int code_i;
    int code_q;
    bit rel;
    int level_i [300];
    int level_q [300];
    longint sum_i;
    longint sum_q;
    int e;

    expect_delay[side] = delay;
    for (int g = 0; g < CHAINS; g++) begin
      taps = 4 + g;

      for (int p = 0; p < 300; p++) begin
        level_i[p] = 0;
        level_q[p] = 0;
      end
      if (context_valid) begin
        for (int k = -4; k < 0; k++) begin
          level_i[2 * k + 1 - delay + 32] = level_value(context_code[k + 4] & 3);
          level_q[2 * k + 1 - delay + 32] = level_value(context_code[k + 4] >> 2);
        end
      end

      for (int k = 0; k < 128; k++) begin
        acc_i = 0;
        acc_q = 0;
        rel = 1'b0;
        for (int j = 0; j < taps; j++) begin
          e = 2 * k + 1 - j + OFFSET;
          acc_i += longint'(w_i[j]) * x_i[e] - longint'(w_q[j]) * x_q[e];
          acc_q += longint'(w_i[j]) * x_q[e] + longint'(w_q[j]) * x_i[e];
          rel |= blank[e];
        end
        y_i = clamp(acc_i >>> 14, 16);
        y_q = clamp(acc_q >>> 14, 16);
        code_i = slice(y_i);
        code_q = slice(y_q);
        expect_y[side][g][k] = {16'(y_i), 16'(y_q)};
        expect_word[side][g][k] = {rel, 10'(clamp(longint'(y_i) >>> shift, 10)),
                                   10'(clamp(longint'(y_q) >>> shift, 10))};
        expect_code[side][g][k] = {2'(code_q), 2'(code_i)};
        level_i[2 * k + 1 - delay + 32] = level_value(code_i);
        level_q[2 * k + 1 - delay + 32] = level_value(code_q);
      end

      // context samples -D to -1 leave ahead of sample 0
      for (int n = -delay; n < 256; n++) begin
        if (blank[n + OFFSET]) begin
          sum_i = 0;
          sum_q = 0;
          for (int i = 0; i < 8; i++) begin
            sum_i += longint'(h_i[i]) * level_i[n - i + 32] - longint'(h_q[i]) * level_q[n - i + 32];
            sum_q += longint'(h_i[i]) * level_q[n - i + 32] + longint'(h_q[i]) * level_i[n - i + 32];
          end
          expect_out[side][g][n + OFFSET] = {16'(clamp(sum_i >>> 2, 16)), 16'(clamp(sum_q >>> 2, 16))};
        end else begin
          expect_out[side][g][n + OFFSET] = {16'(x_i[n + OFFSET]), 16'(x_q[n + OFFSET])};
        end
      end
    end
  endtask

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("mismatch at %0t: %s", $time, text);
    end
  endtask

  // outputs of the current cycle; a transfer is a valid output in an enabled cycle
  task automatic check_outputs();
    int side;
    int latency;

    for (int g = 0; g < CHAINS; g++) begin
      if (!last_enabled && held[g] !== {21'd0, sym_valid[g], sym_k[g], sym_code[g], sym_word[g],
                                        out_valid[g], out_context[g], out_n[g], out_x[g]}) begin
        fail($sformatf("chain %0d changed while disabled", g));
      end
      held[g] = {21'd0, sym_valid[g], sym_k[g], sym_code[g], sym_word[g], out_valid[g], out_context[g], out_n[g],
                 out_x[g]};
    end

    if (!en) begin
      return;
    end

    for (int g = 0; g < CHAINS; g++) begin
      if (y_valid[g]) begin
        side = sym_pass[g] % 2;
        if (y_k[g] != 7'(y_next[g]) || y_value[g] !== expect_y[side][g][y_next[g]]) begin
          fail($sformatf("chain %0d equalizer k %0d y %h, expected k %0d y %h", g, y_k[g],
                         y_value[g], y_next[g], expect_y[side][g][y_next[g]]));
        end
        y_next[g] = (y_next[g] + 1) % 128;
      end

      if (sym_valid[g]) begin
        side = sym_pass[g] % 2;
        if (sym_pass[g] >= started) begin
          fail($sformatf("chain %0d symbol outside a pass", g));
        end else if (sym_k[g] != 7'(sym_next[g])
                     || sym_word[g] !== expect_word[side][g][sym_next[g]]
                     || sym_code[g] !== expect_code[side][g][sym_next[g]]) begin
          fail($sformatf("chain %0d symbol k %0d word %h code %h, expected k %0d word %h code %h",
                         g, sym_k[g], sym_word[g], sym_code[g], sym_next[g],
                         expect_word[side][g][sym_next[g]], expect_code[side][g][sym_next[g]]));
        end
        latency = tick - in_tick[side][2 * sym_next[g] + 1];
        if (latency != 6) begin
          fail($sformatf("chain %0d symbol latency %0d", g, latency));
        end
        max_sym_latency = (latency > max_sym_latency) ? latency : max_sym_latency;
        checked++;
        sym_next[g]++;
        if (sym_next[g] == 128) begin
          sym_next[g] = 0;
          sym_pass[g]++;
        end
      end

      // out_next counts from 0 at context sample -D. A context sample below
      // 2-EQ_TAPS reaches no window, so only its place in the stream is checked.
      if (out_valid[g]) begin
        int n;
        side = out_pass[g] % 2;
        n = out_next[g] - expect_delay[side];
        if (out_pass[g] >= started) begin
          fail($sformatf("chain %0d sample outside a pass", g));
        end else if (out_n[g] != 8'(n) || out_context[g] !== (n < 0)
                     || (n >= -2 - g && out_x[g] !== expect_out[side][g][n + OFFSET])) begin
          fail($sformatf("chain %0d sample n %0d context %b x %h, expected n %0d x %h (D %0d)", g, out_n[g],
                         out_context[g], out_x[g], n, expect_out[side][g][n + OFFSET], expect_delay[side]));
        end
        latency = tick - in_tick[side][(n < 0) ? 0 : n];
        if (latency != expect_delay[side] + 8 + ((n < 0) ? n : 0)) begin
          fail($sformatf("chain %0d sample %0d latency %0d with D %0d", g, n, latency, expect_delay[side]));
        end
        max_out_latency = (latency > max_out_latency) ? latency : max_out_latency;
        checked++;
        out_next[g]++;
        if (out_next[g] == 256 + expect_delay[side]) begin
          out_next[g] = 0;
          out_pass[g]++;
        end
      end
    end
  endtask

  // one cycle: at the falling edge, check what the chains show and set the
  // inputs of the next cycle, which the stimulus registers launch
  task automatic cycle(bit enable, bit start, bit present, int n);
    @(negedge clk);
    check_outputs();
    if (en) begin
      tick++;
    end
    last_enabled = en;

    driven_en = enable;
    driven_start = start;
    if (start) begin
      driven_cfg = next_cfg;
      driven_coef = next_coef;
      driven_ctx_x = next_ctx_x;
      driven_ctx_b = next_ctx_b;
      driven_ctx_d = next_ctx_d;
      driven_ctx_valid = next_ctx_valid;
    end
    driven_valid = present;
    if (present) begin
      in_tick[(started - 1) % 2][n] = tick;
      driven_n = 8'(n);
      driven_x = {16'(x_i[n + OFFSET]), 16'(x_q[n + OFFSET])};
      driven_b = blank[n + OFFSET];
    end else if (!enable) begin
      driven_valid = draw(0, 1) == 1;
      driven_n = 8'($urandom);
      driven_x = $urandom;
      driven_b = draw(0, 1) == 1;
    end
  endtask

  function automatic bit all_done(int passes);
    for (int g = 0; g < CHAINS; g++) begin
      if (out_pass[g] < passes || sym_pass[g] < passes) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int last_tick;
    int gap;
    int sent;
    bit enable;

    for (int g = 0; g < CHAINS; g++) begin
      sym_pass[g] = 0;
      sym_next[g] = 0;
      y_next[g] = 0;
      out_pass[g] = 0;
      out_next[g] = 0;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // idle with random stalls before the first pass
    for (int c = 0; c < 20; c++) begin
      cycle(draw(0, 1) == 1, 1'b0, 1'b0, 0);
    end

    last_tick = 0;
    for (int number = 0; number < PASSES; number++) begin
      // The next pass may start one enabled cycle before the last output. The
      // cycle set in the last call is not counted in tick yet.
      gap = draw(0, 3);
      forever begin
        enable = draw(0, 99) < enable_percent || number == 0;
        if (enable && tick + int'(driven_en) >= last_tick - 1 + gap) begin
          break;
        end
        cycle(enable, 1'b0, 1'b0, 0);
      end
      make_pass(number);
      make_expected(started % 2);
      expect_transfers += CHAINS * (384 + delay);
      started++;
      cycle(1'b1, 1'b1, 1'b0, 0);

      sent = 0;
      while (sent < 256) begin
        enable = draw(0, 99) < enable_percent;
        if (enable) begin
          cycle(1'b1, 1'b0, 1'b1, sent);
          sent++;
        end else begin
          cycle(1'b0, 1'b0, 1'b0, 0);
        end
      end
      last_tick = in_tick[(started - 1) % 2][255] + delay + 8;
    end

    // drain and a quiet tail
    while (!all_done(PASSES)) begin
      cycle(draw(0, 99) < 70, 1'b0, 1'b0, 0);
    end
    for (int c = 0; c < 40; c++) begin
      cycle(draw(0, 1) == 1, 1'b0, 1'b0, 0);
    end

    $display("passes %0d, enabled cycles %0d, transfers checked %0d", PASSES, tick, checked);
    $display("longest sample latency %0d, symbol latency %0d", max_out_latency, max_sym_latency);
    if (errors == 0 && checked == expect_transfers) begin
      $display("BENCH PASS");
    end else begin
      $display("errors %0d, transfers %0d of %0d", errors, checked, expect_transfers);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
