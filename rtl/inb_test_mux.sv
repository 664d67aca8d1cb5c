module inb_test_mux (
  input  logic test_mode,
  input  logic functional,
  input  logic test,
  output logic selected
);

  // One kit cell, kept through synthesis, so that the test input reaches
  // nothing but this cell's data pin while test_mode is low.
  sg13g2_mux2_1 u_cell (
    .A0 (functional),
    .A1 (test),
    .S  (test_mode),
    .X  (selected)
  );

endmodule
