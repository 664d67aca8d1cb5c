module inb_chip #(
  parameter int EQ_TAPS = 4
) (
  input  wire [11:0] smp_data,
  input  wire [2:0] smp_chan,
  input  wire smp_valid,
  output wire smp_ready,
  output wire [9:0] mdm_data,
  output wire [2:0] mdm_chan,
  output wire mdm_rel,
  output wire mdm_valid,
  input  wire mdm_ready,
  input  wire core_clk,
  input  wire if_clk,
  input  wire ring_clk,
  // each raw reset is also sampled as data where the crossings watch it
  /* verilator lint_off SYNCASYNCNET */
  input  wire core_rst_n,
  input  wire if_rst_n,
  input  wire ring_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  wire ring_sdi,
  input  wire ring_capture,
  input  wire ring_update,
  output wire ring_sdo,
  input  wire test_mode,
  input  wire scan_en,
  input  wire [1:0] scan_in,
  output wire [1:0] scan_out,
  input  wire bist_mode,
  output wire bist_done,
  output wire bist_fail
);

  wire [11:0] smp_data_core;
  wire [2:0] smp_chan_core;
  wire smp_valid_core;
  wire smp_ready_core;
  wire [9:0] mdm_data_core;
  wire [2:0] mdm_chan_core;
  wire mdm_rel_core;
  wire mdm_valid_core;
  wire mdm_ready_core;
  wire core_clk_core;
  wire if_clk_core;
  wire ring_clk_core;
  wire core_rst_n_core;
  wire if_rst_n_core;
  wire ring_rst_n_core;
  wire ring_sdi_core;
  wire ring_capture_core;
  wire ring_update_core;
  wire ring_sdo_core;
  wire test_mode_core;
  wire scan_en_core;
  wire [1:0] scan_in_core;
  wire [1:0] scan_out_core;
  wire bist_mode_core;
  wire bist_done_core;
  wire bist_fail_core;

  // signal pads
  sg13g2_IOPadIn u_pad_smp_data_0 (.pad(smp_data[0]), .p2c(smp_data_core[0]));
  sg13g2_IOPadIn u_pad_smp_data_1 (.pad(smp_data[1]), .p2c(smp_data_core[1]));
  sg13g2_IOPadIn u_pad_smp_data_2 (.pad(smp_data[2]), .p2c(smp_data_core[2]));
  sg13g2_IOPadIn u_pad_smp_data_3 (.pad(smp_data[3]), .p2c(smp_data_core[3]));
  sg13g2_IOPadIn u_pad_smp_data_4 (.pad(smp_data[4]), .p2c(smp_data_core[4]));
  sg13g2_IOPadIn u_pad_smp_data_5 (.pad(smp_data[5]), .p2c(smp_data_core[5]));
  sg13g2_IOPadIn u_pad_smp_data_6 (.pad(smp_data[6]), .p2c(smp_data_core[6]));
  sg13g2_IOPadIn u_pad_smp_data_7 (.pad(smp_data[7]), .p2c(smp_data_core[7]));
  sg13g2_IOPadIn u_pad_smp_data_8 (.pad(smp_data[8]), .p2c(smp_data_core[8]));
  sg13g2_IOPadIn u_pad_smp_data_9 (.pad(smp_data[9]), .p2c(smp_data_core[9]));
  sg13g2_IOPadIn u_pad_smp_data_10 (.pad(smp_data[10]), .p2c(smp_data_core[10]));
  sg13g2_IOPadIn u_pad_smp_data_11 (.pad(smp_data[11]), .p2c(smp_data_core[11]));

  sg13g2_IOPadIn u_pad_smp_chan_0 (.pad(smp_chan[0]), .p2c(smp_chan_core[0]));
  sg13g2_IOPadIn u_pad_smp_chan_1 (.pad(smp_chan[1]), .p2c(smp_chan_core[1]));
  sg13g2_IOPadIn u_pad_smp_chan_2 (.pad(smp_chan[2]), .p2c(smp_chan_core[2]));

  sg13g2_IOPadIn u_pad_smp_valid (.pad(smp_valid), .p2c(smp_valid_core));

  sg13g2_IOPadOut16mA u_pad_smp_ready (.pad(smp_ready), .c2p(smp_ready_core));

  sg13g2_IOPadOut16mA u_pad_mdm_data_0 (.pad(mdm_data[0]), .c2p(mdm_data_core[0]));
  sg13g2_IOPadOut16mA u_pad_mdm_data_1 (.pad(mdm_data[1]), .c2p(mdm_data_core[1]));
  sg13g2_IOPadOut16mA u_pad_mdm_data_2 (.pad(mdm_data[2]), .c2p(mdm_data_core[2]));
  sg13g2_IOPadOut16mA u_pad_mdm_data_3 (.pad(mdm_data[3]), .c2p(mdm_data_core[3]));
  sg13g2_IOPadOut16mA u_pad_mdm_data_4 (.pad(mdm_data[4]), .c2p(mdm_data_core[4]));
  sg13g2_IOPadOut16mA u_pad_mdm_data_5 (.pad(mdm_data[5]), .c2p(mdm_data_core[5]));
  sg13g2_IOPadOut16mA u_pad_mdm_data_6 (.pad(mdm_data[6]), .c2p(mdm_data_core[6]));
  sg13g2_IOPadOut16mA u_pad_mdm_data_7 (.pad(mdm_data[7]), .c2p(mdm_data_core[7]));
  sg13g2_IOPadOut16mA u_pad_mdm_data_8 (.pad(mdm_data[8]), .c2p(mdm_data_core[8]));
  sg13g2_IOPadOut16mA u_pad_mdm_data_9 (.pad(mdm_data[9]), .c2p(mdm_data_core[9]));

  sg13g2_IOPadOut16mA u_pad_mdm_chan_0 (.pad(mdm_chan[0]), .c2p(mdm_chan_core[0]));
  sg13g2_IOPadOut16mA u_pad_mdm_chan_1 (.pad(mdm_chan[1]), .c2p(mdm_chan_core[1]));
  sg13g2_IOPadOut16mA u_pad_mdm_chan_2 (.pad(mdm_chan[2]), .c2p(mdm_chan_core[2]));

  sg13g2_IOPadOut16mA u_pad_mdm_rel (.pad(mdm_rel), .c2p(mdm_rel_core));

  sg13g2_IOPadOut16mA u_pad_mdm_valid (.pad(mdm_valid), .c2p(mdm_valid_core));

  sg13g2_IOPadIn u_pad_mdm_ready (.pad(mdm_ready), .p2c(mdm_ready_core));

  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_core));

  sg13g2_IOPadIn u_pad_if_clk (.pad(if_clk), .p2c(if_clk_core));

  sg13g2_IOPadIn u_pad_ring_clk (.pad(ring_clk), .p2c(ring_clk_core));

  sg13g2_IOPadIn u_pad_core_rst_n (.pad(core_rst_n), .p2c(core_rst_n_core));

  sg13g2_IOPadIn u_pad_if_rst_n (.pad(if_rst_n), .p2c(if_rst_n_core));

  sg13g2_IOPadIn u_pad_ring_rst_n (.pad(ring_rst_n), .p2c(ring_rst_n_core));

  sg13g2_IOPadIn u_pad_ring_sdi (.pad(ring_sdi), .p2c(ring_sdi_core));

  sg13g2_IOPadIn u_pad_ring_capture (.pad(ring_capture), .p2c(ring_capture_core));

  sg13g2_IOPadIn u_pad_ring_update (.pad(ring_update), .p2c(ring_update_core));

  sg13g2_IOPadOut16mA u_pad_ring_sdo (.pad(ring_sdo), .c2p(ring_sdo_core));

  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_core));

  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_core));

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_core[0]));
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_core[1]));

  sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_core[0]));
  sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_core[1]));

  sg13g2_IOPadIn u_pad_bist_mode (.pad(bist_mode), .p2c(bist_mode_core));

  sg13g2_IOPadOut16mA u_pad_bist_done (.pad(bist_done), .c2p(bist_done_core));

  sg13g2_IOPadOut16mA u_pad_bist_fail (.pad(bist_fail), .c2p(bist_fail_core));

  // supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_5 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_5 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_4 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_5 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_4 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_5 ();

  inb_core #(
    .EQ_TAPS (EQ_TAPS)
  ) u_core (
    .smp_data     (smp_data_core),
    .smp_chan     (smp_chan_core),
    .smp_valid    (smp_valid_core),
    .smp_ready    (smp_ready_core),
    .mdm_data     (mdm_data_core),
    .mdm_chan     (mdm_chan_core),
    .mdm_rel      (mdm_rel_core),
    .mdm_valid    (mdm_valid_core),
    .mdm_ready    (mdm_ready_core),
    .core_clk     (core_clk_core),
    .if_clk       (if_clk_core),
    .ring_clk     (ring_clk_core),
    .core_rst_n   (core_rst_n_core),
    .if_rst_n     (if_rst_n_core),
    .ring_rst_n   (ring_rst_n_core),
    .ring_sdi     (ring_sdi_core),
    .ring_capture (ring_capture_core),
    .ring_update  (ring_update_core),
    .ring_sdo     (ring_sdo_core),
    .test_mode    (test_mode_core),
    .scan_en      (scan_en_core),
    .scan_in      (scan_in_core),
    .scan_out     (scan_out_core),
    .bist_mode    (bist_mode_core),
    .bist_done    (bist_done_core),
    .bist_fail    (bist_fail_core)
  );

endmodule
