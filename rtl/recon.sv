module recon (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pass_start,
  input  logic [15:0]  ctx_d,
  input  logic         ctx_valid,
  // only the h halves and DDELAY are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] coef_q,
  input  logic [63:0]  cfg_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         align_valid,
  input  logic [31:0]  align_x,
  input  logic         align_b,
  input  logic         sym_valid,
  input  logic [3:0]   sym_code,
  output logic         out_valid,
  output logic         out_context,
  output logic [7:0]   out_n,
  output logic [31:0]  out_x
);

  // decision line
  // Entry 0 holds the newest decision. Each decision is {present, Q code, I code}.
  // A decision position that no symbol reaches (past symbol 127) shifts in as zero.
  // A pass starts at context sample -D, which is never a decision position.

  logic [8:0] position;
  logic       decision_position;
  logic [4:0] newest;
  logic       shift;
  logic [4:0] decision [4];

  assign newest = {sym_valid, sym_code};
  assign shift = sym_valid || (align_valid && decision_position);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= '0;
      decision_position <= 1'b0;
    end else if (pass_start) begin
      position <= -9'(cfg_q[5:3]);
      decision_position <= 1'b0;
    end else if (align_valid) begin
      position <= position + 9'd1;
      decision_position <= !decision_position;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      decision[0] <= {ctx_valid, ctx_d[11:8]};
      decision[1] <= {ctx_valid, ctx_d[7:4]};
      decision[2] <= {ctx_valid, ctx_d[3:0]};
      decision[3] <= {ctx_valid, ctx_d[15:12]};
    end else if (shift) begin
      decision[0] <= newest;
      decision[1] <= decision[0];
      decision[2] <= decision[1];
      decision[3] <= decision[2];
    end
  end

  // window
  // At a decision position the window holds the arriving decision and taps
  // 0, 2, 4, 6; elsewhere it holds the line and taps 1, 3, 5, 7.

  logic [4:0]         slot_level [4];
  logic signed [15:0] slot_real  [4];
  logic signed [15:0] slot_imag  [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (decision_position) begin
        slot_level[s] = (s == 0) ? newest : decision[(s + 3) % 4];
        slot_real[s] = $signed(coef_q[64*(2*s) + 32 +: 16]);
        slot_imag[s] = $signed(coef_q[64*(2*s) + 48 +: 16]);
      end else begin
        slot_level[s] = decision[s];
        slot_real[s] = $signed(coef_q[64*(2*s+1) + 32 +: 16]);
        slot_imag[s] = $signed(coef_q[64*(2*s+1) + 48 +: 16]);
      end
    end
  end

  // partial sums
  // h L with L in {0, +-1, +-3} is h + 2h, each term inverted for a negative
  // level and the ones added back as a separate count.

  logic signed [20:0] partial_real [2];
  logic signed [20:0] partial_imag [2];
  logic signed [20:0] partial_real_next [2];
  logic signed [20:0] partial_imag_next [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      partial_real_next[half] = '0;
      partial_imag_next[half] = '0;
      for (int s = 2 * half; s < 2 * half + 2; s++) begin
        partial_real_next[half] = partial_real_next[half]
          + term(slot_real[s], slot_level[s][4], slot_level[s][0], slot_level[s][1])
          + term(slot_imag[s], slot_level[s][4], slot_level[s][2], !slot_level[s][3]);
        partial_imag_next[half] = partial_imag_next[half]
          + term(slot_real[s], slot_level[s][4], slot_level[s][2], slot_level[s][3])
          + term(slot_imag[s], slot_level[s][4], slot_level[s][0], slot_level[s][1]);
      end
    end
  end

  function automatic logic signed [20:0] term(logic signed [15:0] tap, logic present,
                                              logic outer, logic negative);
    logic signed [20:0] single;
    logic signed [20:0] double;
    single = present ? 21'(tap) : '0;
    double = (present && outer) ? 21'(tap) <<< 1 : '0;
    return (single ^ {21{negative}}) + (double ^ {21{negative}}) + 21'(negative) + 21'(negative);
  endfunction

  // merge

  logic               merge_valid;
  logic               merge_context;
  logic [7:0]         merge_n;
  logic [31:0]        merge_x;
  logic               merge_b;
  logic signed [18:0] scaled_real;
  logic signed [18:0] scaled_imag;

  assign scaled_real = 19'((partial_real[0] + partial_real[1]) >>> 2);
  assign scaled_imag = 19'((partial_imag[0] + partial_imag[1]) >>> 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      merge_valid <= align_valid;
      out_valid <= merge_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_context <= position[8];
    merge_n <= position[7:0];
    merge_x <= align_x;
    merge_b <= align_b;
    partial_real <= partial_real_next;
    partial_imag <= partial_imag_next;

    out_context <= merge_context;
    out_n <= merge_n;
    out_x <= merge_b ? {saturate(scaled_real), saturate(scaled_imag)} : merge_x;
  end

  function automatic logic [15:0] saturate(logic signed [18:0] scaled);
    if (scaled > 19'sd32767) begin
      return 16'h7fff;
    end else if (scaled < -19'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

endmodule
