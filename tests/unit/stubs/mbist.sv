/* verilator lint_off UNUSEDSIGNAL */
module mbist (
  input  logic clk,
  input  logic rst_n,
  input  logic bist_mode,
  input  logic eng_idle,
  input  logic fmt_idle,
  output logic intake_stop,
  output logic take_stop,
  output logic fmt_stop,
  output logic port_stop,
  output logic func_off,
  output logic [11:0] bist_en,
  output logic [11:0] bist_men,
  output logic bist_wen,
  output logic bist_ren,
  output logic [8:0] bist_addr,
  output logic [63:0] bist_din,
  input  logic [255:0] hist_dout,
  input  logic [31:0] wb0_dout,
  input  logic [31:0] wb1_dout,
  input  logic [31:0] ers_dout,
  input  logic [63:0] coef_dout,
  output logic bist_done,
  output logic bist_fail,
  output logic [2:0] bist_group
);

  assign intake_stop = 1'b0;
  assign take_stop = 1'b0;
  assign fmt_stop = 1'b0;
  assign port_stop = 1'b0;
  assign func_off = 1'b0;
  assign bist_en = '0;
  assign bist_men = '0;
  assign bist_wen = 1'b0;
  assign bist_ren = 1'b0;
  assign bist_addr = '0;
  assign bist_din = '0;
  assign bist_done = 1'b0;
  assign bist_fail = 1'b0;
  assign bist_group = '0;

endmodule
