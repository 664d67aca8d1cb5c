`timescale 1ns / 1ps

module mbist_tb;

  localparam real PERIOD = 8.474;
  localparam int BUSY_CYCLES = 40;
  localparam int FLUSH_CYCLES = 15;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bist_mode = 1'b0;
  logic scan_en = 1'b0;
  logic eng_idle;
  logic fmt_idle;
  logic intake_stop;
  logic take_stop;
  logic fmt_stop;
  logic port_stop;
  logic func_off;
  logic [11:0] bist_en;
  logic [11:0] bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [8:0] bist_addr;
  logic [63:0] bist_din;
  logic [255:0] hist_dout;
  logic [31:0] wb0_dout;
  logic [31:0] wb1_dout;
  logic [31:0] ers_dout;
  logic [63:0] coef_dout;
  logic bist_done;
  logic bist_fail;
  logic [2:0] bist_group;

  int errors = 0;
  int cycle = 0;

  always #(PERIOD / 2) clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  mbist dut (.*);

  // memories, with their functional ports reading all the time
  for (genvar c = 0; c < 8; c++) begin : hist
    inb_sram_512x32 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .men       (1'b1),
      .wen       (1'b0),
      .ren       (1'b1),
      .addr      (9'd0),
      .din       (32'd0),
      .dout      (hist_dout[32*c +: 32]),
      .func_off  (func_off),
      .scan_en   (scan_en),
      .bist_en   (bist_en[c]),
      .bist_men  (bist_men[c]),
      .bist_wen  (bist_wen),
      .bist_ren  (bist_ren),
      .bist_addr (bist_addr),
      .bist_din  (bist_din[31:0])
    );
  end

  inb_sram_256x32 u_wb_0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (1'b1),
    .wen       (1'b0),
    .ren       (1'b1),
    .addr      (8'd0),
    .din       (32'd0),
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
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (1'b1),
    .wen       (1'b0),
    .ren       (1'b1),
    .addr      (8'd0),
    .din       (32'd0),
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
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (1'b1),
    .wen       (1'b0),
    .ren       (1'b1),
    .addr      (8'd0),
    .din       (32'd0),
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
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (1'b1),
    .wen       (1'b0),
    .ren       (1'b1),
    .addr      (6'd0),
    .din       (64'd0),
    .dout      (coef_dout),
    .func_off  (func_off),
    .scan_en   (scan_en),
    .bist_en   (bist_en[11]),
    .bist_men  (bist_men[11]),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr[5:0]),
    .bist_din  (bist_din)
  );

  // datasheet rule at the macro pins
  logic [11:0] macro_men;
  logic [11:0] macro_bist_men;
  logic [11:0] macro_bist_en;

  for (genvar c = 0; c < 8; c++) begin : pins
    assign macro_men[c] = hist[c].u_sram.u_mem.A_MEN;
    assign macro_bist_men[c] = hist[c].u_sram.u_mem.A_BIST_MEN;
    assign macro_bist_en[c] = hist[c].u_sram.u_mem.A_BIST_EN;
  end

  assign macro_men[11:8] = {u_coef.u_mem.A_MEN, u_ers.u_mem.A_MEN, u_wb_1.u_mem.A_MEN, u_wb_0.u_mem.A_MEN};
  assign macro_bist_men[11:8] = {u_coef.u_mem.A_BIST_MEN, u_ers.u_mem.A_BIST_MEN, u_wb_1.u_mem.A_BIST_MEN, u_wb_0.u_mem.A_BIST_MEN};
  assign macro_bist_en[11:8] = {u_coef.u_mem.A_BIST_EN, u_ers.u_mem.A_BIST_EN, u_wb_1.u_mem.A_BIST_EN, u_wb_0.u_mem.A_BIST_EN};

  for (genvar c = 0; c < 12; c++) begin : rule
    assert property (@(posedge clk) disable iff (!rst_n)
      macro_bist_en[c] != $past(macro_bist_en[c]) |->
        !macro_men[c] && !macro_bist_men[c] && !$past(macro_men[c]) && !$past(macro_bist_men[c]))
    else begin
      $display("ERROR macro %0d: access beside an edge of A_BIST_EN at cycle %0d", c, cycle);
      errors++;
    end
  end

  // march order at every macro
  int ops [12];
  int op_errors [12];

  for (genvar c = 0; c < 12; c++) begin : march
    localparam int WORDS = c < 8 ? 512 : (c < 11 ? 256 : 64);
    localparam int WIDTH = c < 11 ? 32 : 64;

    mbist_tb_march #(.WORDS(WORDS), .WIDTH(WIDTH)) u_check (
      .clk    (clk),
      .rst_n  (rst_n),
      .en     (bist_en[c]),
      .men    (bist_men[c]),
      .wen    (bist_wen),
      .ren    (bist_ren),
      .addr   (bist_addr),
      .din    (bist_din),
      .ops    (ops[c]),
      .errors (op_errors[c])
    );
  end

  // groups in order, one at a time
  logic [11:0] group_mask [8];
  int group_seen;
  logic group_active;

  initial begin
    for (int g = 0; g < 8; g++) begin
      group_mask[g] = 12'(1) << g;
    end
    group_mask[0][8] = 1'b1;
    group_mask[1][9] = 1'b1;
    group_mask[2][10] = 1'b1;
    group_mask[3][11] = 1'b1;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_seen <= 0;
      group_active <= 1'b0;
    end else if (bist_en == '0) begin
      if (group_active) begin
        group_seen <= group_seen + 1;
      end
      group_active <= 1'b0;
    end else if (group_seen < 8 && bist_en == group_mask[group_seen]) begin
      group_active <= 1'b1;
    end else begin
      $display("ERROR bist_en %03h at cycle %0d, group %0d expected", bist_en, cycle, group_seen);
      errors++;
    end
  end

  // engine: takes a block in the cycle before take_stop rises and reports
  // idle one cycle late
  logic block_offer = 1'b0;
  int busy_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_count <= 0;
      eng_idle <= 1'b1;
    end else begin
      if (block_offer && !take_stop) begin
        busy_count <= BUSY_CYCLES;
      end else if (busy_count > 0) begin
        busy_count <= busy_count - 1;
      end
      eng_idle <= busy_count == 0;
    end
  end

  // formatter: starts sending the finished block's symbols in the cycle in
  // which fmt_stop rises, and reports busy one cycle late
  logic symbols_ready;
  int symbol_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols_ready <= 1'b0;
      symbol_count <= 0;
      fmt_idle <= 1'b1;
    end else begin
      if (busy_count == 0 && !eng_idle) begin
        symbols_ready <= 1'b1;
      end
      if (symbols_ready && !fmt_stop) begin
        symbols_ready <= 1'b0;
        symbol_count <= FLUSH_CYCLES;
      end else if (symbol_count > 0) begin
        symbol_count <= symbol_count - 1;
      end
      fmt_idle <= symbol_count == 0;
    end
  end

  // entry order
  logic fail_seen;

  always @(posedge clk) begin
    fail_seen <= bist_fail;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (fmt_stop && (busy_count > 0 || !take_stop)) begin
        $display("ERROR fmt_stop while the engine works, cycle %0d", cycle);
        errors++;
      end
      if (func_off && (!fmt_stop || symbol_count > 0)) begin
        $display("ERROR func_off before the formatter stopped, cycle %0d", cycle);
        errors++;
      end
      if (bist_en != '0 && !func_off) begin
        $display("ERROR bist_en without func_off, cycle %0d", cycle);
        errors++;
      end
      if (intake_stop != take_stop || port_stop != take_stop) begin
        $display("ERROR stop outputs differ, cycle %0d", cycle);
        errors++;
      end
      if (bist_fail && !fail_seen && !bist_done && group_seen == 8) begin
        $display("ERROR bist_fail after the last group but before bist_done, cycle %0d", cycle);
        errors++;
      end
    end
  end

  // one BIST run
  task automatic run_bist(input int expect_fail, input int expect_group, output int cycles);
    int start;
    rst_n = 1'b0;
    bist_mode = 1'b0;
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (20) @(posedge clk);
    if (intake_stop || take_stop || port_stop || fmt_stop || func_off || bist_en != '0 || bist_done) begin
      $display("ERROR BIST acts before bist_mode");
      errors++;
    end

    // bist_mode rises in the cycle in which the engine takes a block
    #1;
    bist_mode = 1'b1;
    block_offer = 1'b1;
    start = cycle;
    @(posedge clk);
    #1 block_offer = 1'b0;
    while (!bist_done && cycle - start < 50000) begin
      @(posedge clk);
    end
    cycles = cycle - start;
    if (!bist_done) begin
      $display("ERROR no bist_done");
      errors++;
    end
    if (int'(bist_fail) != expect_fail || int'(bist_group) != expect_group) begin
      $display("ERROR bist_fail %0d bist_group %0d, expected %0d and %0d", bist_fail, bist_group, expect_fail, expect_group);
      errors++;
    end
    if (group_seen != 8) begin
      $display("ERROR %0d groups seen", group_seen);
      errors++;
    end
    for (int c = 0; c < 12; c++) begin
      if (ops[c] != (c < 8 ? 5120 : (c < 11 ? 2560 : 640)) || op_errors[c] != 0) begin
        $display("ERROR macro %0d: %0d accesses, %0d out of order", c, ops[c], op_errors[c]);
        errors++;
      end
    end

    // stays stopped, and a second edge of bist_mode starts nothing
    #1 bist_mode = 1'b0;
    repeat (10) @(posedge clk);
    #1 bist_mode = 1'b1;
    repeat (100) @(posedge clk);
    if (!(intake_stop && take_stop && port_stop && fmt_stop && func_off && bist_done) || bist_en != '0 || bist_men != '0) begin
      $display("ERROR BIST did not stay stopped");
      errors++;
    end
  endtask

  int cycles;
  int last_read;

  initial begin
    // clean run
    run_bist(0, 0, cycles);
    $display("full BIST: %0d cycles from bist_mode to bist_done", cycles);

    // stuck bit in the erasure map, group 2
    force u_ers.dout[5] = 1'b1;
    run_bist(1, 2, cycles);
    release u_ers.dout[5];

    // wrong data in the last read of the last group only
    fork
      run_bist(1, 7, cycles);
      begin
        wait (!rst_n);
        wait (rst_n);
        wait (ops[7] == 5120);
        last_read = cycle;
        @(posedge clk);
        #1 force hist[7].u_sram.dout[31] = 1'b1;
        @(posedge clk);
        #1 release hist[7].u_sram.dout[31];
      end
    join

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule

module mbist_tb_march #(
  parameter int WORDS = 512,
  parameter int WIDTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output int          ops,
  output int          errors
);

  int index;
  int step;
  int expect_addr;
  logic expect_write;
  logic expect_bit;

  // March C- with background zero, as an access list
  always_comb begin
    index = ops;
    expect_write = 1'b0;
    expect_bit = 1'b0;
    expect_addr = 0;
    if (index < WORDS) begin
      expect_write = 1'b1;
      expect_addr = index;
    end else if (index < 9 * WORDS) begin
      step = (index - WORDS) / (2 * WORDS);
      expect_write = ((index - WORDS) % 2) == 1;
      expect_addr = ((index - WORDS) % (2 * WORDS)) / 2;
      if (step >= 2) begin
        expect_addr = WORDS - 1 - expect_addr;
      end
      expect_bit = (step % 2 == 1) ^ expect_write;
    end else begin
      expect_addr = WORDS - 1 - (index - 9 * WORDS);
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ops <= 0;
      errors <= 0;
    end else if (men) begin
      ops <= ops + 1;
      if (!en || ops >= 10 * WORDS || wen != expect_write || ren == expect_write
          || int'(addr) != expect_addr || (wen && din[WIDTH-1:0] != {WIDTH{expect_bit}})) begin
        errors <= errors + 1;
        if (errors == 0) begin
          $display("ERROR %m access %0d: en %0d wen %0d ren %0d addr %0d din %0d, expected wen %0d addr %0d data %0d",
            ops, en, wen, ren, addr, din[0], expect_write, expect_addr, expect_bit);
        end
      end
    end
  end

endmodule
