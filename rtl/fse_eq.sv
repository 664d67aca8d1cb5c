module fse_eq #(
  parameter int EQ_TAPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pass_start,
  // only the newest context samples, the w halves and DDELAY are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [447:0] ctx_x,
  input  logic [13:0]  ctx_b,
  input  logic [511:0] coef_q,
  input  logic [63:0]  cfg_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         in_valid,
  input  logic [7:0]   in_n,
  input  logic [31:0]  in_x,
  input  logic         in_b,
  output logic         eq_valid,
  output logic [6:0]   eq_k,
  output logic [31:0]  eq_y,
  output logic         eq_rel,
  output logic         align_valid,
  output logic [31:0]  align_x,
  output logic         align_b
);

  localparam int MULTIPLIERS = (EQ_TAPS + 1) / 2;
  localparam int SUMMED = 2 * MULTIPLIERS - 1;
  localparam int LINE = 12;

  // sample line
  // Entry j holds sample n-j while sample n is in entry 0. A pass starts with
  // context sample -1-j in entry j, for the entries that a window can reach.

  logic [31:0]        line_x       [LINE];
  logic [LINE-1:0]    line_blanked;
  logic [LINE-1:0]    line_valid;
  logic [LINE-1:0]    line_context;
  logic signed [16:0] line_sum     [SUMMED];
  logic               sample_odd;
  logic [6:0]         sample_k;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else if (pass_start) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[LINE-2:0], in_valid};
    end
  end

  // context samples -1 to -D pass down the line ahead of sample 0 for their repair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_context <= '0;
    end else if (pass_start) begin
      for (int j = 0; j < LINE; j++) begin
        line_context[j] <= j < int'(cfg_q[5:3]);
      end
    end else begin
      line_context <= {line_context[LINE-2:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    sample_odd <= in_n[0];
    sample_k <= in_n[7:1];

    for (int j = 0; j < LINE; j++) begin
      if (pass_start && j < SUMMED) begin
        line_x[j] <= ctx_x[32*(13-j) +: 32];
        line_blanked[j] <= ctx_b[13-j];
      end else if (j == 0) begin
        line_x[j] <= in_x;
        line_blanked[j] <= in_b;
      end else begin
        line_x[j] <= line_x[j-1];
        line_blanked[j] <= line_blanked[j-1];
      end
    end

    for (int j = 0; j < SUMMED; j++) begin
      if (pass_start) begin
        line_sum[j] <= component_sum(ctx_x[32*(13-j) +: 32]);
      end else if (j == 0) begin
        line_sum[j] <= component_sum(in_x);
      end else begin
        line_sum[j] <= line_sum[j-1];
      end
    end
  end

  function automatic logic signed [16:0] component_sum(logic [31:0] word);
    return 17'($signed(word[31:16])) + 17'($signed(word[15:0]));
  endfunction

  // tap selection
  // Multiplier m takes tap 2m for an odd sample and tap 2m+1 for an even one.
  // The choice and the pre-added forms are registered with the sample itself.

  logic signed [15:0] weight_real       [MULTIPLIERS];
  logic signed [16:0] weight_sum        [MULTIPLIERS];
  logic signed [16:0] weight_difference [MULTIPLIERS];

  always_ff @(posedge clk) begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      weight_real[m] <= weight(m, in_n[0], 0);
      weight_sum[m] <= 17'(weight(m, in_n[0], 0)) + 17'(weight(m, in_n[0], 1));
      weight_difference[m] <= 17'(weight(m, in_n[0], 1)) - 17'(weight(m, in_n[0], 0));
    end
  end

  function automatic logic signed [15:0] weight(int m, logic odd, int part);
    int tap;
    tap = odd ? 2 * m : 2 * m + 1;
    if (tap >= EQ_TAPS) begin
      return '0;
    end
    return $signed(coef_q[64*tap+16*part +: 16]);
  endfunction

  // products, first stage
  // k1 = wI (xI + xQ), k2 = xQ (wI + wQ), k3 = xI (wQ - wI), each with its
  // 17-bit factor split at bit 8 so that no multiplier is wider than 16 x 9

  logic signed [24:0] upper [MULTIPLIERS][3];
  logic signed [23:0] lower [MULTIPLIERS][3];

  always_ff @(posedge clk) begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      upper[m][0] <= upper_product(weight_real[m], line_sum[2*m][16:8]);
      lower[m][0] <= lower_product(weight_real[m], line_sum[2*m][7:0]);
      upper[m][1] <= upper_product(line_x[2*m][15:0], weight_sum[m][16:8]);
      lower[m][1] <= lower_product(line_x[2*m][15:0], weight_sum[m][7:0]);
      upper[m][2] <= upper_product(line_x[2*m][31:16], weight_difference[m][16:8]);
      lower[m][2] <= lower_product(line_x[2*m][31:16], weight_difference[m][7:0]);
    end
  end

  function automatic logic signed [24:0] upper_product(logic signed [15:0] narrow,
                                                       logic signed [8:0] high);
    return 25'(narrow) * 25'(high);
  endfunction

  function automatic logic signed [23:0] lower_product(logic signed [15:0] narrow,
                                                       logic [7:0] low);
    return 24'(narrow) * 24'($signed({1'b0, low}));
  endfunction

  // products, second stage

  logic signed [32:0] product_real [MULTIPLIERS];
  logic signed [32:0] product_imag [MULTIPLIERS];

  always_ff @(posedge clk) begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      product_real[m] <= ((33'(upper[m][0]) - 33'(upper[m][1])) <<< 8)
                         + 33'(lower[m][0]) - 33'(lower[m][1]);
      product_imag[m] <= ((33'(upper[m][0]) + 33'(upper[m][2])) <<< 8)
                         + 33'(lower[m][0]) + 33'(lower[m][2]);
    end
  end

  // adder tree

  logic signed [34:0] tree_real;
  logic signed [34:0] tree_imag;
  logic signed [34:0] tree_real_next;
  logic signed [34:0] tree_imag_next;

  always_comb begin
    tree_real_next = '0;
    tree_imag_next = '0;
    for (int m = 0; m < MULTIPLIERS; m++) begin
      tree_real_next = tree_real_next + 35'(product_real[m]);
      tree_imag_next = tree_imag_next + 35'(product_imag[m]);
    end
  end

  always_ff @(posedge clk) begin
    tree_real <= tree_real_next;
    tree_imag <= tree_imag_next;
  end

  // symbol control
  // stage 1 is the sample in line entry 0, stages 2 to 4 follow it down the products

  logic       first_rel;
  logic [4:2] stage_valid;
  logic [4:2] stage_odd;
  logic [4:2] stage_rel;
  logic [6:0] stage_k [2:4];

  always_comb begin
    first_rel = 1'b0;
    for (int j = 0; j < EQ_TAPS; j++) begin
      first_rel = first_rel | line_blanked[j];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      eq_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:2], line_valid[0]};
      eq_valid <= stage_valid[4] && stage_odd[4];
    end
  end

  always_ff @(posedge clk) begin
    stage_odd <= {stage_odd[3:2], sample_odd};
    stage_rel <= {stage_rel[3:2], first_rel};
    stage_k[2] <= sample_k;
    stage_k[3] <= stage_k[2];
    stage_k[4] <= stage_k[3];
  end

  // two-phase accumulate
  // The odd taps of symbol k come from sample 2k and wait one cycle here for
  // the even taps of sample 2k+1.

  logic signed [34:0] hold_real;
  logic signed [34:0] hold_imag;
  logic signed [21:0] scaled_real;
  logic signed [21:0] scaled_imag;

  assign scaled_real = 22'((36'(tree_real) + 36'(hold_real)) >>> 14);
  assign scaled_imag = 22'((36'(tree_imag) + 36'(hold_imag)) >>> 14);

  always_ff @(posedge clk) begin
    if (!stage_odd[4]) begin
      hold_real <= tree_real;
      hold_imag <= tree_imag;
    end
    eq_y <= {saturate(scaled_real), saturate(scaled_imag)};
    eq_k <= stage_k[4];
    eq_rel <= stage_rel[4];
  end

  function automatic logic [15:0] saturate(logic signed [21:0] scaled);
    if (scaled > 22'sd32767) begin
      return 16'h7fff;
    end else if (scaled < -22'sd32768) begin
      return 16'h8000;
    end
    return scaled[15:0];
  endfunction

  // decision alignment
  // Sample n leaves line entry D+4 in the cycle in which the symbol of sample
  // n+D leaves the slicer. Context samples leave ahead of sample 0.

  logic [3:0] align_tap;

  assign align_tap = 4'(cfg_q[5:3]) + 4'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= (line_valid[align_tap] || line_context[align_tap]) && !pass_start;
    end
  end

  always_ff @(posedge clk) begin
    align_x <= line_x[align_tap];
    align_b <= line_blanked[align_tap];
  end

endmodule
