`timescale 1ns/1ps

module smp_rx_tb;

  logic if_clk = 1'b0;
  logic core_clk = 1'b0;
  logic if_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic if_rst_sync_n;
  logic core_rst_sync_n;
  logic if_hold;
  logic if_clear;
  logic core_hold;
  logic core_clear;
  logic port_stop = 1'b0;
  logic [11:0] smp_data = '0;
  logic [2:0] smp_chan = '0;
  logic smp_valid = 1'b0;
  logic smp_ready;
  logic push;
  logic [27:0] push_data;
  logic [4:0] fifo_count;
  logic fifo_valid;
  logic [27:0] fifo_data;
  logic pop_want = 1'b0;
  logic fifo_pop;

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
    .a_clear   (if_clear),
    .b_hold    (core_hold),
    .b_clear   (core_clear)
  );

  smp_rx dut_rx (
    .clk        (if_clk),
    .rst_n      (if_rst_sync_n),
    .core_rst_n (core_rst_sync_n),
    .hold       (if_hold),
    .port_stop  (port_stop),
    .smp_data   (smp_data),
    .smp_chan   (smp_chan),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .push       (push),
    .push_data  (push_data),
    .fifo_count (fifo_count)
  );

  smp_fifo dut_fifo (
    .scan_en   (test_mode),
    .wr_clk   (if_clk),
    .wr_hold  (if_hold),
    .wr_clear (if_clear),
    .wr_push  (push),
    .wr_data  (push_data),
    .wr_count (fifo_count),
    .rd_clk   (core_clk),
    .rd_hold  (core_hold),
    .rd_clear (core_clear),
    .rd_valid (fifo_valid),
    .rd_data  (fifo_data),
    .rd_pop   (fifo_pop)
  );

  assign fifo_pop = pop_want;

  int errors = 0;
  int popped = 0;
  int orphans = 0;
  int ready_low = 0;
  int pop_percent = 60;
  int valid_percent = 90;
  bit traffic = 1'b1;
  logic [27:0] expected [$];
  logic [27:0] stale [$];
  bit held_valid = 1'b0;
  logic [14:0] held;

  task automatic fail(input string text);
    $display("FAIL at %0t: %s", $time, text);
    errors++;
  endtask

  // pairing rule of the sample port
  task automatic take_beat(input logic [2:0] chan, input logic [11:0] data);
    if (!held_valid) begin
      held = {chan, data};
      held_valid = 1'b1;
    end else if (held[14:12] == chan) begin
      expected.push_back({1'b0, chan, held[11:0], data});
      held_valid = 1'b0;
    end else begin
      expected.push_back({1'b1, held, 12'd0});
      held = {chan, data};
    end
  endtask

  // a reset drops the held beat, and entries not yet popped may be lost
  always @(negedge if_rst_n or negedge core_rst_n) begin
    held_valid = 1'b0;
    while (expected.size() > 0) stale.push_back(expected.pop_front());
  end

  // keep a tag for two beats most of the time, so that pairs form
  bit sample_open = 1'b0;

  always @(posedge if_clk) begin
    if (smp_valid && smp_ready) sample_open <= !sample_open;
  end

  // sender
  always @(posedge if_clk) begin
    if (smp_valid && smp_ready) begin
      if (!if_rst_n || !core_rst_n) fail("beat taken in reset");
      take_beat(smp_chan, smp_data);
    end
    if ((!if_rst_n || !core_rst_n) && smp_ready) fail("smp_ready high in reset");
    if (!smp_ready) ready_low++;
    #1;
    if (!smp_valid || smp_ready) begin
      smp_valid <= traffic && ($urandom_range(99) < valid_percent);
      if ($urandom_range(9) == 0 || !sample_open) begin
        smp_chan <= 3'($urandom_range(7));
      end
      smp_data <= 12'($urandom);
    end
  end

  // core reader
  always @(posedge core_clk) begin
    if (core_hold) stale.delete();
    if (fifo_valid && fifo_pop) begin
      logic [27:0] want;
      if (stale.size() > 0) begin
        want = stale.pop_front();
      end else if (expected.size() > 0) begin
        want = expected.pop_front();
      end else begin
        fail("pop of an entry that was never sent");
        want = 'x;
      end
      if (fifo_data[27] != want[27] || fifo_data[26:12] != want[26:12]) fail($sformatf("popped %h, expected %h", fifo_data, want));
      if (!fifo_data[27] && fifo_data[11:0] != want[11:0]) fail($sformatf("popped Q %h, expected %h", fifo_data, want));
      if (fifo_data[27]) orphans++;
      popped++;
    end
    #1;
    pop_want <= $urandom_range(99) < pop_percent;
  end

  task automatic run_if(input int cycles);
    repeat (cycles) @(posedge if_clk);
  endtask

  task automatic drain;
    traffic = 1'b0;
    pop_percent = 100;
    run_if(60);
    if (expected.size() != 0) fail($sformatf("%0d entries lost", expected.size()));
    traffic = 1'b1;
    pop_percent = 60;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    #1000;
    if_rst_n = 1'b1;
    core_rst_n = 1'b1;
    run_if(400);
    drain();

    // full: the core stops popping
    pop_percent = 0;
    ready_low = 0;
    run_if(100);
    if (ready_low < 50) fail("smp_ready does not fall when the fifo fills");
    pop_percent = 60;
    drain();

    // each reset alone in mid-traffic, at the minimum length
    for (int round = 0; round < 6; round++) begin
      run_if($urandom_range(20, 80));
      #(real'($urandom_range(0, 19)) + 0.5);
      if (round % 2 == 0) if_rst_n = 1'b0;
      else core_rst_n = 1'b0;
      #1000;
      if_rst_n = 1'b1;
      core_rst_n = 1'b1;
      run_if(200);
      drain();
    end

    // both together
    run_if(50);
    #3;
    if_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #1000;
    if_rst_n = 1'b1;
    core_rst_n = 1'b1;
    run_if(200);
    drain();

    // bist stops the port
    run_if(30);
    port_stop = 1'b1;
    run_if(2);
    ready_low = 0;
    run_if(40);
    if (ready_low != 40) fail("smp_ready high while the port is stopped");
    port_stop = 1'b0;
    run_if(100);
    drain();

    if (popped < 500 || orphans < 5) fail($sformatf("too little traffic: %0d entries, %0d orphans", popped, orphans));
    $display("%0d entries, %0d orphans", popped, orphans);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
