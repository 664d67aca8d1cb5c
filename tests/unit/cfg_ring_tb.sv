`timescale 1ns / 1ps

module cfg_ring_tb;

  localparam real RING_PERIOD = 100.0;
  localparam real CORE_PERIOD = 8.474;
  localparam int RING_BITS = 1096;

  typedef logic [RING_BITS-1:0] frame_t;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_rst_raw_n = 1'b0;
  logic core_rst_raw_n = 1'b0;
  logic ring_rst_n;
  logic core_rst_n;
  logic scan_en = 1'b0;
  logic ring_hold;
  logic ring_stop;
  logic test_mode = 1'b0;
  logic ring_clear;
  logic core_hold;
  logic core_stop;
  logic core_clear;
  logic ring_sdi = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  logic ring_sdo;
  logic [511:0] cfg_word;
  logic coef_pending;
  logic coef_seen;
  logic [2:0] coef_chan;
  logic [511:0] coef_set;
  logic coef_ack;
  logic [7:0] coef_valid = '0;
  logic bist_done = 1'b0;
  logic bist_fail = 1'b0;
  logic [2:0] bist_group = '0;
  logic erased_inc = 1'b0;
  logic clipped_inc = 1'b0;
  logic dropped_inc = 1'b0;
  logic orphan_inc = 1'b0;

  int errors = 0;

  always #(RING_PERIOD / 2) ring_clk = !ring_clk;
  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  inb_reset_sync u_rst_ring (
    .clk        (ring_clk),
    .rst_n      (ring_rst_raw_n),
    .test_mode  (1'b0),
    .rst_sync_n (ring_rst_n)
  );

  inb_reset_sync u_rst_core (
    .clk        (core_clk),
    .rst_n      (core_rst_raw_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_rst_n)
  );

  inb_xreset u_xr_ring (
    .a_clk     (ring_clk),
    .a_rst_n   (ring_rst_raw_n),
    .b_clk     (core_clk),
    .b_rst_n   (core_rst_raw_n),
    .test_mode (1'b0),
    .a_hold    (ring_hold),
    .a_stop    (ring_stop),
    .a_clear   (ring_clear),
    .b_hold    (core_hold),
    .b_stop    (core_stop),
    .b_clear   (core_clear)
  );

  cfg_ring dut (.*);

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR at %0.3f us: %s", $realtime / 1000.0, message);
      errors++;
    end
  endtask

  // readback image from the frame table
  function automatic frame_t image(
    input logic [511:0] config_words,
    input logic [511:0] coef_words,
    input logic [2:0] chan,
    input logic [7:0] valid,
    input logic commit_busy,
    input logic copy_busy,
    input logic ignored,
    input logic done,
    input logic fail,
    input logic [2:0] group,
    input int erased,
    input int clipped,
    input int dropped,
    input int orphan
  );
    frame_t value;
    value = '0;
    value[511:0] = config_words;
    value[1023:512] = coef_words;
    value[1026:1024] = chan;
    value[1039:1032] = valid;
    value[1040] = commit_busy;
    value[1041] = copy_busy;
    value[1042] = ignored;
    value[1043] = done;
    value[1044] = fail;
    value[1047:1045] = group;
    value[1063:1048] = 16'(erased);
    value[1079:1064] = 16'(clipped);
    value[1087:1080] = 8'(dropped);
    value[1095:1088] = 8'(orphan);
    return value;
  endfunction

  function automatic frame_t write_frame(
    input logic [511:0] config_words,
    input logic [511:0] coef_words,
    input logic [2:0] chan,
    input logic commit
  );
    frame_t value;
    value = '0;
    for (int i = 1028; i < RING_BITS; i++) begin
      value[i] = 1'($urandom);
    end
    value[511:0] = config_words;
    value[1023:512] = coef_words;
    value[1026:1024] = chan;
    value[1027] = commit;
    return value;
  endfunction

  function automatic logic [511:0] random_words();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  // ring pins change at the falling edge
  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // every task starts and ends at a falling edge
  task automatic shift(input frame_t frame_in, output frame_t frame_out);
    for (int i = 0; i < RING_BITS; i++) begin
      frame_out[i] = ring_sdo;
      ring_sdi = frame_in[i];
      @(negedge ring_clk);
    end
  endtask

  task automatic strobe(input logic capture, input logic update);
    ring_capture = capture;
    ring_update = update;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    ring_update = 1'b0;
  endtask

  task automatic read_image(output frame_t frame_out);
    frame_t filler;
    filler = '0;
    strobe(1'b1, 1'b0);
    shift(filler, frame_out);
  endtask

  task automatic write(input frame_t frame_in);
    frame_t discarded;
    shift(frame_in, discarded);
    strobe(1'b0, 1'b1);
  endtask

  task automatic expect_image(input frame_t expected, input string message);
    frame_t seen;
    read_image(seen);
    if (seen !== expected) begin
      for (int i = 0; i < RING_BITS; i++) begin
        if (seen[i] !== expected[i]) begin
          $display("  bit %0d: %b, expected %b", i, seen[i], expected[i]);
        end
      end
    end
    check(seen === expected, message);
  endtask

  task automatic reset_ring(input int core_cycles);
    @(negedge core_clk);
    repeat (core_cycles) @(negedge core_clk);
    ring_rst_raw_n = 1'b0;
    #1000;
    ring_rst_raw_n = 1'b1;
  endtask

  task automatic reset_core(input int core_cycles);
    @(negedge core_clk);
    repeat (core_cycles) @(negedge core_clk);
    core_rst_raw_n = 1'b0;
    #1000;
    core_rst_raw_n = 1'b1;
  endtask

  // engine stand-in: acknowledges a commit after ack_delay cycles
  int ack_delay = 20;
  int ack_count;
  int commits_seen;
  int acks_given;
  logic pending_before;
  logic [511:0] set_before;
  logic [2:0] chan_before;
  logic [511:0] last_set;
  logic [2:0] last_chan;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_count <= 0;
      coef_ack <= 1'b0;
      pending_before <= 1'b0;
    end else begin
      coef_ack <= 1'b0;
      pending_before <= coef_pending;
      set_before <= coef_set;
      chan_before <= coef_chan;
      if (coef_pending && !pending_before) begin
        commits_seen <= commits_seen + 1;
      end
      check(!(coef_pending && core_hold), "commit pending while the core side is held");
      if (coef_pending && pending_before) begin
        check(coef_set == set_before && coef_chan == chan_before, "coefficient set moved while pending");
      end
      if (coef_pending && !coef_ack) begin
        ack_count <= ack_count + 1;
        if (ack_count + 1 >= ack_delay) begin
          coef_ack <= 1'b1;
          ack_count <= 0;
          acks_given <= acks_given + 1;
          last_set <= coef_set;
          last_chan <= coef_chan;
        end
      end else begin
        ack_count <= 0;
      end
    end
  end

  task automatic pulse_counters(input int erased, input int clipped, input int dropped, input int orphan);
    int most;
    most = erased;
    if (clipped > most) most = clipped;
    if (dropped > most) most = dropped;
    if (orphan > most) most = orphan;
    for (int i = 0; i < most; i++) begin
      @(negedge core_clk);
      erased_inc = i < erased;
      clipped_inc = i < clipped;
      dropped_inc = i < dropped;
      orphan_inc = i < orphan;
      @(negedge core_clk);
      erased_inc = 1'b0;
      clipped_inc = 1'b0;
      dropped_inc = 1'b0;
      orphan_inc = 1'b0;
    end
  endtask

  logic [511:0] config_a;
  logic [511:0] config_b;
  logic [511:0] config_c;
  logic [511:0] coef_a;
  logic [511:0] coef_b;
  frame_t seen;
  frame_t pattern;
  int commits_before;

  initial begin
    config_a = random_words();
    config_b = random_words();
    config_c = random_words();
    coef_a = random_words();
    coef_b = random_words();

    // all resets together
    #1200;
    ring_rst_raw_n = 1'b1;
    core_rst_raw_n = 1'b1;
    ring_cycles(10);
    check(cfg_word == '0 && !coef_pending, "core side not clear after reset");
    expect_image(image('0, '0, 3'd0, 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 3'd0, 0, 0, 0, 0), "image after reset");

    // plain shift, bit 0 first
    pattern = write_frame(config_a, coef_a, 3'd1, 1'b1);
    shift(pattern, seen);
    shift('0, seen);
    check(seen === pattern, "shift register does not pass the frame");

    // configuration copy
    write(write_frame(config_a, coef_a, 3'd3, 1'b0));
    expect_image(image(config_a, '0, 3'd0, 8'd0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 3'd0, 0, 0, 0, 0), "copy busy after update");
    check(cfg_word == config_a, "configuration not copied");
    expect_image(image(config_a, '0, 3'd0, 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 3'd0, 0, 0, 0, 0), "image after copy");

    // coefficient commit
    commits_before = commits_seen;
    write(write_frame(config_b, coef_a, 3'd5, 1'b1));
    expect_image(image(config_b, coef_a, 3'd5, 8'd0, 1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 3'd0, 0, 0, 0, 0), "busy after commit");
    expect_image(image(config_b, coef_a, 3'd5, 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 3'd0, 0, 0, 0, 0), "image after commit");
    check(commits_seen == commits_before + 1 && last_set == coef_a && last_chan == 3'd5, "commit not delivered once");
    check(cfg_word == config_b, "configuration not copied with the commit");

    // update while a commit is busy is ignored
    ack_delay = 20000;
    write(write_frame(config_a, coef_b, 3'd2, 1'b1));
    write(write_frame(config_c, coef_a, 3'd7, 1'b1));
    check(coef_pending, "commit no longer pending");
    ring_cycles(1000);
    check(last_set == coef_b && last_chan == 3'd2 && cfg_word == config_a, "busy update not ignored");
    expect_image(image(config_a, coef_b, 3'd2, 8'd0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 3'd0, 0, 0, 0, 0), "ignored update not reported");
    expect_image(image(config_a, coef_b, 3'd2, 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 3'd0, 0, 0, 0, 0), "capture does not clear bit 1042");
    ack_delay = 20;

    // update without commit keeps the coefficient shadow
    write(write_frame(config_c, coef_a, 3'd6, 1'b0));
    ring_cycles(10);
    expect_image(image(config_c, coef_b, 3'd2, 8'd0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 3'd0, 0, 0, 0, 0), "coefficient shadow moved without commit");

    // status counters saturate
    coef_valid = 8'ha5;
    bist_done = 1'b1;
    bist_fail = 1'b1;
    bist_group = 3'd6;
    pulse_counters(65540, 1000, 300, 255);
    ring_cycles(10);
    expect_image(image(config_c, coef_b, 3'd2, 8'ha5, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 3'd6, 65535, 1000, 255, 255), "status counters");
    pulse_counters(0, 0, 0, 1);
    coef_valid = 8'h3c;
    bist_fail = 1'b0;
    bist_group = 3'd1;
    #850;
    ring_cycles(1);
    expect_image(image(config_c, coef_b, 3'd2, 8'h3c, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 3'd1, 65535, 1000, 255, 255), "status older than 1 us");

    // capture and update on one edge: the image shows the shadows before it
    shift(write_frame(config_b, coef_a, 3'd4, 1'b0), seen);
    strobe(1'b1, 1'b1);
    shift('0, seen);
    check(seen === image(config_c, coef_b, 3'd2, 8'h3c, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 3'd1, 65535, 1000, 255, 255), "capture with update");
    check(cfg_word == config_b, "update with capture not copied");

    // core reset alone: counters clear, configuration copied again
    coef_valid = 8'h00;
    bist_done = 1'b0;
    bist_group = 3'd0;
    // while the ring side is held, update and capture do nothing
    pattern = write_frame(config_a, coef_a, 3'd1, 1'b1);
    shift(pattern, seen);
    fork
      reset_core(3);
      begin
        ring_cycles(5);
        check(ring_hold, "ring side not held during a core reset");
        strobe(1'b0, 1'b1);
        strobe(1'b1, 1'b0);
        check(cfg_word == '0, "core reset did not clear the configuration");
        shift('0, seen);
        check(seen === {{5{pattern[RING_BITS-1]}}, pattern[RING_BITS-1:5]}, "capture acted during a hold");
      end
    join
    check(cfg_word == config_b, "configuration not copied again after a core reset");
    expect_image(image(config_b, coef_b, 3'd2, 8'h00, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 3'd0, 0, 0, 0, 0), "image after core reset");

    // ring reset alone: shadows clear, core keeps its configuration,
    // and a waiting commit is withdrawn
    ack_delay = 100000;
    write(write_frame(config_b, coef_a, 3'd3, 1'b1));
    ring_cycles(3);
    check(coef_pending, "commit not pending");
    reset_ring(0);
    check(!coef_pending, "commit still pending after a ring reset");
    ring_cycles(12);
    check(!coef_pending && cfg_word == config_b, "core lost its configuration on a ring reset");
    expect_image(image('0, '0, 3'd0, 8'h00, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 3'd0, 0, 0, 0, 0), "image after ring reset");
    ack_delay = 20;

    // each reset at every point of a transfer, then one clean commit
    for (int offset = 0; offset < 48; offset += 3) begin
      commits_before = acks_given;
      fork
        write(write_frame(config_a, coef_b, 3'(offset), 1'b1));
        begin
          ring_cycles(RING_BITS + 1);
          if (offset % 2 == 0) begin
            reset_ring(offset);
          end else begin
            reset_core(offset);
          end
        end
      join
      ring_cycles(12);
      check(!coef_pending, "commit still pending after reset");
      commits_before = acks_given;
      write(write_frame(config_c, coef_a, 3'd6, 1'b1));
      ring_cycles(20);
      check(acks_given == commits_before + 1 && last_set == coef_a && last_chan == 3'd6, "commit after reset lost or repeated");
      check(cfg_word == config_c, "copy after reset lost");
      check(!coef_pending, "commit after reset left pending");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
