module cfg_ring (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_hold,
  input  logic         ring_stop,
  input  logic         ring_clear,
  input  logic         ring_sdi,
  input  logic         ring_capture,
  input  logic         ring_update,
  output logic         ring_sdo,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_hold,
  input  logic         core_stop,
  input  logic         core_clear,
  input  logic         test_mode,
  input  logic         scan_en,
  output logic [511:0] cfg_word,
  output logic         coef_pending,
  output logic         coef_seen,
  output logic [2:0]   coef_chan,
  output logic [511:0] coef_set,
  input  logic         coef_ack,
  input  logic [7:0]   coef_valid,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic [2:0]   bist_group,
  input  logic         erased_inc,
  input  logic         clipped_inc,
  input  logic         dropped_inc,
  input  logic         orphan_inc
);

  localparam int RING_BITS = 1096;
  localparam int COMMIT_BIT = 1027;
  localparam int STATUS_BITS = 61;

  logic [RING_BITS-1:0] ring_bits;
  logic [RING_BITS-1:0] readback;
  logic [511:0] config_shadow;
  logic [511:0] coef_shadow;
  logic [2:0] chan_shadow;
  logic ring_resetting;
  logic ring_bits_rst_n;
  logic shadow_clear;
  logic update_ignored;
  logic [STATUS_BITS-1:0] status_copy;
  logic ring_sync_rst_n;
  logic core_sync_rst_n;

  logic copy_request;
  logic copy_request_seen;
  logic copy_ack;
  logic copy_ack_seen;
  logic copy_busy;
  logic copy_start;
  logic copy_send;
  logic copy_take;
  logic recopy_wanted;
  logic recopy_request;
  logic recopy_request_seen;
  logic recopy_done;
  logic recopy_start;
  logic update_accept;

  logic commit_request;
  logic commit_request_seen;
  logic commit_ack;
  logic commit_ack_seen;
  logic commit_busy;
  logic commit_start;
  logic commit_send;

  logic snapshot_request;
  logic snapshot_request_seen;
  logic snapshot_ack;
  logic snapshot_ack_seen;
  logic snapshot_take;
  logic snapshot_load;
  logic [STATUS_BITS-1:0] snapshot;
  logic [15:0] erased_count;
  logic [15:0] clipped_count;
  logic [7:0] dropped_count;
  logic [7:0] orphan_count;

  assign ring_sync_rst_n = !ring_clear;
  assign core_sync_rst_n = !core_clear;

  // ring side handshake state
  assign copy_busy = copy_request != copy_ack_seen;
  assign commit_busy = commit_request != commit_ack_seen;
  assign update_accept = ring_update && !ring_stop && !ring_resetting && !copy_busy && !commit_busy;
  assign recopy_start = recopy_request_seen && !recopy_done && !ring_stop && !ring_resetting && !copy_busy;
  assign copy_start = update_accept || recopy_start;
  assign commit_start = update_accept && ring_bits[COMMIT_BIT];

  // toggles sent
  // A toggle is one flop, so it can take the ring's reset between edges. Once
  // the reset has fallen no copy or commit goes to the core. The shadows still
  // load at the edge, whole, and the core reads them only after a toggle.
  assign copy_send = copy_start && ring_rst_n;
  assign commit_send = commit_start && ring_rst_n;
  assign snapshot_take = (snapshot_request_seen != snapshot_ack) && !ring_hold;

  // readback image
  assign readback = {
    status_copy[STATUS_BITS-1:8],
    update_ignored,
    copy_busy,
    commit_busy,
    status_copy[7:0],
    5'b0,
    chan_shadow,
    coef_shadow,
    config_shadow
  };

  // ring reset state
  // The reset reaches the shift register, the shadows and the update through
  // this one flop, at an edge. The shadows load the shift register on an
  // update, and a reset that cleared it between edges could give them part of
  // a frame.
  always_ff @(posedge ring_clk) begin
    ring_resetting <= !ring_rst_n;
  end

  inb_test_mux u_bits_reset (
    .test_mode  (test_mode),
    .functional (!ring_resetting),
    .test       (ring_rst_n),
    .selected   (ring_bits_rst_n)
  );

  // shift register
  always_ff @(posedge ring_clk or negedge ring_bits_rst_n) begin
    if (!ring_bits_rst_n) begin
      ring_bits <= '0;
    end else if (ring_capture && !ring_stop) begin
      ring_bits <= readback;
    end else if (!ring_capture && !ring_update) begin
      ring_bits <= {ring_sdi, ring_bits[RING_BITS-1:1]};
    end
  end

  assign ring_sdo = ring_bits[0];

  // shadows
  // The core reads the shadows while a copy or a commit is in flight, so a
  // ring reset clears them only once the crossing clear shows that the core
  // side is held as well. A core reset alone leaves them.
  assign shadow_clear = ring_resetting && ring_clear;

  always_ff @(posedge ring_clk) begin
    if (shadow_clear) begin
      config_shadow <= '0;
    end else if (update_accept) begin
      config_shadow <= ring_bits[511:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (shadow_clear) begin
      coef_shadow <= '0;
      chan_shadow <= '0;
    end else if (commit_start) begin
      coef_shadow <= ring_bits[1023:512];
      chan_shadow <= ring_bits[1026:1024];
    end
  end

  assign coef_set = coef_shadow;
  assign coef_chan = chan_shadow;

  // ring status
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      update_ignored <= 1'b0;
    end else if (ring_update && !update_accept) begin
      update_ignored <= 1'b1;
    end else if (ring_capture && !ring_stop) begin
      update_ignored <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_copy <= '0;
    end else if (snapshot_take) begin
      status_copy <= snapshot;
    end
  end

  // ring side toggles
  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      copy_request <= 1'b0;
      commit_request <= 1'b0;
      snapshot_ack <= 1'b0;
      recopy_done <= 1'b0;
    end else begin
      if (copy_send) begin
        copy_request <= !copy_request;
      end
      if (commit_send) begin
        commit_request <= !commit_request;
      end
      if (snapshot_take) begin
        snapshot_ack <= !snapshot_ack;
      end
      if (recopy_request_seen && copy_send) begin
        recopy_done <= 1'b1;
      end
    end
  end

  // into the ring domain
  inb_sync u_copy_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_sync_rst_n),
    .d     (copy_ack),
    .q     (copy_ack_seen)
  );

  inb_sync u_commit_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_sync_rst_n),
    .d     (commit_ack),
    .q     (commit_ack_seen)
  );

  inb_sync u_snapshot_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_sync_rst_n),
    .d     (snapshot_request),
    .q     (snapshot_request_seen)
  );

  inb_sync u_recopy_request_sync (
    .clk   (ring_clk),
    .rst_n (ring_sync_rst_n),
    .d     (recopy_request),
    .q     (recopy_request_seen)
  );

  // into the core domain
  inb_sync u_copy_request_sync (
    .clk   (core_clk),
    .rst_n (core_sync_rst_n),
    .d     (copy_request),
    .q     (copy_request_seen)
  );

  inb_sync u_commit_request_sync (
    .clk   (core_clk),
    .rst_n (core_sync_rst_n),
    .d     (commit_request),
    .q     (commit_request_seen)
  );

  inb_sync u_snapshot_ack_sync (
    .clk   (core_clk),
    .rst_n (core_sync_rst_n),
    .d     (snapshot_ack),
    .q     (snapshot_ack_seen)
  );

  // core side handshake state
  assign copy_take = (copy_request_seen != copy_ack) && !core_hold;
  // The clear resets commit_request_seen at once but commit_ack only at the
  // next edge, so the two differ for that cycle after an odd number of commits.
  assign coef_seen = (commit_request_seen != commit_ack) && !core_clear;
  assign coef_pending = coef_seen && !core_hold;
  assign snapshot_load = (snapshot_request == snapshot_ack_seen) && !core_stop;

  // configuration copy
  logic copy_clk;

  inb_clock_gate u_copy_gate (
    .clk       (core_clk),
    .en        (copy_take),
    .scan_en   (scan_en),
    .gclk      (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_word <= '0;
    end else begin
      cfg_word <= config_shadow;
    end
  end

  // A core reset empties cfg_word, so the core asks the ring for one copy of
  // the shadow. A ring reset alone leaves cfg_word as it was.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      recopy_wanted <= 1'b1;
    end else if (copy_take) begin
      recopy_wanted <= 1'b0;
    end
  end

  // core side toggles
  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      copy_ack <= 1'b0;
      commit_ack <= 1'b0;
      snapshot_request <= 1'b0;
      recopy_request <= 1'b0;
    end else begin
      if (copy_take) begin
        copy_ack <= !copy_ack;
      end
      if (coef_pending && coef_ack) begin
        commit_ack <= !commit_ack;
      end
      if (snapshot_load) begin
        snapshot_request <= !snapshot_request;
      end
      if (recopy_wanted && !core_hold) begin
        recopy_request <= 1'b1;
      end
    end
  end

  // status counters
  // cleared at an edge, not at once, because the snapshot loads them
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      erased_count <= '0;
      clipped_count <= '0;
      dropped_count <= '0;
      orphan_count <= '0;
    end else begin
      if (erased_inc && !(&erased_count)) begin
        erased_count <= erased_count + 1'b1;
      end
      if (clipped_inc && !(&clipped_count)) begin
        clipped_count <= clipped_count + 1'b1;
      end
      if (dropped_inc && !(&dropped_count)) begin
        dropped_count <= dropped_count + 1'b1;
      end
      if (orphan_inc && !(&orphan_count)) begin
        orphan_count <= orphan_count + 1'b1;
      end
    end
  end

  // status snapshot, held while the ring copies it
  always_ff @(posedge core_clk) begin
    if (snapshot_load) begin
      snapshot <= {
        orphan_count,
        dropped_count,
        clipped_count,
        erased_count,
        bist_group,
        bist_fail,
        bist_done,
        coef_valid
      };
    end
  end

endmodule
