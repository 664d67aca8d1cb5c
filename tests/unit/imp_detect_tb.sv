module imp_detect_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic en = 1'b1;
  logic pass_start = 1'b0;
  logic [2:0] chan = '0;
  logic [7:0] erase_factor = '0;
  logic [7:0] clip_factor = '0;
  logic [7:0] level_factor = '0;
  logic [11:0] envelope_min = '0;
  logic in_valid = 1'b0;
  logic [7:0] in_n = '0;
  logic [23:0] in_sample = '0;
  logic det_valid;
  logic [7:0] det_n;
  logic signed [11:0] det_i;
  logic signed [11:0] det_q;
  logic signed [11:0] det_clip_i;
  logic signed [11:0] det_clip_q;
  logic det_over_erase;
  logic det_over_clip;

  always #4.237 clk = !clk;

  // a stall stops the detector's clock
  logic gclk;

  inb_clock_gate u_gate (
    .clk       (clk),
    .en        (en),
    .scan_en   (1'b0),
    .gclk      (gclk)
  );

  imp_detect dut (
    .clk (gclk),
    .*
  );

  // reference statistics per channel
  longint model_mean [8];
  longint model_power [8];

  // expected outputs of the block in work
  logic signed [11:0] expect_i [256];
  logic signed [11:0] expect_q [256];
  logic signed [11:0] expect_clip_i [256];
  logic signed [11:0] expect_clip_q [256];
  logic expect_erase [256];
  logic expect_clip [256];

  int errors = 0;
  int checked = 0;
  int erase_seen = 0;
  int clip_seen = 0;
  int stall_percent = 0;
  int next_out = 0;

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

  // spec formulas over one block
  task automatic model_block(input int channel, input logic signed [11:0] sample_i [256], input logic signed [11:0] sample_q [256]);
    longint mean_history [257];
    longint power_history [257];
    longint mean;
    longint power;
    longint envelope;
    longint erase_threshold;
    longint clip_threshold;
    longint level;
    longint clip_i;
    longint clip_q;
    longint clip_envelope;
    int lag;
    mean_history[0] = model_mean[channel];
    power_history[0] = model_power[channel];
    for (int n = 0; n < 256; n++) begin
      lag = (n < 8) ? 0 : n - 8;
      mean = mean_history[lag];
      power = power_history[lag];
      envelope = magnitude(sample_i[n]) + magnitude(sample_q[n]);
      erase_threshold = (power * erase_factor) >> 8;
      clip_threshold = (power * clip_factor) >> 8;
      level = (mean * level_factor) >> 12;
      if (level < envelope_min) begin
        level = envelope_min;
      end
      if (level > 2047) begin
        level = 2047;
      end
      clip_i = limit(sample_i[n], level);
      clip_q = limit(sample_q[n], level);
      expect_i[n] = sample_i[n];
      expect_q[n] = sample_q[n];
      expect_clip_i[n] = 12'(clip_i);
      expect_clip_q[n] = 12'(clip_q);
      expect_erase[n] = (envelope > envelope_min) && (envelope * envelope > erase_threshold);
      expect_clip[n] = (envelope > envelope_min) && (envelope * envelope > clip_threshold);
      clip_envelope = magnitude(clip_i) + magnitude(clip_q);
      mean_history[n + 1] = mean_history[n] + (((clip_envelope << 8) - mean_history[n]) >>> 5);
      power_history[n + 1] = power_history[n] + (((clip_envelope * clip_envelope << 4) - power_history[n]) >>> 5);
    end
    model_mean[channel] = mean_history[256];
    model_power[channel] = power_history[256];
  endtask

  // stall pattern
  always @(posedge clk) begin
    en <= ($urandom_range(99) >= stall_percent);
  end

  // output check
  always @(posedge clk) begin
    if (rst_n && en && det_valid) begin
      if (det_n != 8'(next_out)
          || det_i != expect_i[next_out] || det_q != expect_q[next_out]
          || det_clip_i != expect_clip_i[next_out] || det_clip_q != expect_clip_q[next_out]
          || det_over_erase != expect_erase[next_out] || det_over_clip != expect_clip[next_out]) begin
        if (errors < 10) begin
          $display("mismatch at sample %0d: n %0d i %0d q %0d ci %0d/%0d cq %0d/%0d erase %0b/%0b clip %0b/%0b",
                   next_out, det_n, det_i, det_q, det_clip_i, expect_clip_i[next_out],
                   det_clip_q, expect_clip_q[next_out], det_over_erase, expect_erase[next_out],
                   det_over_clip, expect_clip[next_out]);
        end
        errors++;
      end
      erase_seen += int'(det_over_erase);
      clip_seen += int'(det_over_clip);
      checked++;
      next_out++;
    end
  end

  // wait for one enabled edge
  task automatic step();
    do begin
      @(posedge clk);
    end while (!en);
    #1;
  endtask

  task automatic run_block(input int channel, input int noise, input int impulse_percent);
    logic signed [11:0] sample_i [256];
    logic signed [11:0] sample_q [256];
    for (int n = 0; n < 256; n++) begin
      sample_i[n] = 12'($signed($urandom_range(2 * noise)) - noise);
      sample_q[n] = 12'($signed($urandom_range(2 * noise)) - noise);
      if ($urandom_range(99) < impulse_percent) begin
        sample_i[n] = 12'($signed($urandom_range(4095)) - 2048);
        sample_q[n] = 12'($signed($urandom_range(4095)) - 2048);
      end
    end
    if (channel == 7) begin
      sample_i[3] = -12'sd2048;
      sample_q[3] = -12'sd2048;
    end
    wait (next_out == 0 || next_out == 256);
    repeat (6) begin
      step();
    end
    model_block(channel, sample_i, sample_q);
    next_out = 0;
    chan = 3'(channel);
    pass_start = 1'b1;
    step();
    pass_start = 1'b0;
    for (int n = 0; n < 256; n++) begin
      in_valid = 1'b1;
      in_n = 8'(n);
      in_sample = {sample_i[n], sample_q[n]};
      step();
    end
    in_valid = 1'b0;
    in_sample = 24'hdeadbe;
    repeat ($urandom_range(12)) begin
      step();
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    for (int c = 0; c < 8; c++) begin
      model_mean[c] = 0;
      model_power[c] = 0;
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #1;

    // quiet settings first: everything passes unchanged
    run_block(0, 300, 5);

    // thresholds and clipping across channels, with stalls
    // The settings change only after the last sample has left, as the engine
    // holds them for a whole block.
    wait (next_out == 256);
    #1;
    erase_factor = 8'h60;
    clip_factor = 8'h28;
    level_factor = 8'h30;
    envelope_min = 12'd40;
    stall_percent = 25;
    for (int block = 0; block < 24; block++) begin
      run_block(block % 3 == 2 ? 7 : block % 3, (block % 3 == 1) ? 1500 : 200, 6);
    end

    // zero floor and tiny factors
    wait (next_out == 256);
    #1;
    erase_factor = 8'h11;
    clip_factor = 8'h08;
    level_factor = 8'hff;
    envelope_min = 12'd0;
    for (int block = 0; block < 4; block++) begin
      run_block(block, 100, 20);
    end
    repeat (20) step();

    if (checked != 29 * 256) begin
      $display("expected %0d samples, saw %0d", 29 * 256, checked);
      errors++;
    end
    if (erase_seen == 0 || clip_seen == 0 || erase_seen == checked) begin
      $display("weak stimulus: %0d over erase, %0d over clip", erase_seen, clip_seen);
      errors++;
    end
    $display("samples %0d, over erase %0d, over clip %0d", checked, erase_seen, clip_seen);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
