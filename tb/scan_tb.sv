`timescale 1ns/1ps

module scan_tb;

  localparam real PERIOD = 40.0;
  localparam real SAMPLE = 15.0;

  // pins
  logic core_clk = 1'b0;
  logic if_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [1:0] scan_in = 2'b00;
  wire [1:0] scan_out;
  wire [9:0] mdm_data;
  wire [2:0] mdm_chan;
  wire mdm_rel;
  wire mdm_valid;
  wire smp_ready;
  wire ring_sdo;
  wire bist_done;
  wire bist_fail;

  // shift mode: reset pins held inactive, since test_mode routes them straight to the flops
  inb_chip dut (
    .smp_data(12'h000),
    .smp_chan(3'b000),
    .smp_valid(1'b0),
    .smp_ready(smp_ready),
    .mdm_data(mdm_data),
    .mdm_chan(mdm_chan),
    .mdm_rel(mdm_rel),
    .mdm_valid(mdm_valid),
    .mdm_ready(1'b0),
    .core_clk(core_clk),
    .if_clk(if_clk),
    .ring_clk(ring_clk),
    .core_rst_n(1'b1),
    .if_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .ring_sdi(1'b0),
    .ring_capture(1'b0),
    .ring_update(1'b0),
    .ring_sdo(ring_sdo),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_mode(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  int length [2];
  int invert [2];
  int compared [2];
  int differ [2];
  bit sent [2][$];
  int seed = 1;
  int cycles;

  initial begin : shift
    int longest;
    bit value;
    logic expected;
    if (!$value$plusargs("chain0=%d", length[0]) || !$value$plusargs("chain1=%d", length[1])) begin
      $display("SCAN FAIL: chain lengths not given");
      $finish;
    end
    void'($value$plusargs("invert0=%d", invert[0]));
    void'($value$plusargs("invert1=%d", invert[1]));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    longest = length[0] > length[1] ? length[0] : length[1];
    cycles = 2 * longest;

    // every chain is clocked through twice its length, so each compared bit has passed every stage
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < 2; chain++) begin
        value = 1'($urandom);
        scan_in[chain] = value;
        sent[chain].push_back(value);
      end
      #(SAMPLE);
      for (int chain = 0; chain < 2; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          expected = sent[chain][cycle - length[chain]] ^ invert[chain][0];
          if (scan_out[chain] !== expected) begin
            if (differ[chain] < 5)
              $display("SCAN chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            differ[chain]++;
          end
        end
      end
      #(PERIOD / 2.0 - SAMPLE);
      core_clk = 1'b1;
      if_clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 2.0);
      core_clk = 1'b0;
      if_clk = 1'b0;
      ring_clk = 1'b0;
    end

    for (int chain = 0; chain < 2; chain++)
      $display("SCAN chain %0d: length %0d, %0d bits compared, %0d differ", chain, length[chain],
               compared[chain], differ[chain]);
    if (differ[0] == 0 && differ[1] == 0 && compared[0] > 0 && compared[1] > 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
