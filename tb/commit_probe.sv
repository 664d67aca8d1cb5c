`timescale 1ns/1ps
// tb/inb_tb.sv counts the commits that meet a setup only where this file comes before it
`define COMMIT_PROBE

package commit_probe;

  bit watch = 1'b0;
  int placed = 0;
  real pending_from = -1.0;
  real pending_to = -1.0;
  real reads_from = -1.0;
  real reads_to = -1.0;
  real written_at = -1.0;
  bit waited = 1'b0;

  function automatic void open();
    pending_from = -1.0;
    pending_to = -1.0;
    reads_from = -1.0;
    reads_to = -1.0;
    written_at = -1.0;
    waited = 1'b0;
    watch = 1'b1;
  endfunction

  // the commit waited for the coefficient reads of a setup and was withdrawn before any burst wrote the store
  function automatic bit cut_in_setup();
    watch = 1'b0;
    return waited && pending_to >= 0.0 && (written_at < 0.0 || written_at > pending_to);
  endfunction

endpackage

// Each edge sees the cycle before it. The commit's handshake is pending from
// the core's side, the setup reads the coefficient store and a burst writes it.
module commit_wait_probe (
  input logic clk,
  input logic coef_pending,
  input logic coef_ren,
  input logic coef_wen
);

  bit pending_before = 1'b0;

  initial commit_probe::placed++;

  always @(posedge clk) begin
    if (commit_probe::watch) begin
      if (coef_pending === 1'b1 && commit_probe::pending_from < 0.0) commit_probe::pending_from = $realtime;
      if (coef_pending !== 1'b1 && pending_before && commit_probe::pending_to < 0.0) commit_probe::pending_to = $realtime;
      if (coef_ren === 1'b1) begin
        if (commit_probe::reads_from < 0.0) commit_probe::reads_from = $realtime;
        commit_probe::reads_to = $realtime;
      end
      if (coef_wen === 1'b1 && commit_probe::written_at < 0.0) commit_probe::written_at = $realtime;
      if (coef_pending === 1'b1 && coef_ren === 1'b1) commit_probe::waited = 1'b1;
    end
    pending_before = coef_pending === 1'b1;
  end

endmodule

bind blk_sched commit_wait_probe u_commit_probe (
  .clk(clk),
  .coef_pending(coef_pending),
  .coef_ren(coef_ren),
  .coef_wen(coef_wen)
);
