module mbist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_mode,
  input  logic         eng_idle,
  input  logic         fmt_idle,
  output logic         intake_stop,
  output logic         take_stop,
  output logic         fmt_stop,
  output logic         port_stop,
  output logic         func_off,
  output logic [11:0]  bist_en,
  output logic [11:0]  bist_men,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic [8:0]   bist_addr,
  output logic [63:0]  bist_din,
  input  logic [255:0] hist_dout,
  input  logic [31:0]  wb0_dout,
  input  logic [31:0]  wb1_dout,
  input  logic [31:0]  ers_dout,
  input  logic [63:0]  coef_dout,
  output logic         bist_done,
  output logic         bist_fail,
  output logic [2:0]   bist_group
);

  typedef enum logic [3:0] {
    IDLE,
    DRAIN,
    FLUSH,
    OFF,
    PRE,
    RISE,
    MARCH,
    POST,
    FALL,
    FINISH,
    DONE
  } phase_t;

  phase_t phase;
  logic bist_mode_seen;
  logic stopped;
  logic [2:0] group;
  logic [2:0] element;
  logic second;
  logic [8:0] address;

  logic [11:0] member;
  logic [11:0] in_range;
  logic enabled;
  logic marching;
  logic descending;
  logic writing;
  logic step;
  logic last_address;
  logic element_end;
  logic data_bit;
  logic data_pin;

  logic [11:0] check_first;
  logic [11:0] check_second;
  logic expect_first;
  logic expect_second;
  logic [11:0] mismatch;
  logic [11:0] mismatch_now;

  // macros of the current group
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      member[i] = group == 3'(i);
    end
    for (int j = 0; j < 4; j++) begin
      member[8 + j] = group == 3'(j);
    end
  end

  // the smaller macros sit out the addresses they do not have
  assign in_range[7:0] = '1;
  assign in_range[10:8] = {3{!address[8]}};
  assign in_range[11] = address[8:6] == 3'd0;

  // march element decode
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 down r0. The second cycle at an address is the write.
  assign enabled = phase == RISE || phase == MARCH || phase == POST;
  assign marching = phase == MARCH;
  assign descending = element >= 3'd3;
  assign writing = element == 3'd0 || second;
  assign step = writing || element == 3'd5;
  assign last_address = descending ? address == 9'd0 : address == 9'd511;
  assign element_end = step && last_address;

  // write data, or the expected read data
  assign data_bit = element[0] ^ !writing;

  // sequencer
  // The sequencer and the result clear at an edge, not at once, because the
  // FIFO pop reads stopped and the status snapshot reads the result.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      bist_mode_seen <= 1'b0;
      stopped <= 1'b0;
      fmt_stop <= 1'b0;
      func_off <= 1'b0;
      group <= '0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
      bist_done <= 1'b0;
    end else begin
      bist_mode_seen <= bist_mode;
      case (phase)
        IDLE: begin
          if (bist_mode && !bist_mode_seen) begin
            phase <= DRAIN;
            stopped <= 1'b1;
          end
        end

        // Idle flags are sampled no earlier than the second cycle after the
        // stop, so a unit that reports idle one cycle late is still seen busy.
        DRAIN: begin
          second <= 1'b1;
          if (second && eng_idle) begin
            phase <= FLUSH;
            fmt_stop <= 1'b1;
            second <= 1'b0;
          end
        end

        FLUSH: begin
          second <= 1'b1;
          if (second && fmt_idle) begin
            phase <= OFF;
            func_off <= 1'b1;
            second <= 1'b0;
          end
        end

        OFF: begin
          phase <= PRE;
        end

        PRE: begin
          phase <= RISE;
        end

        RISE: begin
          phase <= MARCH;
        end

        MARCH: begin
          if (element_end) begin
            if (element == 3'd5) begin
              phase <= POST;
              element <= '0;
            end else begin
              element <= element + 1'b1;
            end
          end
          second <= !step;
          // the address stays put where the direction turns and after the last element
          if (step && !(element_end && (element == 3'd2 || element == 3'd5))) begin
            if (descending) begin
              address <= address - 1'b1;
            end else begin
              address <= address + 1'b1;
            end
          end
        end

        POST: begin
          phase <= FALL;
        end

        FALL: begin
          if (group == 3'd7) begin
            phase <= FINISH;
          end else begin
            phase <= PRE;
            group <= group + 1'b1;
          end
        end

        FINISH: begin
          if (check_second == '0) begin
            phase <= DONE;
            bist_done <= 1'b1;
          end
        end

        // done, until reset
        default: begin
        end
      endcase
    end
  end

  assign intake_stop = stopped;
  assign take_stop = stopped;
  assign port_stop = stopped;

  // macro pins, one cycle behind the sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= '0;
      bist_men <= '0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      data_pin <= 1'b0;
    end else begin
      bist_en <= member & {12{enabled}};
      bist_men <= member & in_range & {12{marching}};
      bist_wen <= marching && writing;
      bist_ren <= marching && !writing;
      bist_addr <= address;
      data_pin <= data_bit;
    end
  end

  assign bist_din = {64{data_pin}};

  // read check, two cycles behind the pins
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      mismatch_now[i] = expect_second ? !(&hist_dout[32*i +: 32]) : |hist_dout[32*i +: 32];
    end
    mismatch_now[8] = expect_second ? !(&wb0_dout) : |wb0_dout;
    mismatch_now[9] = expect_second ? !(&wb1_dout) : |wb1_dout;
    mismatch_now[10] = expect_second ? !(&ers_dout) : |ers_dout;
    mismatch_now[11] = expect_second ? !(&coef_dout) : |coef_dout;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_first <= '0;
      check_second <= '0;
      expect_first <= 1'b0;
      expect_second <= 1'b0;
      mismatch <= '0;
    end else begin
      check_first <= bist_men & {12{bist_ren}};
      check_second <= check_first;
      expect_first <= data_pin;
      expect_second <= expect_first;
      mismatch <= check_second & mismatch_now;
    end
  end

  // result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
      bist_group <= '0;
    end else if (!bist_fail && mismatch != '0) begin
      bist_fail <= 1'b1;
      bist_group[0] <= mismatch[1] || mismatch[3] || mismatch[5] || mismatch[7] || mismatch[9] || mismatch[11];
      bist_group[1] <= mismatch[2] || mismatch[3] || mismatch[6] || mismatch[7] || mismatch[10] || mismatch[11];
      bist_group[2] <= mismatch[4] || mismatch[5] || mismatch[6] || mismatch[7];
    end
  end

endmodule
