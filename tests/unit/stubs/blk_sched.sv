/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module blk_sched #(
  parameter int EQ_TAPS = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic blk_avail,
  input  logic [2:0] blk_chan,
  input  logic blk_half,
  input  logic blk_ctx_valid,
  output logic blk_take,
  output logic blk_ctx_read,
  output logic blk_done,
  output logic blk_drop,
  input  logic [7:0] hist_wr_soon,
  output logic eng_req,
  output logic [2:0] eng_chan,
  output logic eng_we,
  output logic [8:0] eng_addr,
  output logic [31:0] eng_wdata,
  input  logic [31:0] eng_rdata,
  input  logic [511:0] cfg_word,
  input  logic coef_pending,
  input  logic [2:0] coef_chan,
  input  logic [511:0] coef_set,
  output logic coef_ack,
  output logic [7:0] coef_valid,
  input  logic take_stop,
  output logic eng_idle,
  output logic erased_inc,
  output logic clipped_inc,
  output logic dropped_inc,
  output logic wb0_men,
  output logic wb0_wen,
  output logic wb0_ren,
  output logic [7:0] wb0_addr,
  output logic [31:0] wb0_din,
  input  logic [31:0] wb0_dout,
  output logic wb1_men,
  output logic wb1_wen,
  output logic wb1_ren,
  output logic [7:0] wb1_addr,
  output logic [31:0] wb1_din,
  input  logic [31:0] wb1_dout,
  output logic ers_men,
  output logic ers_wen,
  output logic ers_ren,
  output logic [7:0] ers_addr,
  output logic [31:0] ers_din,
  input  logic [31:0] ers_dout,
  output logic coef_men,
  output logic coef_wen,
  output logic coef_ren,
  output logic [5:0] coef_addr,
  output logic [63:0] coef_din,
  input  logic [63:0] coef_dout
);

  assign blk_take = 1'b0;
  assign blk_ctx_read = 1'b0;
  assign blk_done = 1'b0;
  assign blk_drop = 1'b0;
  assign eng_req = 1'b0;
  assign eng_chan = '0;
  assign eng_we = 1'b0;
  assign eng_addr = '0;
  assign eng_wdata = '0;
  assign coef_ack = 1'b0;
  assign coef_valid = '0;
  assign eng_idle = 1'b1;
  assign erased_inc = 1'b0;
  assign clipped_inc = 1'b0;
  assign dropped_inc = 1'b0;
  assign wb0_men = 1'b0;
  assign wb0_wen = 1'b0;
  assign wb0_ren = 1'b0;
  assign wb0_addr = '0;
  assign wb0_din = '0;
  assign wb1_men = 1'b0;
  assign wb1_wen = 1'b0;
  assign wb1_ren = 1'b0;
  assign wb1_addr = '0;
  assign wb1_din = '0;
  assign ers_men = 1'b0;
  assign ers_wen = 1'b0;
  assign ers_ren = 1'b0;
  assign ers_addr = '0;
  assign ers_din = '0;
  assign coef_men = 1'b0;
  assign coef_wen = 1'b0;
  assign coef_ren = 1'b0;
  assign coef_addr = '0;
  assign coef_din = '0;

endmodule
