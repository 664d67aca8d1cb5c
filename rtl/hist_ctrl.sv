module hist_ctrl (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic fifo_valid,
  input  logic [27:0] fifo_data,
  output logic fifo_pop,
  input  logic intake_stop,
  output logic orphan_inc,
  output logic blk_avail,
  output logic [2:0] blk_chan,
  output logic blk_half,
  output logic blk_ctx_valid,
  input  logic blk_take,
  input  logic blk_ctx_read,
  input  logic blk_done,
  input  logic blk_drop,
  output logic [7:0] hist_wr_soon,
  input  logic eng_req,
  input  logic [2:0] eng_chan,
  input  logic eng_we,
  input  logic [8:0] eng_addr,
  input  logic [31:0] eng_wdata,
  output logic [31:0] eng_rdata,
  output logic tx_avail,
  output logic [2:0] tx_chan,
  output logic tx_half,
  input  logic tx_req,
  input  logic [6:0] tx_addr,
  output logic tx_gnt,
  output logic [31:0] tx_rdata,
  input  logic tx_done,
  output logic [7:0] hist_men,
  output logic [7:0] hist_wen,
  output logic [7:0] hist_ren,
  output logic [71:0] hist_addr,
  output logic [255:0] hist_din,
  input  logic [255:0] hist_dout
);

  typedef enum logic [1:0] {
    FREE,
    QUEUED,
    BUSY,
    UNSENT
  } half_state_t;

  half_state_t half_state [16];
  logic write_half [8];
  logic [7:0] write_word [8];
  logic ctx_valid [8];
  logic ctx_hold [16];
  logic [3:0] block_entry [16];
  logic [4:0] block_head;
  logic [4:0] block_tail;
  logic [3:0] unsent_entry [16];
  logic [4:0] unsent_head;
  logic [4:0] unsent_tail;
  logic [2:0] work_chan;
  logic work_half;
  logic [3:0] work_index;
  logic [3:0] context_index;
  logic [3:0] tx_index;

  logic head_orphan;
  logic [2:0] head_chan;
  logic head_half;
  logic [7:0] head_word;
  logic [3:0] head_index;
  logic head_writable;
  logic write_start;
  logic block_full;

  logic write_valid;
  logic [2:0] write_chan;
  logic [8:0] write_addr;
  logic [23:0] write_data;
  logic [2:0] eng_chan_1;
  logic [2:0] eng_chan_2;
  logic [2:0] tx_chan_1;
  logic [2:0] tx_chan_2;
  logic [7:0] write_hit;
  logic [7:0] engine_hit;
  logic [7:0] format_hit;

  // fifo head
  // Words 240 to 255 of a half wait while they still hold the context that
  // the channel's next block has not read.
  assign head_orphan = fifo_data[27];
  assign head_chan = fifo_data[26:24];
  assign head_half = write_half[head_chan];
  assign head_word = write_word[head_chan];
  assign head_index = {head_chan, head_half};
  assign head_writable = (half_state[head_index] == FREE) && !((head_word[7:4] == 4'hf) && ctx_hold[head_index]);
  assign fifo_pop = fifo_valid && !intake_stop && (head_orphan || head_writable);
  assign write_start = fifo_pop && !head_orphan;
  assign block_full = write_start && (head_word == 8'hff);
  assign hist_wr_soon = write_start ? 8'(1 << head_chan) : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      orphan_inc <= 1'b0;
    end else begin
      orphan_inc <= fifo_pop && head_orphan;
    end
  end

  // write pointers
  // The pop of the sample FIFO reads these, the half states, the context
  // holds and the BIST stop. All of them clear at an edge, not at once, so
  // that a core reset cannot reach the FIFO's read pointer flops on different
  // sides of one edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        write_half[c] <= 1'b0;
        write_word[c] <= 8'd0;
      end
    end else if (write_start) begin
      write_word[head_chan] <= head_word + 1'b1;
      write_half[head_chan] <= head_half ^ block_full;
    end
  end

  // fifo write, one cycle after the pop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_start;
    end
  end

  always_ff @(posedge clk) begin
    write_chan <= head_chan;
    write_addr <= {head_half, head_word};
    write_data <= fifo_data[23:0];
  end

  // block in work
  assign work_index = {work_chan, work_half};
  assign context_index = {work_chan, !work_half};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_chan <= 3'd0;
      work_half <= 1'b0;
    end else if (blk_take) begin
      work_chan <= blk_chan;
      work_half <= blk_half;
    end
  end

  // half states
  assign tx_index = {tx_chan, tx_half};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        half_state[i] <= FREE;
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        case (half_state[i])
          FREE: begin
            if (block_full && (head_index == 4'(i))) begin
              half_state[i] <= QUEUED;
            end
          end
          QUEUED: begin
            if (blk_take && ({blk_chan, blk_half} == 4'(i))) begin
              half_state[i] <= BUSY;
            end
          end
          BUSY: begin
            if (blk_done && (work_index == 4'(i))) begin
              half_state[i] <= UNSENT;
            end else if (blk_drop && (work_index == 4'(i))) begin
              half_state[i] <= FREE;
            end
          end
          UNSENT: begin
            if (tx_done && (tx_index == 4'(i))) begin
              half_state[i] <= FREE;
            end
          end
        endcase
      end
    end
  end

  // contexts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 8; c++) begin
        ctx_valid[c] <= 1'b0;
      end
      for (int i = 0; i < 16; i++) begin
        ctx_hold[i] <= 1'b0;
      end
    end else begin
      if (blk_done) begin
        ctx_valid[work_chan] <= 1'b1;
        ctx_hold[work_index] <= 1'b1;
      end
      if (blk_drop) begin
        ctx_valid[work_chan] <= 1'b0;
      end
      if (blk_ctx_read || blk_drop) begin
        ctx_hold[context_index] <= 1'b0;
      end
    end
  end

  // block queue, in order of completion
  assign blk_avail = block_head != block_tail;
  assign {blk_chan, blk_half} = block_entry[block_head[3:0]];
  assign blk_ctx_valid = ctx_valid[blk_chan];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_head <= 5'd0;
      block_tail <= 5'd0;
    end else begin
      if (block_full) begin
        block_tail <= block_tail + 1'b1;
      end
      if (blk_take) begin
        block_head <= block_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_full) begin
      block_entry[block_tail[3:0]] <= head_index;
    end
  end

  // unsent queue, in order of processing
  assign tx_avail = unsent_head != unsent_tail;
  assign {tx_chan, tx_half} = unsent_entry[unsent_head[3:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unsent_head <= 5'd0;
      unsent_tail <= 5'd0;
    end else begin
      if (blk_done) begin
        unsent_tail <= unsent_tail + 1'b1;
      end
      if (tx_done) begin
        unsent_head <= unsent_head + 1'b1;
      end
    end
  end

  logic unsent_clk;

  inb_clock_gate u_unsent_gate (
    .clk       (clk),
    .en        (blk_done),
    .scan_en   (scan_en),
    .gclk      (unsent_clk)
  );

  always_ff @(posedge unsent_clk) begin
    unsent_entry[unsent_tail[3:0]] <= work_index;
  end

  // port of each macro: fifo write, then engine, then formatter
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      write_hit[c] = write_valid && (write_chan == 3'(c));
      engine_hit[c] = eng_req && (eng_chan == 3'(c));
      format_hit[c] = tx_req && (tx_chan == 3'(c));
      hist_men[c] = write_hit[c] || engine_hit[c] || format_hit[c];
      hist_wen[c] = write_hit[c] || (engine_hit[c] && eng_we);
      hist_ren[c] = !write_hit[c] && (engine_hit[c] ? !eng_we : format_hit[c]);
      if (write_hit[c]) begin
        hist_addr[9*c +: 9] = write_addr;
      end else if (engine_hit[c]) begin
        hist_addr[9*c +: 9] = eng_addr;
      end else begin
        hist_addr[9*c +: 9] = {tx_half, 1'b0, tx_addr};
      end
      hist_din[32*c +: 32] = write_hit[c] ? {8'd0, write_data} : eng_wdata;
    end
  end

  assign tx_gnt = tx_req && !write_hit[tx_chan] && !engine_hit[tx_chan];

  // read data, two cycles after the access
  always_ff @(posedge clk) begin
    eng_chan_1 <= eng_chan;
    eng_chan_2 <= eng_chan_1;
    tx_chan_1 <= tx_chan;
    tx_chan_2 <= tx_chan_1;
  end

  assign eng_rdata = hist_dout[32*eng_chan_2 +: 32];
  assign tx_rdata = hist_dout[32*tx_chan_2 +: 32];

  // the engine keeps off a macro in the cycle of its fifo write
  property engine_avoids_write;
    @(posedge clk) eng_req |-> !write_hit[eng_chan];
  endproperty

  assert property (engine_avoids_write);

endmodule
