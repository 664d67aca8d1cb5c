module inb_sram_read #(
  parameter int WIDTH = 32
) (
  input  logic clk,
  input  logic scan_en,
  input  logic macro_men,
  input  logic ren,
  input  logic bist_en,
  input  logic bist_men,
  input  logic bist_ren,
  input  logic [WIDTH-1:0] macro_dout,
  output logic [WIDTH-1:0] dout
);

  logic macro_read;
  logic read_clk;

  // read register beside the pins
  // The macro output changes only after an edge with its enable and read
  // enable both set, so the register is clocked in the cycle after such an
  // edge and holds the same word as a free-running one would.
  always_ff @(posedge clk) begin
    macro_read <= bist_en ? (bist_men && bist_ren) : (macro_men && ren);
  end

  inb_clock_gate u_gate (
    .clk       (clk),
    .en        (macro_read),
    .scan_en   (scan_en),
    .gclk      (read_clk)
  );

  always_ff @(posedge read_clk) begin
    dout <= macro_dout;
  end

endmodule
