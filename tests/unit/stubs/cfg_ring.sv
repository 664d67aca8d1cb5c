/* verilator lint_off UNUSEDSIGNAL */
module cfg_ring (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_hold,
  input  logic ring_clear,
  input  logic ring_sdi,
  input  logic ring_capture,
  input  logic ring_update,
  output logic ring_sdo,
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic core_hold,
  input  logic core_clear,
  output logic [511:0] cfg_word,
  output logic coef_pending,
  output logic [2:0] coef_chan,
  output logic [511:0] coef_set,
  input  logic coef_ack,
  input  logic [7:0] coef_valid,
  input  logic bist_done,
  input  logic bist_fail,
  input  logic [2:0] bist_group,
  input  logic erased_inc,
  input  logic clipped_inc,
  input  logic dropped_inc,
  input  logic orphan_inc
);

  assign ring_sdo = 1'b0;
  assign cfg_word = '0;
  assign coef_pending = 1'b0;
  assign coef_chan = '0;
  assign coef_set = '0;

endmodule
