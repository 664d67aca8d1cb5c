module inb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage;
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
      released <= 1'b0;
    end else begin
      stage <= 1'b1;
      released <= stage;
    end
  end

  // scan controls the reset straight from its pin
  inb_test_mux u_bypass (
    .test_mode  (test_mode),
    .functional (released),
    .test       (rst_n),
    .selected   (rst_sync_n)
  );

endmodule
