module imp_detect (
  input  logic clk,
  input  logic rst_n,
  input  logic pass_start,
  input  logic [2:0] chan,
  input  logic [7:0] erase_factor,
  input  logic [7:0] clip_factor,
  input  logic [7:0] level_factor,
  input  logic [11:0] envelope_min,
  input  logic in_valid,
  input  logic [7:0] in_n,
  input  logic [23:0] in_sample,
  output logic det_valid,
  output logic [7:0] det_n,
  output logic signed [11:0] det_i,
  output logic signed [11:0] det_q,
  output logic signed [11:0] det_clip_i,
  output logic signed [11:0] det_clip_q,
  output logic det_over_erase,
  output logic det_over_clip
);

  // statistics of every channel and the running pair of the block
  logic [20:0] mean_stats [8];
  logic [28:0] power_stats [8];
  logic [20:0] mean_acc;
  logic [28:0] power_acc;

  // stage 0: envelope, statistics taken for the thresholds
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic [12:0] envelope;

  assign sample_i = in_sample[23:12];
  assign sample_q = in_sample[11:0];
  assign envelope = 13'(magnitude(sample_i)) + 13'(magnitude(sample_q));

  logic s1_valid;
  logic [7:0] s1_n;
  logic signed [11:0] s1_i;
  logic signed [11:0] s1_q;
  logic [12:0] s1_envelope;
  logic [20:0] s1_mean;
  logic [28:0] s1_power;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_n <= in_n;
    s1_i <= sample_i;
    s1_q <= sample_q;
    s1_envelope <= envelope;
    s1_mean <= mean_acc;
    s1_power <= power_acc;
  end

  // stage 1: threshold products, envelope square partial products
  logic s2_valid;
  logic [7:0] s2_n;
  logic signed [11:0] s2_i;
  logic signed [11:0] s2_q;
  logic s2_outlier;
  logic [28:0] s2_erase_threshold;
  logic [28:0] s2_clip_threshold;
  logic [16:0] s2_level;
  logic [19:0] s2_square_low;
  logic [18:0] s2_square_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_n <= s1_n;
    s2_i <= s1_i;
    s2_q <= s1_q;
    s2_outlier <= s1_envelope > 13'(envelope_min);
    s2_erase_threshold <= 29'((37'(s1_power) * 37'(erase_factor)) >> 8);
    s2_clip_threshold <= 29'((37'(s1_power) * 37'(clip_factor)) >> 8);
    s2_level <= 17'((29'(s1_mean) * 29'(level_factor)) >> 12);
    s2_square_low <= s1_envelope * s1_envelope[6:0];
    s2_square_high <= s1_envelope * s1_envelope[12:7];
  end

  // stage 2: envelope square against the thresholds, clip level
  logic [25:0] envelope_square;
  logic [16:0] level_floor;
  logic [10:0] clip_level;

  assign envelope_square = 26'(s2_square_low) + {s2_square_high, 7'b0};
  assign level_floor = (s2_level > 17'(envelope_min)) ? s2_level : 17'(envelope_min);
  assign clip_level = (level_floor > 17'd2047) ? 11'd2047 : level_floor[10:0];

  logic s3_valid;
  logic [7:0] s3_n;
  logic signed [11:0] s3_i;
  logic signed [11:0] s3_q;
  logic s3_over_erase;
  logic s3_over_clip;
  logic [10:0] s3_clip_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_n <= s2_n;
    s3_i <= s2_i;
    s3_q <= s2_q;
    s3_over_erase <= s2_outlier && (29'(envelope_square) > s2_erase_threshold);
    s3_over_clip <= s2_outlier && (29'(envelope_square) > s2_clip_threshold);
    s3_clip_level <= clip_level;
  end

  // stage 3: clipping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
    end else begin
      det_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    det_n <= s3_n;
    det_i <= s3_i;
    det_q <= s3_q;
    det_clip_i <= clamp(s3_i, s3_clip_level);
    det_clip_q <= clamp(s3_q, s3_clip_level);
    det_over_erase <= s3_over_erase;
    det_over_clip <= s3_over_clip;
  end

  // stage 4: envelope of the clipped sample
  logic s5_valid;
  logic s5_last;
  logic [11:0] s5_clip_envelope;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= det_valid;
    end
  end

  always_ff @(posedge clk) begin
    s5_last <= det_n == 8'd255;
    s5_clip_envelope <= magnitude(det_clip_i) + magnitude(det_clip_q);
  end

  // stages 5 and 6: square of the clipped envelope
  logic s6_valid;
  logic s6_last;
  logic [11:0] s6_clip_envelope;
  logic [17:0] s6_square_low;
  logic [17:0] s6_square_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    s6_last <= s5_last;
    s6_clip_envelope <= s5_clip_envelope;
    s6_square_low <= s5_clip_envelope * s5_clip_envelope[5:0];
    s6_square_high <= s5_clip_envelope * s5_clip_envelope[11:6];
  end

  logic s7_valid;
  logic s7_last;
  logic [11:0] s7_clip_envelope;
  logic [23:0] s7_clip_square;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  always_ff @(posedge clk) begin
    s7_last <= s6_last;
    s7_clip_envelope <= s6_clip_envelope;
    s7_clip_square <= 24'(s6_square_low) + {s6_square_high, 6'b0};
  end

  // stage 7 only delays, so that the update of sample n lands nine cycles
  // after its thresholds were taken and sample n+9 sees S(n+1)
  logic s8_valid;
  logic s8_last;
  logic [11:0] s8_clip_envelope;
  logic [23:0] s8_clip_square;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= s7_valid;
    end
  end

  always_ff @(posedge clk) begin
    s8_last <= s7_last;
    s8_clip_envelope <= s7_clip_envelope;
    s8_clip_square <= s7_clip_square;
  end

  // stage 8: one-cycle accumulator update
  logic signed [21:0] mean_difference;
  logic signed [29:0] power_difference;
  logic [20:0] mean_next;
  logic [28:0] power_next;

  assign mean_difference = signed'({2'b0, s8_clip_envelope, 8'b0}) - signed'({1'b0, mean_acc});
  assign power_difference = signed'({2'b0, s8_clip_square, 4'b0}) - signed'({1'b0, power_acc});
  assign mean_next = mean_acc + 21'(mean_difference >>> 5);
  assign power_next = power_acc + 29'(power_difference >>> 5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_acc <= '0;
      power_acc <= '0;
    end else if (pass_start) begin
      mean_acc <= mean_stats[chan];
      power_acc <= power_stats[chan];
    end else if (s8_valid) begin
      mean_acc <= mean_next;
      power_acc <= power_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_stats <= '{default: '0};
      power_stats <= '{default: '0};
    end else if (s8_valid && s8_last) begin
      mean_stats[chan] <= mean_next;
      power_stats[chan] <= power_next;
    end
  end

  function automatic logic [11:0] magnitude(input logic signed [11:0] value);
    magnitude = value[11] ? 12'(-value) : value;
  endfunction

  function automatic logic signed [11:0] clamp(input logic signed [11:0] value, input logic [10:0] level);
    logic signed [11:0] limit;
    limit = signed'({1'b0, level});
    if (value > limit) begin
      clamp = limit;
    end else if (value < -limit) begin
      clamp = -limit;
    end else begin
      clamp = value;
    end
  endfunction

endmodule
