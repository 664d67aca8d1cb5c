module slicer (
  input  logic        clk,
  input  logic        rst_n,
  // MOD, SOFT_SHIFT and AMP only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] cfg_q,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        eq_valid,
  input  logic [6:0]  eq_k,
  input  logic [31:0] eq_y,
  input  logic        eq_rel,
  output logic        sym_valid,
  output logic [6:0]  sym_k,
  output logic [20:0] sym_word,
  output logic [3:0]  sym_code
);

  logic        qam;
  logic [2:0]  shift;
  logic [13:0] amplitude;

  assign qam = cfg_q[0];
  assign shift = cfg_q[8:6];
  assign amplitude = cfg_q[61:48];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= eq_valid;
    end
  end

  always_ff @(posedge clk) begin
    sym_k <= eq_k;
    sym_word <= {eq_rel, soft_symbol(eq_y[31:16]), soft_symbol(eq_y[15:0])};
    sym_code <= {level(eq_y[15:0]), level(eq_y[31:16])};
  end

  // level code: [1] negative, [0] outer level (3)
  function automatic logic [1:0] level(logic [15:0] value);
    logic signed [16:0] wide;
    logic signed [16:0] limit;
    logic               outer;
    wide = 17'($signed(value));
    limit = $signed({2'b00, amplitude, 1'b0});
    outer = value[15] ? (wide < -limit) : (wide >= limit);
    return {value[15], qam && outer};
  endfunction

  function automatic logic [9:0] soft_symbol(logic [15:0] value);
    logic signed [15:0] scaled;
    scaled = $signed(value) >>> shift;
    if (scaled > 16'sd511) begin
      return 10'h1ff;
    end else if (scaled < -16'sd512) begin
      return 10'h200;
    end
    return scaled[9:0];
  endfunction

endmodule
