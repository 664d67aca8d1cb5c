`timescale 1ns/1ps
// tb/inb_tb.sv reports the clear checks only where this file comes before it
`define CROSSING_PROBE

package crossing_probe;

  int placed = 0;
  int clears = 0;
  int missed = 0;
  string misses [$];

  // the first few are kept for the report
  function automatic void miss(input string text);
    missed++;
    if (misses.size() < 20) misses.push_back(text);
  endfunction

endpackage

// Each side of a FIFO crossing clears its pointer and its two stages of the
// other side's pointer at every edge with its clear high, so that all of them
// read zero after that edge.
module fifo_clear_probe #(
  parameter int ADDR_BITS = 4
) (
  input logic wr_clk,
  input logic wr_clear,
  input logic [ADDR_BITS:0] wr_binary,
  input logic [ADDR_BITS:0] wr_gray,
  input logic [ADDR_BITS:0] rd_gray_stage,
  input logic [ADDR_BITS:0] rd_gray_seen,
  input logic rd_clk,
  input logic rd_clear,
  input logic [ADDR_BITS:0] rd_binary,
  input logic [ADDR_BITS:0] rd_gray,
  input logic [ADDR_BITS:0] wr_gray_stage,
  input logic [ADDR_BITS:0] wr_gray_seen
);

  string name;
  bit write_cleared = 1'b0;
  bit read_cleared = 1'b0;

  initial begin
    name = $sformatf("%m");
    crossing_probe::placed++;
  end

  // an edge sees the registers as the edge before left them
  always @(posedge wr_clk) begin
    if (write_cleared) begin
      crossing_probe::clears++;
      if ({wr_binary, wr_gray, rd_gray_stage, rd_gray_seen} !== '0)
        crossing_probe::miss($sformatf(
          "%s: write side after its clear: pointer %h gray %h, read pointer stages %h %h, at %0.1f ns",
          name, wr_binary, wr_gray, rd_gray_stage, rd_gray_seen, $realtime));
    end
    write_cleared = wr_clear === 1'b1;
  end

  always @(posedge rd_clk) begin
    if (read_cleared) begin
      crossing_probe::clears++;
      if ({rd_binary, rd_gray, wr_gray_stage, wr_gray_seen} !== '0)
        crossing_probe::miss($sformatf(
          "%s: read side after its clear: pointer %h gray %h, write pointer stages %h %h, at %0.1f ns",
          name, rd_binary, rd_gray, wr_gray_stage, wr_gray_seen, $realtime));
    end
    read_cleared = rd_clear === 1'b1;
  end

endmodule

bind smp_fifo fifo_clear_probe #(
  .ADDR_BITS(ADDR_BITS)
) u_clear_probe (
  .wr_clk(wr_clk),
  .wr_clear(wr_clear),
  .wr_binary(wr_binary),
  .wr_gray(wr_gray),
  .rd_gray_stage(rd_gray_stage),
  .rd_gray_seen(rd_gray_seen),
  .rd_clk(rd_clk),
  .rd_clear(rd_clear),
  .rd_binary(rd_binary),
  .rd_gray(rd_gray),
  .wr_gray_stage(wr_gray_stage),
  .wr_gray_seen(wr_gray_seen)
);
