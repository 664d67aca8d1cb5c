// tb/inb_tb.sv builds its fault cases only where this file comes before it
`define SRAM_FAULT_PROBE

package sram_fault;

  localparam int READ_LOW = 0;
  localparam int READ_HIGH = 1;
  localparam int ADDRESS_LOW = 2;
  localparam int ADDRESS_HIGH = 3;

  string target = "";
  int kind = READ_LOW;
  int index = 0;
  bit active = 1'b0;
  int serial = 0;
  int placed = 0;

  // whether an instance name holds a part of a hierarchical name
  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage

// A fault is placed in the SRAM model's read register or address mux, inside
// the macro whose instance name contains the target (u_hist_4.u_mem, for
// example). The name is matched as text because the RTL keeps the hierarchy
// while the netlists flatten it into escaped names.
module sram_fault_probe #(
  parameter int DATA_WIDTH = 32,
  parameter int ADDR_WIDTH = 9
) ();

  string name;
  bit hit = 1'b0;
  int kind = sram_fault::READ_LOW;
  int index = 0;
  event changed;

  initial name = $sformatf("%m");

  always @(sram_fault::serial) begin
    hit = sram_fault::active && sram_fault::target != "" && sram_fault::contains(name, sram_fault::target);
    kind = sram_fault::kind;
    index = sram_fault::index;
    if (hit) begin
      sram_fault::placed++;
      $display("[%0.1f ns] fault %0d bit %0d in %s", $realtime, kind, index, name);
    end
    -> changed;
  end

  // a stuck read bit is written back into the read register after every read
  always @(SRAM_1P_behavioral_bm_bist.dr_r or changed) begin
    if (hit && kind == sram_fault::READ_LOW) SRAM_1P_behavioral_bm_bist.dr_r[index] = 1'b0;
    if (hit && kind == sram_fault::READ_HIGH) SRAM_1P_behavioral_bm_bist.dr_r[index] = 1'b1;
  end

  for (genvar b = 0; b < ADDR_WIDTH; b++) begin : address_bit
    always @(changed) begin
      if (hit && index == b && kind == sram_fault::ADDRESS_LOW) begin
        force SRAM_1P_behavioral_bm_bist.ADDR_MUX[b] = 1'b0;
      end else if (hit && index == b && kind == sram_fault::ADDRESS_HIGH) begin
        force SRAM_1P_behavioral_bm_bist.ADDR_MUX[b] = 1'b1;
      end else begin
        release SRAM_1P_behavioral_bm_bist.ADDR_MUX[b];
      end
    end
  end

endmodule

bind SRAM_1P_behavioral_bm_bist sram_fault_probe #(
  .DATA_WIDTH(P_DATA_WIDTH),
  .ADDR_WIDTH(P_ADDR_WIDTH)
) u_fault ();
