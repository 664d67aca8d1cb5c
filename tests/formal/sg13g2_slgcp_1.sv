// Stands in for the kit's cell model, whose latch is a user-defined primitive fed through
// specify-delayed nets that yosys cannot read. Same function: latch open while CLK is low, then AND.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE || SCE;
    end
  end

  assign GCLK = CLK && enable;

endmodule
