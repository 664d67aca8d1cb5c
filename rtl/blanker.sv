module blanker (
  input  logic clk,
  input  logic rst_n,
  input  logic erase_enable,
  input  logic clip_enable,
  input  logic det_valid,
  input  logic [7:0] det_n,
  input  logic signed [11:0] det_i,
  input  logic signed [11:0] det_q,
  input  logic signed [11:0] det_clip_i,
  input  logic signed [11:0] det_clip_q,
  input  logic det_over_erase,
  input  logic det_over_clip,
  output logic out_valid,
  output logic [7:0] out_n,
  output logic [31:0] out_word,
  output logic [2:0] out_erasure
);

  // decision
  logic erased;
  logic clipped;
  logic signed [11:0] kept_i;
  logic signed [11:0] kept_q;

  assign erased = erase_enable && det_over_erase;
  assign clipped = !erased && clip_enable && det_over_clip;
  assign kept_i = erased ? 12'sd0 : (clipped ? det_clip_i : det_i);
  assign kept_q = erased ? 12'sd0 : (clipped ? det_clip_q : det_q);

  // working-buffer and erasure words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= det_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_n <= det_n;
    out_word <= {{2{kept_i[11]}}, kept_i, 2'b00, {2{kept_q[11]}}, kept_q, 2'b00};
    out_erasure <= {clipped, erased, erased || clipped};
  end

endmodule
