`timescale 1ns/1ps

module fmt_tx_tb;

  logic if_clk = 1'b0;
  logic core_clk = 1'b0;
  logic if_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic if_rst_sync_n;
  logic core_rst_sync_n;
  logic if_hold;
  logic if_stop;
  logic if_clear;
  logic core_hold;
  logic core_stop;
  logic core_clear;
  logic tx_avail;
  logic [2:0] tx_chan;
  logic tx_req;
  logic [6:0] tx_addr;
  logic tx_gnt;
  logic [31:0] tx_rdata;
  logic tx_done;
  logic fmt_stop = 1'b0;
  logic fmt_idle;
  logic [9:0] mdm_data;
  logic [2:0] mdm_chan;
  logic mdm_rel;
  logic mdm_valid;
  logic mdm_ready = 1'b0;

  always #10 if_clk = !if_clk;
  always #4.237 core_clk = !core_clk;

  inb_reset_sync u_rst_if (.clk(if_clk), .rst_n(if_rst_n), .test_mode(test_mode), .rst_sync_n(if_rst_sync_n));
  inb_reset_sync u_rst_core (.clk(core_clk), .rst_n(core_rst_n), .test_mode(test_mode), .rst_sync_n(core_rst_sync_n));

  inb_xreset u_xr (
    .a_clk     (if_clk),
    .a_rst_n   (if_rst_n),
    .b_clk     (core_clk),
    .b_rst_n   (core_rst_n),
    .test_mode (test_mode),
    .a_hold    (if_hold),
    .a_stop    (if_stop),
    .a_clear   (if_clear),
    .b_hold    (core_hold),
    .b_stop    (core_stop),
    .b_clear   (core_clear)
  );

  fmt_tx dut (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .core_hold  (core_hold),
    .core_stop  (core_stop),
    .core_clear (core_clear),
    .scan_en    (test_mode),
    .tx_avail   (tx_avail),
    .tx_chan    (tx_chan),
    .tx_req     (tx_req),
    .tx_addr    (tx_addr),
    .tx_gnt     (tx_gnt),
    .tx_rdata   (tx_rdata),
    .tx_done    (tx_done),
    .fmt_stop   (fmt_stop),
    .fmt_idle   (fmt_idle),
    .if_clk     (if_clk),
    .if_rst_n   (if_rst_sync_n),
    .if_stop    (if_stop),
    .if_clear   (if_clear),
    .mdm_data   (mdm_data),
    .mdm_chan   (mdm_chan),
    .mdm_rel    (mdm_rel),
    .mdm_valid  (mdm_valid),
    .mdm_ready  (mdm_ready)
  );

  int errors = 0;
  int sent = 0;
  int stalls = 0;
  int gnt_percent = 70;
  int ready_percent = 70;
  int blocks [$];
  int next_block = 0;
  int next_symbol = 0;
  bit gnt_random = 1'b0;
  bit tx_done_seen;
  logic [31:0] read_1;
  logic [31:0] read_2;
  bit read_valid_1;
  bit read_valid_2;
  int last_sent = -1;
  bit strict = 1'b1;
  bit q_next = 1'b0;
  logic [23:0] current;
  logic [14:0] offered;
  bit offered_valid = 1'b0;

  task automatic fail(input string text);
    $display("FAIL at %0t: %s", $time, text);
    errors++;
  endtask

  // symbol word k of block b, with its tag in the upper bits
  function automatic logic [23:0] symbol(input int block, input int k);
    logic [20:0] word;
    word = 21'((block * 7919 + k * 104729) ^ (k << 9));
    return {3'(block % 8), word};
  endfunction

  // history model: a queue of unsent blocks
  assign tx_avail = blocks.size() > 0;
  assign tx_chan = tx_avail ? 3'(blocks[0] % 8) : 3'd0;
  assign tx_gnt = tx_req && gnt_random;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      blocks.delete();
      next_symbol = 0;
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
    end else begin
      if (tx_req && tx_gnt) begin
        if (tx_addr != 7'(next_symbol)) fail($sformatf("read of symbol %0d, expected %0d", tx_addr, next_symbol));
        if (tx_done != (tx_addr == 7'd127)) fail("tx_done does not mark symbol 127");
        read_1 <= {11'd0, symbol(blocks[0], tx_addr)};
        read_valid_1 <= 1'b1;
        next_symbol = (next_symbol + 1) % 128;
      end else begin
        if (tx_done) fail("tx_done without a grant");
        read_valid_1 <= 1'b0;
      end
      read_2 <= read_1;
      read_valid_2 <= read_valid_1;
      tx_done_seen = tx_req && tx_gnt && tx_done;
      if (fmt_stop && fmt_idle && (tx_req || read_valid_1 || read_valid_2)) fail("fmt_idle with reads in flight");
      #1;
      if (tx_done_seen) void'(blocks.pop_front());
      gnt_random <= $urandom_range(99) < gnt_percent;
      tx_rdata <= read_valid_2 ? read_2 : 32'hdead_beef;
    end
  end

  // modem model
  always @(posedge if_clk or negedge if_rst_n or negedge core_rst_n) begin
    if (!if_rst_n || !core_rst_n) begin
      q_next = 1'b0;
      strict = 1'b0;
      offered_valid = 1'b0;
    end else begin
      if (offered_valid && offered != {mdm_valid, mdm_data, mdm_chan, mdm_rel}) fail("beat changed while stalled");
      offered_valid = mdm_valid && !mdm_ready;
      offered = {mdm_valid, mdm_data, mdm_chan, mdm_rel};
      if (mdm_valid && mdm_ready) begin
        if (!q_next) begin
          int block;
          int k;
          logic [23:0] want;
          block = -1;
          // find the symbol: it must come after the last one sent
          for (int g = last_sent + 1; g < last_sent + 1 + (strict ? 1 : 4096); g++) begin
            want = symbol(g / 128, g % 128);
            if (want[19:10] == mdm_data && want[23:21] == mdm_chan && want[20] == mdm_rel) begin
              block = g;
              break;
            end
          end
          if (block < 0) fail($sformatf("I beat %h of channel %0d out of order after symbol %0d", mdm_data, mdm_chan, last_sent));
          else last_sent = block;
          current = symbol(last_sent / 128, last_sent % 128);
          strict = 1'b1;
          sent++;
        end else begin
          if (mdm_data != current[9:0] || mdm_chan != current[23:21] || mdm_rel != current[20]) fail("Q beat does not match its I beat");
        end
        q_next = !q_next;
      end
      if (mdm_valid && !mdm_ready) stalls++;
    end
    #1;
    mdm_ready <= $urandom_range(99) < ready_percent;
  end

  always @(posedge if_clk) begin
    if ((!if_rst_n || !core_rst_n) && mdm_valid) fail("mdm_valid high in reset");
  end

  task automatic add_blocks(input int count);
    repeat (count) begin
      blocks.push_back(next_block);
      next_block++;
    end
  endtask

  task automatic run_if(input int cycles);
    repeat (cycles) @(posedge if_clk);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    #1000;
    if_rst_n = 1'b1;
    core_rst_n = 1'b1;
    run_if(10);
    add_blocks(3);
    run_if(1400);
    if (last_sent != 3 * 128 - 1) fail($sformatf("three blocks not sent, last symbol %0d", last_sent));

    // each reset alone in mid-traffic
    for (int round = 0; round < 6; round++) begin
      add_blocks(2);
      run_if($urandom_range(20, 200));
      #(real'($urandom_range(0, 19)) + 0.5);
      if (round % 2 == 0) begin
        if_rst_n = 1'b0;
      end else begin
        core_rst_n = 1'b0;
        next_block = (last_sent / 128 + 2);
        last_sent = next_block * 128 - 1;
      end
      #1000;
      if_rst_n = 1'b1;
      core_rst_n = 1'b1;
      if (round % 2 == 1) add_blocks(1);
      run_if(1200);
      if (blocks.size() != 0) fail("blocks left after the reset");
    end

    // stop after the current symbol
    add_blocks(2);
    run_if(100);
    fmt_stop = 1'b1;
    run_if(8);
    begin
      int sent_before;
      sent_before = sent;
      run_if(100);
      if (sent != sent_before) fail("symbols sent after the stop");
      if (q_next) fail("stopped between the beats of a symbol");
      if (!fmt_idle) fail("fmt_idle low after the stop");
      if (tx_req) fail("reads after the stop");
    end

    if (stalls < 20) fail("too few stalls");
    $display("%0d symbols, %0d stalls", sent, stalls);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
