module smp_fifo #(
  parameter int WIDTH = 28,
  parameter int ADDR_BITS = 4
) (
  input  logic scan_en,
  input  logic wr_clk,
  input  logic wr_hold,
  input  logic wr_clear,
  input  logic wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic [ADDR_BITS:0] wr_count,
  input  logic rd_clk,
  input  logic rd_hold,
  input  logic rd_clear,
  output logic rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic rd_pop
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [ADDR_BITS:0] wr_binary;
  logic [ADDR_BITS:0] wr_binary_next;
  logic [ADDR_BITS:0] wr_gray;
  logic [ADDR_BITS:0] wr_gray_stage;
  logic [ADDR_BITS:0] wr_gray_seen;
  logic [ADDR_BITS:0] rd_binary;
  logic [ADDR_BITS:0] rd_binary_next;
  logic [ADDR_BITS:0] rd_gray;
  logic [ADDR_BITS:0] rd_gray_stage;
  logic [ADDR_BITS:0] rd_gray_seen;
  logic [ADDR_BITS:0] rd_binary_seen;
  logic wr_take;
  logic rd_take;

  // write side
  assign wr_take = wr_push && !wr_hold;
  assign wr_binary_next = wr_binary + 1'b1;

  // one clock gate for each word
  for (genvar word = 0; word < DEPTH; word++) begin : g_entry
    logic word_clk;
    logic [WIDTH-1:0] data;

    inb_clock_gate u_gate (
      .clk       (wr_clk),
      .en        (wr_take && wr_binary[ADDR_BITS-1:0] == ADDR_BITS'(word)),
      .scan_en   (scan_en),
      .gclk      (word_clk)
    );

    always_ff @(posedge word_clk) begin
      data <= wr_data;
    end

    assign entry[word] = data;
  end

  // crossing registers are cleared by wr_clear alone, never by a reset
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary <= '0;
      wr_gray <= '0;
      rd_gray_stage <= '0;
      rd_gray_seen <= '0;
    end else begin
      if (wr_take) begin
        wr_binary <= wr_binary_next;
        wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
      end
      rd_gray_stage <= rd_gray;
      rd_gray_seen <= rd_gray_stage;
    end
  end

  always_comb begin
    for (int i = 0; i <= ADDR_BITS; i++) begin
      rd_binary_seen[i] = ^(rd_gray_seen >> i);
    end
  end

  assign wr_count = wr_binary - rd_binary_seen;

  // read side
  assign rd_valid = !rd_hold && (rd_gray != wr_gray_seen);
  assign rd_data = entry[rd_binary[ADDR_BITS-1:0]];
  assign rd_take = rd_pop && rd_valid;
  assign rd_binary_next = rd_binary + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary <= '0;
      rd_gray <= '0;
      wr_gray_stage <= '0;
      wr_gray_seen <= '0;
    end else begin
      if (rd_take) begin
        rd_binary <= rd_binary_next;
        rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
      end
      wr_gray_stage <= wr_gray;
      wr_gray_seen <= wr_gray_stage;
    end
  end

endmodule
