`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD = 8.474;
  localparam real IF_PERIOD = 20.0;
  localparam real RING_PERIOD = 100.0;
  localparam real RESET_NS = 1000.0;
  localparam real BIST_AT_NS = 20000.0;
  localparam real END_NS = 420000.0;

  // pins
  logic core_clk = 1'b0;
  logic if_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic if_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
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

  // clocks
  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  initial begin
    #1.3;
    forever #(IF_PERIOD / 2.0) if_clk = ~if_clk;
  end
  initial begin
    #3.7;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // every input is driven on the falling edge of its clock
  int seed = 1;
  bit float_bist = 1'b0;
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    float_bist = $test$plusargs("float_bist_mode");
  end

  always @(negedge if_clk) begin
    smp_valid <= 1'($urandom);
    smp_data <= 12'($urandom);
    smp_chan <= 3'($urandom);
    mdm_ready <= ($urandom % 4) != 0;
  end

  int ring_cycle = 0;
  always @(negedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    ring_sdi <= 1'($urandom);
    ring_capture <= ring_cycle % 64 == 40;
    ring_update <= ring_cycle == 150;
  end

  always @(negedge core_clk) scan_in <= 2'($urandom);

  // resets together for their minimum length, then BIST once traffic has run
  real released_at;
  initial begin : sequence_of_modes
    #(RESET_NS);
    core_rst_n = 1'b1;
    if_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released_at = $realtime;
    if (float_bist) bist_mode = 1'bz;
    #(BIST_AT_NS - RESET_NS);
    if (!float_bist) bist_mode = 1'b1;
  end

  // control outputs, looked at every nanosecond after release
  int samples = 0;
  int unknown = 0;
  initial begin : watch
    wait (core_rst_n && if_rst_n && ring_rst_n);
    while ($realtime < END_NS) begin
      #1.0;
      samples++;
      if ($isunknown({smp_ready, mdm_valid, ring_sdo, bist_done, bist_fail})) begin
        if (unknown < 10)
          $display("XPROP unknown at %0.1f ns: smp_ready %b mdm_valid %b ring_sdo %b bist_done %b bist_fail %b",
                   $realtime, smp_ready, mdm_valid, ring_sdo, bist_done, bist_fail);
        unknown++;
      end
    end
    $display("XPROP %0d samples from %0.1f to %0.1f ns, %0d with an unknown control output, bist_done %b",
             samples, released_at, $realtime, unknown, bist_done);
    if (unknown == 0 && samples > 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL");
    $finish;
  end

endmodule
