module smp_rx (
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic hold,
  input  logic port_stop,
  input  logic [11:0] smp_data,
  input  logic [2:0] smp_chan,
  input  logic smp_valid,
  output logic smp_ready,
  output logic push,
  output logic [27:0] push_data,
  input  logic [4:0] fifo_count
);

  logic beat_valid;
  logic [11:0] beat_data;
  logic [2:0] beat_chan;
  logic held_valid;
  logic [11:0] held_data;
  logic [2:0] held_chan;
  logic same_chan;
  logic [4:0] count_after;
  logic port_rst_n;

  // beat capture beside the pads
  // The pairing state behind push clears at an edge, not at once, because
  // push opens a FIFO word's clock gate and moves its pointers on one edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= smp_valid && smp_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= smp_data;
    beat_chan <= smp_chan;
  end

  // pairing
  assign same_chan = beat_chan == held_chan;
  assign push = beat_valid && held_valid;

  // an orphan keeps its own tag, and its Q field carries no meaning
  assign push_data = {!same_chan, held_chan, held_data, beat_data};

  always_ff @(posedge clk) begin
    if (!rst_n || hold) begin
      held_valid <= 1'b0;
    end else if (beat_valid) begin
      held_valid <= !held_valid || !same_chan;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && (!held_valid || !same_chan)) begin
      held_data <= beat_data;
      held_chan <= beat_chan;
    end
  end

  // ready
  // The core's reset also clears smp_ready at once, so that no beat is taken
  // in the cycles before the crossing hold arrives. Its release is harmless,
  // because hold keeps the flop's input low for longer.
  assign port_rst_n = rst_n && core_rst_n;
  assign count_after = fifo_count + {4'd0, push};

  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= !hold && !port_stop && (count_after <= 5'd14);
    end
  end

endmodule
