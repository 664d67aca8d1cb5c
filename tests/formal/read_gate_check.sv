module read_gate_check #(
  parameter int WORDS = 512,
  parameter int DATA_BITS = 32
) (
  input  logic rst_n,
  input  logic men,
  input  logic wen,
  input  logic ren,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [DATA_BITS-1:0] din,
  input  logic func_off,
  input  logic scan_en,
  input  logic bist_en,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [$clog2(WORDS)-1:0] bist_addr,
  input  logic [DATA_BITS-1:0] bist_din
);

  logic clk;
  logic [DATA_BITS-1:0] dout;
  logic [DATA_BITS-1:0] macro_dout;
  logic [DATA_BITS-1:0] free_dout;
  logic read_seen = 1'b0;
  logic compare = 1'b0;

  // one clock phase per solver step
  always @($global_clock) begin
    clk <= !clk;
  end

  read_gate_tap tap (.*);

  // release 1.1 read register
  always_ff @(posedge clk) begin
    free_dout <= macro_dout;
  end

  // armed at the edge after the first read of the macro
  always_ff @(posedge clk) begin
    read_seen <= read_seen || (bist_en ? (bist_men && bist_ren) : (men && !func_off && ren));
    compare <= read_seen;
  end

  always @* begin
    if (compare) begin
      assert (dout == free_dout);
    end
  end

endmodule
