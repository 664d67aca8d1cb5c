`timescale 1ns/1ps

module power_window;

  real from_ns = 0.0;
  real length_ns = 10000.0;
  string file_name = "activity.vcd";
  real started;

  initial begin
    void'($value$plusargs("window_from_ns=%f", from_ns));
    void'($value$plusargs("window_ns=%f", length_ns));
    void'($value$plusargs("window_file=%s", file_name));
    // a window in the BIST run counts from the rise of bist_mode, which the run places itself
    if ($test$plusargs("window_after_bist")) wait (inb_tb.bist_mode === 1'b1);
    #(from_ns);
    started = $realtime;
    $dumpfile(file_name);
    $dumpvars(0, inb_tb.dut);
    #(length_ns);
    $dumpoff;
    $dumpflush;
    $display("WINDOW %0.1f %0.1f", started, $realtime);
  end

endmodule
