module inb_xreset (
  // each raw reset is also sampled as data by the other side's synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic a_clk,
  input  logic a_rst_n,
  input  logic b_clk,
  input  logic b_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic test_mode,
  output logic a_hold,
  output logic a_stop,
  output logic a_clear,
  output logic b_hold,
  output logic b_stop,
  output logic b_clear
);

  logic a_own_n;
  logic b_own_n;
  logic a_sees_b_run;
  logic b_sees_a_run;
  logic a_hold_q;
  logic b_hold_q;
  logic a_stop_q;
  logic b_stop_q;
  logic a_sees_b_hold;
  logic b_sees_a_hold;
  logic a_clear_q;
  logic b_clear_q;

  // own reset, asserted at once
  inb_reset_sync u_a_reset (
    .clk        (a_clk),
    .rst_n      (a_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (a_own_n)
  );

  inb_reset_sync u_b_reset (
    .clk        (b_clk),
    .rst_n      (b_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (b_own_n)
  );

  // other side's reset
  inb_sync u_a_watch (
    .clk   (a_clk),
    .rst_n (a_own_n),
    .d     (b_rst_n),
    .q     (a_sees_b_run)
  );

  inb_sync u_b_watch (
    .clk   (b_clk),
    .rst_n (b_own_n),
    .d     (a_rst_n),
    .q     (b_sees_a_run)
  );

  // hold
  always_ff @(posedge a_clk or negedge a_own_n) begin
    if (!a_own_n) begin
      a_hold_q <= 1'b1;
    end else begin
      a_hold_q <= !a_sees_b_run;
    end
  end

  always_ff @(posedge b_clk or negedge b_own_n) begin
    if (!b_own_n) begin
      b_hold_q <= 1'b1;
    end else begin
      b_hold_q <= !b_sees_a_run;
    end
  end

  // stop
  // Stop is hold taken at an edge of its own clock, even for its own reset.
  // It gates every push, pop and shadow load, each of which changes several
  // flip-flops and a clock gate on one edge. A hold that rose between edges
  // could reach them on different sides of that edge.
  always_ff @(posedge a_clk) begin
    a_stop_q <= !a_own_n || !a_sees_b_run;
  end

  always_ff @(posedge b_clk) begin
    b_stop_q <= !b_own_n || !b_sees_a_run;
  end

  // other side's hold
  // These two run without reset. A reset of their own side must not hide the
  // other side's hold, or that side could leave its reset without clearing.
  // Each watches the other side's stop, the later of its two holds.
  inb_sync u_a_peer (
    .clk   (a_clk),
    .rst_n (1'b1),
    .d     (b_stop_q),
    .q     (a_sees_b_hold)
  );

  inb_sync u_b_peer (
    .clk   (b_clk),
    .rst_n (1'b1),
    .d     (a_stop_q),
    .q     (b_sees_a_hold)
  );

  // clear
  // Each clear resets synchronizers, so it comes from one flip-flop and
  // cannot glitch. It has no reset, because its own reset must not clear the
  // crossing before the other side is held. It rises two edges after this
  // side sees the other side's hold, so that a toggle sent before that hold
  // is seen here before the synchronizers are cleared, and it falls together
  // with hold.
  logic a_clear_wanted;
  logic b_clear_wanted;
  logic a_clear_first;
  logic b_clear_first;

  assign a_clear_wanted = !a_sees_b_run && a_sees_b_hold;
  assign b_clear_wanted = !b_sees_a_run && b_sees_a_hold;

  always_ff @(posedge a_clk) begin
    a_clear_first <= a_clear_wanted;
    a_clear_q <= a_clear_first && a_clear_wanted;
  end

  always_ff @(posedge b_clk) begin
    b_clear_first <= b_clear_wanted;
    b_clear_q <= b_clear_first && b_clear_wanted;
  end

  // outputs, straight from the pins in test mode
  logic pins_hold;

  assign pins_hold = !(a_rst_n && b_rst_n);

  inb_test_mux u_a_hold_bypass (
    .test_mode  (test_mode),
    .functional (a_hold_q),
    .test       (pins_hold),
    .selected   (a_hold)
  );

  inb_test_mux u_b_hold_bypass (
    .test_mode  (test_mode),
    .functional (b_hold_q),
    .test       (pins_hold),
    .selected   (b_hold)
  );

  inb_test_mux u_a_stop_bypass (
    .test_mode  (test_mode),
    .functional (a_stop_q),
    .test       (pins_hold),
    .selected   (a_stop)
  );

  inb_test_mux u_b_stop_bypass (
    .test_mode  (test_mode),
    .functional (b_stop_q),
    .test       (pins_hold),
    .selected   (b_stop)
  );

  inb_test_mux u_a_clear_bypass (
    .test_mode  (test_mode),
    .functional (a_clear_q),
    .test       (pins_hold),
    .selected   (a_clear)
  );

  inb_test_mux u_b_clear_bypass (
    .test_mode  (test_mode),
    .functional (b_clear_q),
    .test       (pins_hold),
    .selected   (b_clear)
  );

endmodule
