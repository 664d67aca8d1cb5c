module blanker_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic en = 1'b0;
  logic erase_enable = 1'b0;
  logic clip_enable = 1'b0;
  logic det_valid = 1'b0;
  logic [7:0] det_n = '0;
  logic signed [11:0] det_i = '0;
  logic signed [11:0] det_q = '0;
  logic signed [11:0] det_clip_i = '0;
  logic signed [11:0] det_clip_q = '0;
  logic det_over_erase = 1'b0;
  logic det_over_clip = 1'b0;
  logic out_valid;
  logic [7:0] out_n;
  logic [31:0] out_word;
  logic [2:0] out_erasure;

  always #4.237 clk = !clk;

  // a stall stops the blanker's clock
  logic gclk;

  inb_clock_gate u_gate (
    .clk       (clk),
    .en        (en),
    .scan_en   (1'b0),
    .gclk      (gclk)
  );

  blanker dut (
    .clk (gclk),
    .*
  );

  int errors = 0;
  int samples = 0;
  int erased_expected = 0;
  int clipped_expected = 0;

  logic expect_valid;
  logic [7:0] expect_n;
  logic [31:0] expect_word;
  logic [2:0] expect_erasure;

  // reference decision of one sample
  task automatic model(output logic [31:0] word, output logic [2:0] erasure);
    logic erased;
    logic clipped;
    logic signed [15:0] out_i;
    logic signed [15:0] out_q;
    erased = erase_enable && det_over_erase;
    clipped = !erased && clip_enable && det_over_clip;
    out_i = 16'(det_i);
    out_q = 16'(det_q);
    if (erased) begin
      out_i = 16'sd0;
      out_q = 16'sd0;
    end else if (clipped) begin
      out_i = 16'(det_clip_i);
      out_q = 16'(det_clip_q);
    end
    word = {out_i * 16'sd4, out_q * 16'sd4};
    erasure = {clipped, erased, erased || clipped};
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    expect_valid = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int cycle = 0; cycle < 4000; cycle++) begin
      en = ($urandom_range(3) != 0);
      if (cycle % 1000 == 0) begin
        erase_enable = cycle[10];
        clip_enable = cycle[11] || (cycle == 1000);
      end
      det_valid = ($urandom_range(7) != 0);
      det_n = 8'($urandom);
      det_i = 12'($urandom);
      det_q = 12'($urandom);
      det_clip_i = 12'($urandom);
      det_clip_q = 12'($urandom);
      det_over_erase = ($urandom_range(3) == 0);
      det_over_clip = ($urandom_range(2) == 0);
      if (cycle == 5) begin
        det_i = -12'sd2048;
        det_q = 12'sd2047;
        det_over_erase = 1'b0;
        det_over_clip = 1'b0;
      end
      @(posedge clk);
      #1;
      if (en) begin
        expect_valid = det_valid;
        expect_n = det_n;
        model(expect_word, expect_erasure);
        if (det_valid) begin
          samples++;
          erased_expected += int'(expect_erasure[1]);
          clipped_expected += int'(expect_erasure[2]);
        end
      end
      if (out_valid != expect_valid || (expect_valid && (out_n != expect_n || out_word != expect_word || out_erasure != expect_erasure))) begin
        if (errors < 10) begin
          $display("mismatch at cycle %0d: valid %b n %0d word %h/%h erasure %b/%b", cycle, out_valid, out_n, out_word, expect_word, out_erasure, expect_erasure);
        end
        errors++;
      end
    end
    if (erased_expected == 0 || clipped_expected == 0) begin
      $display("weak stimulus");
      errors++;
    end
    $display("samples %0d, erased %0d, clipped %0d", samples, erased_expected, clipped_expected);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
