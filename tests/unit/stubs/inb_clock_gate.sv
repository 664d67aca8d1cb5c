/* verilator lint_off UNUSEDSIGNAL */
module inb_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_mode,
  output logic gclk
);

  assign gclk = clk;

endmodule
