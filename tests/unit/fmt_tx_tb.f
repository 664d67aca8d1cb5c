--timescale 1ns/1ps
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/inb_clock_gate.sv
rtl/inb_test_mux.sv
rtl/inb_sync.sv
rtl/inb_reset_sync.sv
rtl/inb_xreset.sv
rtl/smp_fifo.sv
rtl/fmt_tx.sv
tests/unit/fmt_tx_tb.sv
