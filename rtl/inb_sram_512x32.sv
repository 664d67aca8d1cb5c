module inb_sram_512x32 (
  input  logic clk,
  input  logic rst_n,
  input  logic men,
  input  logic wen,
  input  logic ren,
  input  logic [8:0] addr,
  input  logic [31:0] din,
  output logic [31:0] dout,
  input  logic func_off,
  input  logic scan_en,
  input  logic bist_en,
  input  logic bist_men,
  input  logic bist_wen,
  input  logic bist_ren,
  input  logic [8:0] bist_addr,
  input  logic [31:0] bist_din
);

  logic macro_men;
  logic [31:0] macro_dout;

  assign macro_men = men && !func_off;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  inb_sram_read #(.WIDTH(32)) u_read (
    .clk        (clk),
    .scan_en    (scan_en),
    .macro_men  (macro_men),
    .ren        (ren),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_ren   (bist_ren),
    .macro_dout (macro_dout),
    .dout       (dout)
  );

  // datasheet rule: both enables low in the cycle before and after every
  // edge of A_BIST_EN
  // The rule is not checked while the core reset is asserted. The enables
  // are unknown until the first reset, and a reset drops them between edges.
  property bist_enable_edge_quiet;
    @(posedge clk) disable iff (!rst_n)
      (bist_en != $past(bist_en)) |->
      (!macro_men && !bist_men && !$past(macro_men) && !$past(bist_men));
  endproperty

  assert property (bist_enable_edge_quiet);

endmodule
