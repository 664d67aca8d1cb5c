`timescale 1ns/1ps

module capture_tb;

  localparam real PERIOD = 40.0;
  localparam real SAMPLE = 15.0;
  localparam real CAPTURE_DELAY = 120.0;
  localparam int MAX_PATTERNS = 128;
  localparam int MAX_SHIFTS = 8192;

  // pins
  logic core_clk = 1'b0;
  logic if_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [11:0] smp_data = '0;
  logic [2:0] smp_chan = '0;
  logic smp_valid = 1'b0;
  logic mdm_ready = 1'b0;
  logic ring_sdi = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  logic scan_en = 1'b1;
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

  // resets held inactive, since test_mode routes them straight to the flops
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
    .core_rst_n(1'b1),
    .if_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .ring_sdi(ring_sdi),
    .ring_capture(ring_capture),
    .ring_update(ring_update),
    .ring_sdo(ring_sdo),
    .test_mode(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_mode(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // patterns: setup word {inputs, domain} and the scan_in bits of every load
  int patterns;
  int shifts;
  bit reference;
  string setup_file;
  string load_file;
  logic [23:0] setup [MAX_PATTERNS];
  logic [1:0] load [MAX_PATTERNS * MAX_SHIFTS];
  logic [0:MAX_SHIFTS-1] unloaded [2];

  // the reference run deposits and reads the registers on these events
  int pattern;
  event deposit_state;
  event sample_state;

  task automatic shift(int next);
    for (int cycle = 0; cycle < shifts; cycle++) begin
      scan_in = next < patterns ? load[next * shifts + cycle] : 2'b00;
      #(SAMPLE);
      unloaded[0][cycle] = scan_out[0];
      unloaded[1][cycle] = scan_out[1];
      #(PERIOD / 2.0 - SAMPLE);
      core_clk = 1'b1;
      if_clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 2.0);
      core_clk = 1'b0;
      if_clk = 1'b0;
      ring_clk = 1'b0;
    end
    if (next > 0) begin
      $display("UNLOAD %0d 0 %b", next - 1, unloaded[0]);
      $display("UNLOAD %0d 1 %b", next - 1, unloaded[1]);
    end
  endtask

  // One edge of one clock, 120 ns after the last shift edge and 80 ns after scan_en falls.
  task automatic capture(int index);
    logic [1:0] domain;
    pattern = index;
    {ring_update, ring_capture, ring_sdi, mdm_ready, smp_valid, smp_chan, smp_data, domain} = setup[index][21:0];
    #(PERIOD / 2.0);
    scan_en = 1'b0;
    if (reference)
      -> deposit_state;
    #(CAPTURE_DELAY - PERIOD);
    case (domain)
      2'd0: core_clk = 1'b1;
      2'd1: if_clk = 1'b1;
      2'd2: ring_clk = 1'b1;
      default: $error("pattern %0d names no clock", index);
    endcase
    #(PERIOD / 2.0);
    core_clk = 1'b0;
    if_clk = 1'b0;
    ring_clk = 1'b0;
    if (reference)
      -> sample_state;
    #(PERIOD / 2.0);
    scan_en = 1'b1;
    #(PERIOD / 2.0);
  endtask

  initial begin : run
    reference = $test$plusargs("reference");
    if (!$value$plusargs("patterns=%d", patterns) || !$value$plusargs("shifts=%d", shifts) ||
        !$value$plusargs("setup=%s", setup_file) || (!reference && !$value$plusargs("load=%s", load_file))) begin
      $display("CAPTURE FAIL: patterns, shifts or pattern files not given");
      $finish;
    end
    if (patterns > MAX_PATTERNS || shifts > MAX_SHIFTS) begin
      $display("CAPTURE FAIL: %0d patterns of %0d shifts is over the bench's size", patterns, shifts);
      $finish;
    end
    $readmemh(setup_file, setup);
    if (!reference)
      $readmemb(load_file, load);

    for (int index = 0; index < patterns; index++) begin
      if (!reference)
        shift(index);
      capture(index);
    end
    if (!reference)
      shift(patterns);
    $display("CAPTURE DONE");
    $finish;
  end

endmodule
