module inb_clock_gate_tb;

  logic clk = 1'b0;
  logic en = 1'b0;
  logic scan_en = 1'b0;
  logic gclk;
  int gated_edges = 0;
  int expect_edges = 0;
  int errors = 0;

  inb_clock_gate dut (.*);

  always #4.237 clk = !clk;

  always @(posedge gclk) begin
    gated_edges++;
  end

  // the enable changes after the rising edge and acts at the next one
  always @(posedge clk) begin
    if (en || scan_en) begin
      expect_edges++;
    end
    #1;
    en <= ($urandom_range(2) == 0);
    scan_en <= ($urandom_range(9) == 0);
  end

  always @(negedge clk) begin
    if (gclk) begin
      errors++;
    end
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    repeat (2000) @(posedge clk);
    #2;
    $display("gated edges %0d, expected %0d", gated_edges, expect_edges);
    if (gated_edges != expect_edges || errors != 0 || expect_edges == 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
