`timescale 1ns/1ps

module inb_xreset_tb;

  logic a_clk = 1'b0;
  logic b_clk = 1'b0;
  logic a_rst_n = 1'b0;
  logic b_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic a_hold;
  logic a_stop;
  logic a_clear;
  logic b_hold;
  logic b_stop;
  logic b_clear;
  int errors = 0;
  bit a_cleared;
  bit b_cleared;

  always #10 a_clk = !a_clk;
  always #4.237 b_clk = !b_clk;

  inb_xreset dut (.*);

  task automatic fail(input string text);
    $display("FAIL at %0t: %s", $time, text);
    errors++;
  endtask

  // a side clears only once the other side has stopped
  always @(posedge a_clk) begin
    if (!test_mode && a_clear && !b_stop && !a_cleared) fail("a clears while b runs");
    if (a_clear) a_cleared = 1'b1;
    if (a_clear && !a_hold) fail("a clears without hold");
    if (a_clear && !a_stop) fail("a clears without stop");
  end

  always @(posedge b_clk) begin
    if (!test_mode && b_clear && !a_stop && !b_cleared) fail("b clears while a runs");
    if (b_clear) b_cleared = 1'b1;
    if (b_clear && !b_hold) fail("b clears without hold");
    if (b_clear && !b_stop) fail("b clears without stop");
  end

  // a clear resets synchronizers, so outside test mode it may change only at
  // its own clock edge
  realtime a_edge_time = 0;
  realtime b_edge_time = 0;
  bit watch_clear = 1'b0;

  always @(posedge a_clk) a_edge_time = $realtime;
  always @(posedge b_clk) b_edge_time = $realtime;

  always @(a_clear) begin
    if (watch_clear && $realtime != a_edge_time) fail("a clear changes between a clock edges");
  end

  always @(b_clear) begin
    if (watch_clear && $realtime != b_edge_time) fail("b clear changes between b clock edges");
  end

  // a stop gates pushes and shadow loads, so outside test mode it changes only at its own clock edge
  always @(a_stop) begin
    if (watch_clear && $realtime != a_edge_time) fail("a stop changes between a clock edges");
  end

  always @(b_stop) begin
    if (watch_clear && $realtime != b_edge_time) fail("b stop changes between b clock edges");
  end

  task automatic wait_running;
    repeat (12) @(posedge a_clk);
    if (a_hold || b_hold || a_stop || b_stop || a_clear || b_clear) fail("crossing still held after release");
  endtask

  task automatic reset_alone(input bit side_a, input real start_ns);
    a_cleared = 1'b0;
    b_cleared = 1'b0;
    #(start_ns);
    if (side_a) a_rst_n = 1'b0;
    else b_rst_n = 1'b0;
    #0.1;
    if (side_a && !a_hold) fail("a hold does not follow a reset at once");
    if (!side_a && !b_hold) fail("b hold does not follow b reset at once");
    if (side_a && b_hold) fail("b hold follows a reset asynchronously");
    if (!side_a && a_hold) fail("a hold follows b reset asynchronously");
    if (side_a) begin
      repeat (4) @(posedge b_clk);
      #0.1;
      if (!b_hold) fail("b does not see a reset within four cycles");
    end else begin
      repeat (4) @(posedge a_clk);
      #0.1;
      if (!a_hold) fail("a does not see b reset within four cycles");
    end
    #1000;
    if (!a_cleared || !b_cleared) fail("a side was not cleared during the reset");
    if (side_a) a_rst_n = 1'b1;
    else b_rst_n = 1'b1;
    wait_running();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // both together from power-up
    #1000;
    a_rst_n = 1'b1;
    b_rst_n = 1'b1;
    wait_running();
    watch_clear = 1'b1;

    for (int round = 0; round < 4; round++) begin
      reset_alone(1'b1, real'($urandom_range(0, 2000)) / 97.0);
      reset_alone(1'b0, real'($urandom_range(0, 2000)) / 97.0);
    end

    // both together again, released apart
    a_cleared = 1'b0;
    b_cleared = 1'b0;
    a_rst_n = 1'b0;
    #300;
    b_rst_n = 1'b0;
    #1000;
    a_rst_n = 1'b1;
    #200;
    b_rst_n = 1'b1;
    wait_running();
    if (!a_cleared || !b_cleared) fail("overlapping resets did not clear both sides");

    // a's reset lands after a sees b's hold but before a's own hold is set
    a_cleared = 1'b0;
    b_cleared = 1'b0;
    #3;
    b_rst_n = 1'b0;
    repeat (2) @(posedge a_clk);
    #5;
    a_rst_n = 1'b0;
    #1000;
    a_rst_n = 1'b1;
    b_rst_n = 1'b1;
    wait_running();
    if (!a_cleared || !b_cleared) fail("resets in the hold window did not clear both sides");

    // test mode: raw resets straight through
    watch_clear = 1'b0;
    test_mode = 1'b1;
    #1;
    if (a_hold || b_hold || a_clear || b_clear) fail("test mode holds with both resets high");
    b_rst_n = 1'b0;
    #1;
    if (!a_hold || !b_hold || !a_clear || !b_clear) fail("test mode does not follow the raw reset");
    b_rst_n = 1'b1;
    #1;
    if (a_hold || b_hold) fail("test mode hold stays after the raw reset");
    a_rst_n = 1'b0;
    #1;
    if (!a_hold || !b_clear) fail("test mode does not follow the raw a reset");
    a_rst_n = 1'b1;
    test_mode = 1'b0;
    wait_running();

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
