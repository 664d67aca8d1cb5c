`timescale 1ns/1ps
// tb/inb_tb.sv builds its context checks only where this file comes before it, and tb/sram_fault.sv,
// whose package matches the instance names, comes before this file
`define CONTEXT_PROBE

package context_probe;

  localparam int BUFFER_0 = 8;
  localparam int BUFFER_1 = 9;
  localparam int ERASURE = 10;

  bit watch = 1'b0;
  int placed = 0;
  int blocks = 0;
  int compared = 0;
  int repaired = 0;
  string misses [$];

  logic [31:0] shadow [3][256];
  logic [31:0] sample_read [256];
  logic blanked_read [256];
  bit busy [8];
  logic busy_half [8];

  function automatic void clear();
    blocks = 0;
    compared = 0;
    repaired = 0;
    misses.delete();
    for (int c = 0; c < 8; c++) busy[c] = 1'b0;
  endfunction

  function automatic void buffer_write(input int kind, input logic [7:0] word, input logic [31:0] data);
    shadow[kind - BUFFER_0][word] = data;
  endfunction

  function automatic void buffer_read(input int kind, input logic [7:0] word);
    if (kind == ERASURE) blanked_read[word] = shadow[2][word][0];
    else sample_read[word] = shadow[kind - BUFFER_0][word];
  endfunction

  // only pass 0 reads words 128 to 239, so such a read names the half in work
  function automatic void history_read(input int chan, input logic [8:0] address);
    if (address[7:0] != 8'd128) return;
    busy[chan] = 1'b1;
    busy_half[chan] = address[8];
  endfunction

  // A context sample that was not blanked leaves the last pass as the pass read
  // it, and word 254 holds the blanked bits that the pass read.
  function automatic void history_write(input int chan, input logic [8:0] address, input logic [31:0] data);
    int word;
    logic [31:0] expected;
    word = int'(address[7:0]);
    if (!watch || !busy[chan] || address[8] !== busy_half[chan] || word < 240) return;
    if (word < 254) begin
      if (blanked_read[word + 2]) begin
        repaired++;
        return;
      end
      expected = sample_read[word + 2];
    end else if (word == 254) begin
      expected = '0;
      for (int i = 0; i < 14; i++) expected[i] = blanked_read[242 + i];
    end else begin
      expected = {16'd0, data[15:0]};
      busy[chan] = 1'b0;
      blocks++;
    end
    if (data !== expected)
      misses.push_back($sformatf("history %0d half %0d: context word %0d written as %h, expected %h, at %0.1f ns",
                                 chan, address[8], word, data, expected, $realtime));
    else
      compared++;
  endfunction

endpackage

// Bound into the kit's SRAM model, so that it also finds the macros of a
// flattened design. The macro is named by the text of its instance path.
module context_word_probe #(
  parameter int DATA_WIDTH = 32,
  parameter int ADDR_WIDTH = 9
) (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic [ADDR_WIDTH-1:0] A_ADDR,
  input logic [DATA_WIDTH-1:0] A_DIN,
  input logic A_BIST_EN
);

  string name;
  int kind = -1;

  initial begin
    name = $sformatf("%m");
    for (int c = 0; c < 8; c++)
      if (sram_fault::contains(name, $sformatf("u_hist_%0d.", c))) kind = c;
    if (sram_fault::contains(name, "u_wb_0.")) kind = context_probe::BUFFER_0;
    if (sram_fault::contains(name, "u_wb_1.")) kind = context_probe::BUFFER_1;
    if (sram_fault::contains(name, "u_ers.")) kind = context_probe::ERASURE;
    if (kind >= 0) context_probe::placed++;
  end

  always @(posedge A_CLK) begin
    if (kind >= 0 && A_MEN === 1'b1 && A_BIST_EN === 1'b0) begin
      if (A_WEN === 1'b1) begin
        if (kind < 8) context_probe::history_write(kind, 9'(A_ADDR), 32'(A_DIN));
        else context_probe::buffer_write(kind, 8'(A_ADDR), 32'(A_DIN));
      end else if (A_REN === 1'b1) begin
        if (kind < 8) context_probe::history_read(kind, 9'(A_ADDR));
        else context_probe::buffer_read(kind, 8'(A_ADDR));
      end
    end
  end

endmodule

bind SRAM_1P_behavioral_bm_bist context_word_probe #(
  .DATA_WIDTH(P_DATA_WIDTH),
  .ADDR_WIDTH(P_ADDR_WIDTH)
) u_context_probe (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .A_WEN(A_WEN),
  .A_REN(A_REN),
  .A_ADDR(A_ADDR),
  .A_DIN(A_DIN),
  .A_BIST_EN(A_BIST_EN)
);
