`timescale 1ns/1ps
// tb/inb_tb.sv counts the commits that meet a setup, and can delay a commit toggle, only where this file
// comes before it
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

  // commit toggle resolved late, from +commit_late
  int late_edges = 0;
  int late_placed = 0;
  bit late_armed = 1'b0;
  real delayed_at = -1.0;
  real resolved_at = -1.0;
  bit hold_first = 1'b0;
  bit core_saw = 1'b0;

  function automatic void open();
    pending_from = -1.0;
    pending_to = -1.0;
    reads_from = -1.0;
    reads_to = -1.0;
    written_at = -1.0;
    waited = 1'b0;
    late_armed = late_edges > 0;
    delayed_at = -1.0;
    resolved_at = -1.0;
    hold_first = 1'b0;
    core_saw = 1'b0;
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

// Once armed, the first stage of the core's commit synchronizer takes the next
// toggle one core edge late, as a metastable stage may. The edge at which the
// stage takes the toggle is found from the stage and its input before that
// edge, and the stage is set back to its old value at the falling edge after
// it. In every trial the probe notes the edge at which the second stage takes
// the toggle and whether the core's hold is high after that edge. A crossing
// clear at that edge means the core never sees the toggle.
module commit_late_probe (
  input logic core_clk,
  input logic core_hold,
  input logic core_clear,
  input logic commit_request,
  input logic stage,
  input logic commit_request_seen,
  input logic commit_ack
);

  bit put_back = 1'b0;
  bit judging = 1'b0;
  logic held;

  initial commit_probe::late_placed++;

  always @(posedge core_clk) begin
    if (commit_probe::watch) begin
      if (judging) begin
        judging = 1'b0;
        commit_probe::hold_first = core_hold === 1'b1;
        commit_probe::core_saw = commit_request_seen !== commit_ack;
      end
      if (commit_probe::resolved_at < 0.0 && core_clear === 1'b0 && stage !== commit_request_seen) begin
        commit_probe::resolved_at = $realtime;
        judging = 1'b1;
      end
      if (commit_probe::late_armed && core_clear === 1'b0 && commit_request !== stage) begin
        commit_probe::late_armed = 1'b0;
        commit_probe::delayed_at = $realtime;
        held = stage;
        put_back = 1'b1;
      end
    end
  end

  always @(negedge core_clk) begin
    if (put_back) begin
      put_back = 1'b0;
      if (core_clear === 1'b0) cfg_ring.u_commit_request_sync.stage = held;
    end
  end

endmodule

bind cfg_ring commit_late_probe u_commit_late_probe (
  .core_clk(core_clk),
  .core_hold(core_hold),
  .core_clear(core_clear),
  .commit_request(commit_request),
  .stage(u_commit_request_sync.stage),
  .commit_request_seen(commit_request_seen),
  .commit_ack(commit_ack)
);
