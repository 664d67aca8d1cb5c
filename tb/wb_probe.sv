`timescale 1ns/1ps
// tb/inb_tb.sv builds its working-buffer checks only where this file comes before it
`define WB_PROBE

package wb_probe;

  bit watch = 1'b0;
  int placed = 0;
  int next_word [2] = '{0, 0};
  int passes [2] = '{0, 0};
  string misses [$];

  function automatic void clear();
    for (int b = 0; b < 2; b++) begin
      next_word[b] = 0;
      passes[b] = 0;
    end
    misses.delete();
  endfunction

endpackage

// Every functional write of a working buffer must take the next word of a pass
// over words 0 to 255. A stray write, such as a context sample written to word
// 256-j, breaks that order even though the same pass overwrites the word later.
module wb_write_probe (
  input logic clk,
  input logic rst_n,
  input logic men,
  input logic wen,
  input logic [7:0] addr
);

  string name;
  int buffer = -1;

  function automatic bit ends_with(input string text, input string part);
    if (text.len() < part.len()) return 1'b0;
    return text.substr(text.len() - part.len(), text.len() - 1) == part;
  endfunction

  // the probe's own name ends in the wrapper's, so u_ers is left alone
  initial begin
    name = $sformatf("%m");
    if (ends_with(name, "u_wb_0.u_write_probe")) buffer = 0;
    if (ends_with(name, "u_wb_1.u_write_probe")) buffer = 1;
    if (buffer >= 0) wb_probe::placed++;
  end

  always @(posedge clk) begin
    if (buffer >= 0 && wb_probe::watch && rst_n === 1'b1 && men === 1'b1 && wen === 1'b1) begin
      if (int'(addr) != wb_probe::next_word[buffer])
        wb_probe::misses.push_back($sformatf("working buffer %0d: word %0d written where word %0d was due, at %0.1f ns",
                                             buffer, addr, wb_probe::next_word[buffer], $realtime));
      wb_probe::next_word[buffer] = (int'(addr) + 1) % 256;
      if (addr == 8'd255) wb_probe::passes[buffer]++;
    end
  end

endmodule

bind inb_sram_256x32 wb_write_probe u_write_probe (
  .clk(clk),
  .rst_n(rst_n),
  .men(men),
  .wen(wen),
  .addr(addr)
);
