module fmt_tx (
  input  logic clk,
  input  logic rst_n,
  input  logic core_hold,
  input  logic core_stop,
  input  logic core_clear,
  input  logic scan_en,
  input  logic tx_avail,
  input  logic [2:0] tx_chan,
  output logic tx_req,
  output logic [6:0] tx_addr,
  input  logic tx_gnt,
  // bits 31 to 21 of a symbol word are zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] tx_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic tx_done,
  input  logic fmt_stop,
  output logic fmt_idle,
  input  logic if_clk,
  input  logic if_rst_n,
  input  logic if_stop,
  input  logic if_clear,
  output logic [9:0] mdm_data,
  output logic [2:0] mdm_chan,
  output logic mdm_rel,
  output logic mdm_valid,
  input  logic mdm_ready
);

  localparam int FIFO_ADDR_BITS = 3;
  localparam int FIFO_DEPTH = 1 << FIFO_ADDR_BITS;

  logic grant;
  logic flight_1;
  logic flight_2;
  logic [2:0] flight_chan_1;
  logic [2:0] flight_chan_2;
  logic [FIFO_ADDR_BITS:0] fifo_count;
  logic [FIFO_ADDR_BITS+1:0] pending;
  logic request_next;
  logic entry_valid;
  logic [23:0] entry;
  logic entry_pop;
  logic stop_seen;
  logic phase_q;
  logic [9:0] q_data;
  logic slot_free;
  logic i_beat_taken;
  logic port_rst_n;
  logic hold_seen;

  // symbol reads
  // Data returns two cycles after the grant. A read is started only when the
  // FIFO has room for it behind every read still in flight.
  assign grant = tx_req && tx_gnt;
  assign tx_done = grant && (tx_addr == 7'd127);
  assign pending = {1'b0, fifo_count} + {4'd0, flight_1} + {4'd0, flight_2} + {4'd0, grant};
  assign request_next = tx_avail && !tx_done && !fmt_stop && !core_hold && (pending < 5'(FIFO_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_req <= 1'b0;
      tx_addr <= '0;
    end else begin
      tx_req <= request_next;
      if (grant) begin
        tx_addr <= tx_addr + 1'b1;
      end
    end
  end

  // flight_2 pushes into the FIFO, so it clears at an edge, not at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_1 <= 1'b0;
      flight_2 <= 1'b0;
    end else begin
      flight_1 <= grant;
      flight_2 <= flight_1;
    end
  end

  always_ff @(posedge clk) begin
    flight_chan_1 <= tx_chan;
    flight_chan_2 <= flight_chan_1;
  end

  assign fmt_idle = fmt_stop && !tx_req && !flight_1 && !flight_2;

  // symbol crossing
  smp_fifo #(
    .WIDTH     (24),
    .ADDR_BITS (FIFO_ADDR_BITS)
  ) u_fifo (
    .scan_en   (scan_en),
    .wr_clk    (clk),
    .wr_hold   (core_stop),
    .wr_clear  (core_clear),
    .wr_push   (flight_2),
    .wr_data   ({flight_chan_2, tx_rdata[20:0]}),
    .wr_count  (fifo_count),
    .rd_clk    (if_clk),
    .rd_hold   (if_stop),
    .rd_clear  (if_clear),
    .rd_valid  (entry_valid),
    .rd_data   (entry),
    .rd_pop    (entry_pop)
  );

  // Everything behind a pop changes only at an if_clk edge, except the
  // interface's own reset, which stops the pop at once. mdm_valid drops at once
  // too, so a popped symbol would never be offered, and its entry would let the
  // core read one more. A reset at the edge can split the pop, but the Gray
  // pointer changes one bit, and the rest of the read side clears before the
  // next pop. offer is the copy of mdm_valid for the pop.
  logic offer;

  inb_sync u_stop (
    .clk   (if_clk),
    .rst_n (1'b1),
    .d     (fmt_stop),
    .q     (stop_seen)
  );

  // hold, one edge late
  // The crossing clear can end before the hold does, so the pointer stages may
  // already show a symbol queued during a reset when the hold falls. A pop waits
  // one more edge, so that mdm_valid never returns before smp_ready.
  always_ff @(posedge if_clk) begin
    hold_seen <= if_stop;
  end

  // modem beats, I then Q
  assign slot_free = !offer || mdm_ready;
  assign i_beat_taken = offer && mdm_ready && !phase_q;
  assign entry_pop = slot_free && !i_beat_taken && entry_valid && !stop_seen && !hold_seen && if_rst_n;

  // same early drop on the core's reset as smp_ready
  assign port_rst_n = if_rst_n && rst_n;

  always_ff @(posedge if_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      mdm_valid <= 1'b0;
    end else if (slot_free) begin
      mdm_valid <= i_beat_taken || entry_pop;
    end
  end

  // the core's reset reaches offer through the crossing stop
  always_ff @(posedge if_clk) begin
    if (!if_rst_n || if_stop) begin
      offer <= 1'b0;
      phase_q <= 1'b0;
    end else if (slot_free) begin
      offer <= i_beat_taken || entry_pop;
      phase_q <= i_beat_taken;
    end
  end

  always_ff @(posedge if_clk) begin
    if (i_beat_taken) begin
      mdm_data <= q_data;
    end else if (entry_pop) begin
      mdm_data <= entry[19:10];
    end
    if (entry_pop) begin
      q_data <= entry[9:0];
      mdm_chan <= entry[23:21];
      mdm_rel <= entry[20];
    end
  end

endmodule
