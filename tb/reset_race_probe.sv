`timescale 1ns/1ps
// tb/inb_tb.sv builds its reset race tests only where this file comes before it, and tb/sram_fault.sv,
// whose package matches the instance names, comes before this file
`define RESET_RACE_PROBE

package reset_race;

  localparam int POINTER = 0;
  localparam int GRAY = 1;
  localparam int CONFIG = 2;
  localparam int SHADOW = 3;
  localparam int RING = 4;
  localparam int COPY_REQUEST = 5;
  localparam int COPY_ACK = 6;
  localparam int COMMIT_REQUEST = 7;
  localparam int COMMIT_ACK = 8;
  localparam int GROUPS = 9;
  localparam int BITS = 1096;

  // registers sampled by name, in the order of the groups above
  string register_names [GROUPS] = '{"u_smp_fifo.wr_binary", "u_smp_fifo.wr_gray", "u_cfg_ring.cfg_word",
                                     "u_cfg_ring.config_shadow", "u_cfg_ring.ring_bits", "u_cfg_ring.copy_request",
                                     "u_cfg_ring.u_copy_ack_sync.q", "u_cfg_ring.commit_request",
                                     "u_cfg_ring.u_commit_ack_sync.q"};
  int register_widths [GROUPS] = '{5, 5, 512, 512, 1096, 1, 1, 1, 1};

  typedef struct {
    int macro;
    logic men;
    logic wen;
    logic [8:0] address;
    logic [31:0] data;
    real at;
  } history_write;

  typedef struct {
    int word;
    real rise;
    real width;
  } word_pulse;

  int history_placed = 0;
  int word_gates_placed = 0;
  int copy_gates_placed = 0;
  int placed [GROUPS];
  bit present [GROUPS][BITS];
  history_write writes [$];
  word_pulse pulses [$];
  int copy_pulses = 0;
  logic word_enable [16];
  logic seen [GROUPS][BITS];
  int serial = 0;

  // all probes read their pins once the serial changes
  function automatic void sample();
    serial++;
  endfunction

  // The bit of a register that an instance name holds: 5 for u_cfg_ring.cfg_word[5] in
  // \u_core.u_cfg_ring.cfg_word[5]$_DFF_PN0_, 0 for a register of one bit, -1 for any other name.
  function automatic int register_bit(input string name, input string register);
    int last;
    int value;
    for (int i = 0; i + register.len() <= name.len(); i++) begin
      if (name.substr(i, i + register.len() - 1) != register) continue;
      last = i + register.len();
      if (last == name.len() || name[last] == "$" || name[last] == " " || name[last] == ".") return 0;
      if (name[last] != "[") continue;
      value = 0;
      last++;
      while (last < name.len() && name[last] >= "0" && name[last] <= "9") begin
        value = value * 10 + int'(name[last] - "0");
        last++;
      end
      if (last < name.len() && name[last] == "]") return value;
    end
    return -1;
  endfunction

endpackage

// Every functional write of a history macro, with its control pins, as the kit's model takes it
module race_history_probe #(
  parameter int DATA_WIDTH = 32,
  parameter int ADDR_WIDTH = 9
) (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic [ADDR_WIDTH-1:0] A_ADDR,
  input logic [DATA_WIDTH-1:0] A_DIN,
  input logic A_BIST_EN
);

  string name;
  int macro = -1;

  initial begin
    name = $sformatf("%m");
    for (int c = 0; c < 8; c++)
      if (sram_fault::contains(name, $sformatf("u_hist_%0d.", c))) macro = c;
    if (macro >= 0) reset_race::history_placed++;
  end

  always @(posedge A_CLK) begin
    if (macro >= 0 && A_MEN !== 1'b0 && A_WEN !== 1'b0 && A_BIST_EN !== 1'b1)
      reset_race::writes.push_back('{macro, A_MEN, A_WEN, 9'(A_ADDR), 32'(A_DIN), $realtime});
  end

endmodule

// The sample FIFO's word clock gates, with the enable that each holds and every pulse it gives, and the
// gate of the configuration copy
module race_gate_probe (
  input logic CLK,
  input logic GATE,
  input logic GCLK
);

  string name;
  int word = -1;
  bit copy = 1'b0;
  real rise = 0.0;

  initial begin
    name = $sformatf("%m");
    word = reset_race::register_bit(name, "u_smp_fifo.g_entry");
    copy = sram_fault::contains(name, "u_cfg_ring.u_copy_gate.");
    if (word >= 0) reset_race::word_gates_placed++;
    if (copy) reset_race::copy_gates_placed++;
  end

  always @(reset_race::serial) begin
    if (word >= 0 && word < 16) reset_race::word_enable[word] = GATE;
  end

  always @(posedge GCLK) rise = $realtime;

  always @(negedge GCLK) begin
    if (word >= 0) reset_race::pulses.push_back('{word, rise, $realtime - rise});
    if (copy) reset_race::copy_pulses++;
  end

endmodule

// flip-flops of the registers that the tests read, found by instance name
module race_flop_probe (
  input logic Q
);

  string name;
  int group = -1;
  int index = -1;

  initial begin
    name = $sformatf("%m");
    for (int g = 0; g < reset_race::GROUPS; g++) begin
      index = reset_race::register_bit(name, reset_race::register_names[g]);
      if (index >= 0 && index < reset_race::register_widths[g]) begin
        group = g;
        break;
      end
    end
    if (group >= 0) begin
      reset_race::placed[group]++;
      reset_race::present[group][index] = 1'b1;
    end
  end

  always @(reset_race::serial) begin
    if (group >= 0) reset_race::seen[group][index] = Q;
  end

endmodule

bind SRAM_1P_behavioral_bm_bist race_history_probe #(
  .DATA_WIDTH(P_DATA_WIDTH),
  .ADDR_WIDTH(P_ADDR_WIDTH)
) u_race_history (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .A_WEN(A_WEN),
  .A_ADDR(A_ADDR),
  .A_DIN(A_DIN),
  .A_BIST_EN(A_BIST_EN)
);

bind sg13g2_slgcp_1 race_gate_probe u_race_gate (
  .CLK(CLK),
  .GATE(GATE),
  .GCLK(GCLK)
);

bind sg13g2_sdfrbpq_1 race_flop_probe u_race_flop (.Q(Q));
bind sg13g2_sdfrbpq_2 race_flop_probe u_race_flop (.Q(Q));
