`timescale 1ns/1ps

module hist_ctrl_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic fifo_valid;
  logic [27:0] fifo_data;
  logic fifo_pop;
  logic intake_stop = 1'b0;
  logic orphan_inc;
  logic blk_avail;
  logic [2:0] blk_chan;
  logic blk_half;
  logic blk_ctx_valid;
  logic blk_take = 1'b0;
  logic blk_ctx_read = 1'b0;
  logic blk_done = 1'b0;
  logic blk_drop = 1'b0;
  logic [7:0] hist_wr_soon;
  logic eng_req = 1'b0;
  logic [2:0] eng_chan = '0;
  logic eng_we = 1'b0;
  logic [8:0] eng_addr = '0;
  logic [31:0] eng_wdata = '0;
  logic [31:0] eng_rdata;
  logic tx_avail;
  logic [2:0] tx_chan;
  logic tx_half;
  logic tx_req = 1'b0;
  logic [6:0] tx_addr = '0;
  logic tx_gnt;
  logic [31:0] tx_rdata;
  logic tx_done;
  logic [7:0] hist_men;
  logic [7:0] hist_wen;
  logic [7:0] hist_ren;
  logic [71:0] hist_addr;
  logic [255:0] hist_din;
  logic [255:0] hist_dout;

  always #4.237 clk = !clk;

  hist_ctrl dut (.*);

  for (genvar c = 0; c < 8; c++) begin : g_macro
    inb_sram_512x32 u_hist (
      .clk       (clk),
      .rst_n     (rst_n),
      .men       (hist_men[c]),
      .wen       (hist_wen[c]),
      .ren       (hist_ren[c]),
      .addr      (hist_addr[9*c +: 9]),
      .din       (hist_din[32*c +: 32]),
      .dout      (hist_dout[32*c +: 32]),
      .func_off  (1'b0),
      .scan_en   (scan_en),
      .bist_en   (1'b0),
      .bist_men  (1'b0),
      .bist_wen  (1'b0),
      .bist_ren  (1'b0),
      .bist_addr (9'd0),
      .bist_din  (32'd0)
    );
  end

  int errors = 0;
  int orphans = 0;
  int checked = 0;
  logic [27:0] fifo_q [$];
  logic [31:0] shadow [8][512];
  logic [40:0] pending [8][$];
  int model_word [8];
  int model_half [8];
  logic [7:0] soon_q = '0;
  bit pop_seen;
  bit eng_seen_1;
  bit eng_seen_2;
  logic [11:0] eng_key_1;
  logic [11:0] eng_key_2;
  bit tx_seen_1;
  bit tx_seen_2;
  logic [11:0] tx_key_1;
  logic [11:0] tx_key_2;
  int tx_blocked = 0;

  task automatic fail(input string text);
    $display("FAIL at %0t: %s", $time, text);
    errors++;
  endtask

  // sample fifo model
  assign fifo_valid = fifo_q.size() > 0;
  assign fifo_data = fifo_valid ? fifo_q[0] : 28'd0;
  assign tx_done = tx_req && tx_gnt && (tx_addr == 7'd127);

  always @(posedge clk) begin
    pop_seen = fifo_pop;
    if (fifo_pop && !fifo_valid) fail("pop of an empty fifo");
    if (orphan_inc) orphans++;
    // a write announced one cycle ahead
    for (int c = 0; c < 8; c++) begin
      if (soon_q[c] && !(hist_men[c] && hist_wen[c])) fail($sformatf("announced write to macro %0d missing", c));
      if (soon_q[c] && eng_req && eng_chan == 3'(c)) fail("bench engine met a fifo write");
      if (soon_q[c]) begin
        logic [40:0] want;
        want = pending[c].pop_front();
        if ({hist_addr[9*c +: 9], hist_din[32*c +: 32]} != want) fail($sformatf("fifo write %h to macro %0d, expected %h", {hist_addr[9*c +: 9], hist_din[32*c +: 32]}, c, want));
      end
      if (hist_men[c] && hist_wen[c]) shadow[c][hist_addr[9*c +: 9]] = hist_din[32*c +: 32];
    end
    if (tx_req && tx_gnt && hist_men[tx_chan] && (soon_q[tx_chan] || (eng_req && eng_chan == tx_chan))) fail("formatter granted over a higher requester");
    if (tx_req && !tx_gnt) tx_blocked++;
    soon_q <= hist_wr_soon;
    // read data two cycles after the access
    if (eng_seen_2 && eng_rdata != shadow[eng_key_2[11:9]][eng_key_2[8:0]]) fail($sformatf("engine read %h of %0d/%h, expected %h", eng_rdata, eng_key_2[11:9], eng_key_2[8:0], shadow[eng_key_2[11:9]][eng_key_2[8:0]]));
    if (tx_seen_2 && tx_rdata != shadow[tx_key_2[11:9]][tx_key_2[8:0]]) fail($sformatf("formatter read %h, expected %h", tx_rdata, shadow[tx_key_2[11:9]][tx_key_2[8:0]]));
    if (eng_seen_2 || tx_seen_2) checked++;
    eng_seen_2 = eng_seen_1;
    eng_key_2 = eng_key_1;
    eng_seen_1 = eng_req && !eng_we;
    eng_key_1 = {eng_chan, eng_addr};
    tx_seen_2 = tx_seen_1;
    tx_key_2 = tx_key_1;
    tx_seen_1 = tx_req && tx_gnt;
    tx_key_1 = {tx_chan, tx_half, 1'b0, tx_addr};
    #1;
    if (pop_seen) void'(fifo_q.pop_front());
  end

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #2;
  endtask

  // samples in the order of the model's write pointer
  task automatic send(input int c, input int count);
    repeat (count) begin
      logic [23:0] sample;
      sample = 24'($urandom);
      fifo_q.push_back({1'b0, 3'(c), sample});
      pending[c].push_back({9'(model_half[c] * 256 + model_word[c]), 8'd0, sample});
      model_word[c]++;
      if (model_word[c] == 256) begin
        model_word[c] = 0;
        model_half[c] = 1 - model_half[c];
      end
    end
  endtask

  task automatic send_orphan(input int c);
    fifo_q.push_back({1'b1, 3'(c), 24'($urandom)});
  endtask

  task automatic drain(input int limit);
    for (int i = 0; i < limit && fifo_q.size() > 0; i++) step();
    step(2);
  endtask

  // engine access, kept off a macro that the fifo writes in this cycle
  task automatic engine(input int c, input bit we, input int addr, input logic [31:0] data);
    while (soon_q[c]) step();
    eng_req = 1'b1;
    eng_chan = 3'(c);
    eng_we = we;
    eng_addr = 9'(addr);
    eng_wdata = data;
    step();
    eng_req = 1'b0;
    eng_we = 1'b0;
  endtask

  task automatic pulse(ref logic signal);
    signal = 1'b1;
    step();
    signal = 1'b0;
  endtask

  task automatic expect_block(input int c, input int half, input bit ctx);
    if (!blk_avail || blk_chan != 3'(c) || blk_half != 1'(half) || blk_ctx_valid != ctx) fail($sformatf("head block %0d %0d/%0d ctx %0d, expected %0d/%0d ctx %0d", blk_avail, blk_chan, blk_half, blk_ctx_valid, c, half, ctx));
  endtask

  // last pass: 128 symbols and 16 context words, then done
  task automatic finish_block(input int c, input int half);
    for (int k = 0; k < 128; k++) engine(c, 1'b1, half * 256 + k, 32'($urandom) & 32'h1f_ffff);
    for (int k = 240; k < 256; k++) engine(c, 1'b1, half * 256 + k, 32'($urandom));
    pulse(blk_done);
  endtask

  // formatter read of the head unsent block, with the engine meeting it
  task automatic send_block(input int c, input int half);
    bit granted;
    if (!tx_avail || tx_chan != 3'(c) || tx_half != 1'(half)) fail($sformatf("unsent head %0d/%0d, expected %0d/%0d", tx_chan, tx_half, c, half));
    tx_req = 1'b1;
    tx_addr = 7'd0;
    while (1) begin
      if ($urandom_range(3) == 0 && !soon_q[c]) begin
        eng_req = 1'b1;
        eng_chan = 3'(c);
        eng_addr = 9'($urandom_range(511));
      end
      @(posedge clk);
      granted = tx_gnt;
      #2;
      eng_req = 1'b0;
      if (granted && tx_addr == 7'd127) break;
      if (granted) tx_addr = tx_addr + 1'b1;
    end
    tx_req = 1'b0;
    step();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int c = 0; c < 8; c++) begin
      model_word[c] = 0;
      model_half[c] = 0;
    end

    step(5);
    rst_n = 1'b1;
    step(2);

    // orphans are taken and dropped
    send_orphan(3);
    send(3, 2);
    send_orphan(6);
    send_orphan(0);
    drain(20);
    if (orphans != 3) fail($sformatf("%0d orphans counted, expected 3", orphans));

    // a full half becomes a queued block
    send(3, 254);
    send(2, 256);
    drain(600);
    expect_block(3, 0, 1'b0);
    for (int k = 0; k < 256; k++) engine(3, 1'b0, k, 32'd0);
    step(3);

    // both halves of channel 5 full: further writes wait, and so does channel 1
    send(5, 512);
    drain(600);
    send(5, 3);
    send(1, 2);
    step(40);
    if (fifo_q.size() != 5) fail("a write into a queued half was not held");

    // blocks leave the queue in order of completion
    pulse(blk_take);
    finish_block(3, 0);
    expect_block(2, 0, 1'b0);
    pulse(blk_take);
    pulse(blk_drop);
    expect_block(5, 0, 1'b0);
    pulse(blk_take);
    pulse(blk_ctx_read);
    finish_block(5, 0);

    // channel 5 half 0 holds symbols until they are sent
    step(20);
    if (fifo_q.size() != 5) fail("a write into an unsent half was not held");
    send_block(3, 0);
    send_block(5, 0);
    drain(100);

    // words 240 to 255 wait for the next block's context read
    send(5, 239);
    drain(300);
    step(20);
    if (fifo_q.size() != 2) fail($sformatf("context words of channel 5 were not held, %0d left", fifo_q.size()));
    expect_block(5, 1, 1'b1);
    pulse(blk_take);
    step(10);
    if (fifo_q.size() != 2) fail("context released before it was read");
    pulse(blk_ctx_read);
    drain(20);
    if (fifo_q.size() != 0) fail("writes still held after the context read");
    for (int k = 0; k < 256; k++) engine(5, 1'b0, 256 + k, 32'd0);
    finish_block(5, 1);
    send_block(5, 1);

    // channel 2's block was dropped, so its next block has no context
    send(2, 256);
    drain(300);
    expect_block(2, 1, 1'b0);

    // intake stop
    intake_stop = 1'b1;
    send(4, 4);
    step(10);
    if (fifo_q.size() != 4) fail("pops while intake is stopped");
    intake_stop = 1'b0;
    drain(20);
    for (int k = 252; k < 256; k++) engine(4, 1'b0, k - 252, 32'd0);
    step(4);

    if (tx_blocked < 10) fail("the formatter never waited for the engine");
    $display("%0d reads checked, %0d formatter waits", checked, tx_blocked);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
