module inb_core #(
  parameter int EQ_TAPS = 4
) (
  input  logic [11:0] smp_data,
  input  logic [2:0] smp_chan,
  input  logic smp_valid,
  output logic smp_ready,
  output logic [9:0] mdm_data,
  output logic [2:0] mdm_chan,
  output logic mdm_rel,
  output logic mdm_valid,
  input  logic mdm_ready,
  input  logic core_clk,
  input  logic if_clk,
  input  logic ring_clk,
  // each raw reset is also sampled as data where the crossings watch it
  /* verilator lint_off SYNCASYNCNET */
  input  logic core_rst_n,
  input  logic if_rst_n,
  input  logic ring_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic ring_sdi,
  input  logic ring_capture,
  input  logic ring_update,
  output logic ring_sdo,
  input  logic test_mode,
  input  logic scan_en,
  // scan_in reaches the chains only when the flow stitches them
  /* verilator lint_off UNUSEDSIGNAL */
  (* keep *) input logic [1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0] scan_out,
  input  logic bist_mode,
  output logic bist_done,
  output logic bist_fail
);

  // the memory wrappers' assertions also take it as their disable
  /* verilator lint_off SYNCASYNCNET */
  logic core_rst_sync_n;
  /* verilator lint_on SYNCASYNCNET */
  logic if_rst_sync_n;
  logic ring_rst_sync_n;
  logic if_cross_hold;
  logic if_cross_stop;
  logic if_cross_clear;
  logic core_cross_hold;
  logic core_cross_stop;
  logic core_cross_clear;
  logic ring_cross_hold;
  logic ring_cross_stop;
  logic ring_cross_clear;
  logic core_ring_hold;
  logic core_ring_stop;
  logic core_ring_clear;
  logic bist_mode_sync;
  logic port_stop;
  logic port_stop_if;

  logic sample_push;
  logic [27:0] sample_push_data;
  logic [4:0] sample_count;
  logic fifo_valid;
  logic [27:0] fifo_data;
  logic fifo_pop;

  logic intake_stop;
  logic take_stop;
  logic fmt_stop;
  logic fmt_idle;
  logic eng_idle;
  logic func_off;
  logic [11:0] bist_en;
  logic [11:0] bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [8:0] bist_addr;
  logic [63:0] bist_din;
  logic [2:0] bist_group;

  logic blk_avail;
  logic [2:0] blk_chan;
  logic blk_half;
  logic blk_ctx_valid;
  logic blk_take;
  logic blk_ctx_read;
  logic blk_done;
  logic blk_drop;
  logic [7:0] hist_wr_soon;
  logic eng_req;
  logic [2:0] eng_chan;
  logic eng_we;
  logic [8:0] eng_addr;
  logic [31:0] eng_wdata;
  logic [31:0] eng_rdata;
  logic tx_avail;
  logic [2:0] tx_chan;
  logic tx_req;
  logic [6:0] tx_addr;
  logic tx_gnt;
  logic [31:0] tx_rdata;
  logic tx_done;

  logic [7:0] hist_men;
  logic [7:0] hist_wen;
  logic [7:0] hist_ren;
  logic [71:0] hist_addr;
  logic [255:0] hist_din;
  logic [255:0] hist_dout;
  logic wb0_men;
  logic wb0_wen;
  logic wb0_ren;
  logic [7:0] wb0_addr;
  logic [31:0] wb0_din;
  logic [31:0] wb0_dout;
  logic wb1_men;
  logic wb1_wen;
  logic wb1_ren;
  logic [7:0] wb1_addr;
  logic [31:0] wb1_din;
  logic [31:0] wb1_dout;
  logic ers_men;
  logic ers_wen;
  logic ers_ren;
  logic [7:0] ers_addr;
  logic [31:0] ers_din;
  logic [31:0] ers_dout;
  logic coef_men;
  logic coef_wen;
  logic coef_ren;
  logic [5:0] coef_addr;
  logic [63:0] coef_din;
  logic [63:0] coef_dout;

  logic [511:0] cfg_word;
  logic coef_pending;
  logic coef_seen;
  logic [2:0] coef_chan;
  logic [511:0] coef_set;
  logic coef_ack;
  logic [7:0] coef_valid;
  logic erased_inc;
  logic clipped_inc;
  logic dropped_inc;
  logic orphan_inc;

  // resets
  inb_reset_sync u_rst_core (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  inb_reset_sync u_rst_if (
    .clk        (if_clk),
    .rst_n      (if_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (if_rst_sync_n)
  );

  inb_reset_sync u_rst_ring (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_rst_sync_n)
  );

  inb_xreset u_xr_if (
    .a_clk     (if_clk),
    .a_rst_n   (if_rst_n),
    .b_clk     (core_clk),
    .b_rst_n   (core_rst_n),
    .test_mode (test_mode),
    .a_hold    (if_cross_hold),
    .a_stop    (if_cross_stop),
    .a_clear   (if_cross_clear),
    .b_hold    (core_cross_hold),
    .b_stop    (core_cross_stop),
    .b_clear   (core_cross_clear)
  );

  inb_xreset u_xr_ring (
    .a_clk     (ring_clk),
    .a_rst_n   (ring_rst_n),
    .b_clk     (core_clk),
    .b_rst_n   (core_rst_n),
    .test_mode (test_mode),
    .a_hold    (ring_cross_hold),
    .a_stop    (ring_cross_stop),
    .a_clear   (ring_cross_clear),
    .b_hold    (core_ring_hold),
    .b_stop    (core_ring_stop),
    .b_clear   (core_ring_clear)
  );

  // bist controls across domains
  inb_sync u_sync_bist_mode (
    .clk   (core_clk),
    .rst_n (core_rst_sync_n),
    .d     (bist_mode),
    .q     (bist_mode_sync)
  );

  inb_sync u_sync_port_stop (
    .clk   (if_clk),
    .rst_n (if_rst_sync_n),
    .d     (port_stop),
    .q     (port_stop_if)
  );

  // sample port
  smp_rx u_smp_rx (
    .clk        (if_clk),
    .rst_n      (if_rst_sync_n),
    .core_rst_n (core_rst_sync_n),
    .hold       (if_cross_hold),
    .port_stop  (port_stop_if),
    .smp_data   (smp_data),
    .smp_chan   (smp_chan),
    .smp_valid  (smp_valid),
    .smp_ready  (smp_ready),
    .push       (sample_push),
    .push_data  (sample_push_data),
    .fifo_count (sample_count)
  );

  smp_fifo u_smp_fifo (
    .scan_en   (scan_en),
    .wr_clk    (if_clk),
    .wr_hold   (if_cross_stop),
    .wr_clear  (if_cross_clear),
    .wr_push   (sample_push),
    .wr_data   (sample_push_data),
    .wr_count  (sample_count),
    .rd_clk    (core_clk),
    .rd_hold   (core_cross_stop),
    .rd_clear  (core_cross_clear),
    .rd_valid  (fifo_valid),
    .rd_data   (fifo_data),
    .rd_pop    (fifo_pop)
  );

  // history
  hist_ctrl u_hist_ctrl (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_pop      (fifo_pop),
    .intake_stop   (intake_stop),
    .orphan_inc    (orphan_inc),
    .blk_avail     (blk_avail),
    .blk_chan      (blk_chan),
    .blk_half      (blk_half),
    .blk_ctx_valid (blk_ctx_valid),
    .blk_take      (blk_take),
    .blk_ctx_read  (blk_ctx_read),
    .blk_done      (blk_done),
    .blk_drop      (blk_drop),
    .hist_wr_soon  (hist_wr_soon),
    .eng_req       (eng_req),
    .eng_chan      (eng_chan),
    .eng_we        (eng_we),
    .eng_addr      (eng_addr),
    .eng_wdata     (eng_wdata),
    .eng_rdata     (eng_rdata),
    .tx_avail      (tx_avail),
    .tx_chan       (tx_chan),
    // the formatter tags symbols by channel, and hist_ctrl addresses the half
    /* verilator lint_off PINCONNECTEMPTY */
    .tx_half       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .tx_req        (tx_req),
    .tx_addr       (tx_addr),
    .tx_gnt        (tx_gnt),
    .tx_rdata      (tx_rdata),
    .tx_done       (tx_done),
    .hist_men      (hist_men),
    .hist_wen      (hist_wen),
    .hist_ren      (hist_ren),
    .hist_addr     (hist_addr),
    .hist_din      (hist_din),
    .hist_dout     (hist_dout)
  );

  // block engine
  blk_sched #(
    .EQ_TAPS (EQ_TAPS)
  ) u_blk_sched (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .blk_avail     (blk_avail),
    .blk_chan      (blk_chan),
    .blk_half      (blk_half),
    .blk_ctx_valid (blk_ctx_valid),
    .blk_take      (blk_take),
    .blk_ctx_read  (blk_ctx_read),
    .blk_done      (blk_done),
    .blk_drop      (blk_drop),
    .hist_wr_soon  (hist_wr_soon),
    .eng_req       (eng_req),
    .eng_chan      (eng_chan),
    .eng_we        (eng_we),
    .eng_addr      (eng_addr),
    .eng_wdata     (eng_wdata),
    .eng_rdata     (eng_rdata),
    .cfg_word      (cfg_word),
    .coef_pending  (coef_pending),
    .coef_seen     (coef_seen),
    .coef_chan     (coef_chan),
    .coef_set      (coef_set),
    .coef_ack      (coef_ack),
    .coef_valid    (coef_valid),
    .take_stop     (take_stop),
    .eng_idle      (eng_idle),
    .erased_inc    (erased_inc),
    .clipped_inc   (clipped_inc),
    .dropped_inc   (dropped_inc),
    .wb0_men       (wb0_men),
    .wb0_wen       (wb0_wen),
    .wb0_ren       (wb0_ren),
    .wb0_addr      (wb0_addr),
    .wb0_din       (wb0_din),
    .wb0_dout      (wb0_dout),
    .wb1_men       (wb1_men),
    .wb1_wen       (wb1_wen),
    .wb1_ren       (wb1_ren),
    .wb1_addr      (wb1_addr),
    .wb1_din       (wb1_din),
    .wb1_dout      (wb1_dout),
    .ers_men       (ers_men),
    .ers_wen       (ers_wen),
    .ers_ren       (ers_ren),
    .ers_addr      (ers_addr),
    .ers_din       (ers_din),
    .ers_dout      (ers_dout),
    .coef_men      (coef_men),
    .coef_wen      (coef_wen),
    .coef_ren      (coef_ren),
    .coef_addr     (coef_addr),
    .coef_din      (coef_din),
    .coef_dout     (coef_dout)
  );

  // modem port
  fmt_tx u_fmt_tx (
    .clk        (core_clk),
    .rst_n      (core_rst_sync_n),
    .core_hold  (core_cross_hold),
    .core_stop  (core_cross_stop),
    .core_clear (core_cross_clear),
    .scan_en    (scan_en),
    .tx_avail   (tx_avail),
    .tx_chan    (tx_chan),
    .tx_req     (tx_req),
    .tx_addr    (tx_addr),
    .tx_gnt     (tx_gnt),
    .tx_rdata   (tx_rdata),
    .tx_done    (tx_done),
    .fmt_stop   (fmt_stop),
    .fmt_idle   (fmt_idle),
    .if_clk     (if_clk),
    .if_rst_n   (if_rst_sync_n),
    .if_stop    (if_cross_stop),
    .if_clear   (if_cross_clear),
    .mdm_data   (mdm_data),
    .mdm_chan   (mdm_chan),
    .mdm_rel    (mdm_rel),
    .mdm_valid  (mdm_valid),
    .mdm_ready  (mdm_ready)
  );

  // configuration ring
  cfg_ring u_cfg_ring (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_sync_n),
    .ring_hold    (ring_cross_hold),
    .ring_stop    (ring_cross_stop),
    .ring_clear   (ring_cross_clear),
    .ring_sdi     (ring_sdi),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_sdo     (ring_sdo),
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .core_hold    (core_ring_hold),
    .core_stop    (core_ring_stop),
    .core_clear   (core_ring_clear),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .cfg_word     (cfg_word),
    .coef_pending (coef_pending),
    .coef_seen    (coef_seen),
    .coef_chan    (coef_chan),
    .coef_set     (coef_set),
    .coef_ack     (coef_ack),
    .coef_valid   (coef_valid),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .bist_group   (bist_group),
    .erased_inc   (erased_inc),
    .clipped_inc  (clipped_inc),
    .dropped_inc  (dropped_inc),
    .orphan_inc   (orphan_inc)
  );

  // memory bist
  mbist u_mbist (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .bist_mode   (bist_mode_sync),
    .eng_idle    (eng_idle),
    .fmt_idle    (fmt_idle),
    .intake_stop (intake_stop),
    .take_stop   (take_stop),
    .fmt_stop    (fmt_stop),
    .port_stop   (port_stop),
    .func_off    (func_off),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .hist_dout   (hist_dout),
    .wb0_dout    (wb0_dout),
    .wb1_dout    (wb1_dout),
    .ers_dout    (ers_dout),
    .coef_dout   (coef_dout),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bist_group  (bist_group)
  );

  // memories
  inb_sram_512x32 u_hist_0 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .men       (hist_men[0]),
    .wen       (hist_wen[0]),
    .ren       (hist_ren[0]),
    .addr      (hist_addr[8:0]),
    .din       (hist_din[31:0]),
    .dout      (hist_dout[31:0]),
    .func_off  (func_off),
    .scan_en   (scan_en),
    .bist_en   (bist_en[0]),
    .bist_men  (bist_men[0]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  inb_sram_512x32 u_hist_1 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .men       (hist_men[1]),
    .wen       (hist_wen[1]),
    .ren       (hist_ren[1]),
    .addr      (hist_addr[17:9]),
    .din       (hist_din[63:32]),
    .dout      (hist_dout[63:32]),
    .func_off  (func_off),
    .scan_en   (scan_en),
    .bist_en   (bist_en[1]),
    .bist_men  (bist_men[1]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  inb_sram_512x32 u_hist_2 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .men       (hist_men[2]),
    .wen       (hist_wen[2]),
    .ren       (hist_ren[2]),
    .addr      (hist_addr[26:18]),
    .din       (hist_din[95:64]),
    .dout      (hist_dout[95:64]),
    .func_off  (func_off),
    .scan_en   (scan_en),
    .bist_en   (bist_en[2]),
    .bist_men  (bist_men[2]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  inb_sram_512x32 u_hist_3 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .men       (hist_men[3]),
    .wen       (hist_wen[3]),
    .ren       (hist_ren[3]),
    .addr      (hist_addr[35:27]),
    .din       (hist_din[127:96]),
    .dout      (hist_dout[127:96]),
    .func_off  (func_off),
    .scan_en   (scan_en),
    .bist_en   (bist_en[3]),
    .bist_men  (bist_men[3]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  inb_sram_512x32 u_hist_4 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .men       (hist_men[4]),
    .wen       (hist_wen[4]),
    .ren       (hist_ren[4]),
    .addr      (hist_addr[44:36]),
    .din       (hist_din[159:128]),
    .dout      (hist_dout[159:128]),
    .func_off  (func_off),
    .scan_en   (scan_en),
    .bist_en   (bist_en[4]),
    .bist_men  (bist_men[4]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  inb_sram_512x32 u_hist_5 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .men       (hist_men[5]),
    .wen       (hist_wen[5]),
    .ren       (hist_ren[5]),
    .addr      (hist_addr[53:45]),
    .din       (hist_din[191:160]),
    .dout      (hist_dout[191:160]),
    .func_off  (func_off),
    .scan_en   (scan_en),
    .bist_en   (bist_en[5]),
    .bist_men  (bist_men[5]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  inb_sram_512x32 u_hist_6 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .men       (hist_men[6]),
    .wen       (hist_wen[6]),
    .ren       (hist_ren[6]),
    .addr      (hist_addr[62:54]),
    .din       (hist_din[223:192]),
    .dout      (hist_dout[223:192]),
    .func_off  (func_off),
    .scan_en   (scan_en),
    .bist_en   (bist_en[6]),
    .bist_men  (bist_men[6]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  inb_sram_512x32 u_hist_7 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .men       (hist_men[7]),
    .wen       (hist_wen[7]),
    .ren       (hist_ren[7]),
    .addr      (hist_addr[71:63]),
    .din       (hist_din[255:224]),
    .dout      (hist_dout[255:224]),
    .func_off  (func_off),
    .scan_en   (scan_en),
    .bist_en   (bist_en[7]),
    .bist_men  (bist_men[7]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din[31:0])
  );

  inb_sram_256x32 u_wb_0 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .men       (wb0_men),
    .wen       (wb0_wen),
    .ren       (wb0_ren),
    .addr      (wb0_addr),
    .din       (wb0_din),
    .dout      (wb0_dout),
    .func_off  (func_off),
    .scan_en   (scan_en),
    .bist_en   (bist_en[8]),
    .bist_men  (bist_men[8]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  (bist_din[31:0])
  );

  inb_sram_256x32 u_wb_1 (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .men       (wb1_men),
    .wen       (wb1_wen),
    .ren       (wb1_ren),
    .addr      (wb1_addr),
    .din       (wb1_din),
    .dout      (wb1_dout),
    .func_off  (func_off),
    .scan_en   (scan_en),
    .bist_en   (bist_en[9]),
    .bist_men  (bist_men[9]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  (bist_din[31:0])
  );

  inb_sram_256x32 u_ers (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .men       (ers_men),
    .wen       (ers_wen),
    .ren       (ers_ren),
    .addr      (ers_addr),
    .din       (ers_din),
    .dout      (ers_dout),
    .func_off  (func_off),
    .scan_en   (scan_en),
    .bist_en   (bist_en[10]),
    .bist_men  (bist_men[10]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[7:0]),
    .bist_din  (bist_din[31:0])
  );

  inb_sram_64x64 u_coef (
    .clk       (core_clk),
    .rst_n     (core_rst_sync_n),
    .men       (coef_men),
    .wen       (coef_wen),
    .ren       (coef_ren),
    .addr      (coef_addr),
    .din       (coef_din),
    .dout      (coef_dout),
    .func_off  (func_off),
    .scan_en   (scan_en),
    .bist_en   (bist_en[11]),
    .bist_men  (bist_men[11]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[5:0]),
    .bist_din  (bist_din[63:0])
  );

  // chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule
