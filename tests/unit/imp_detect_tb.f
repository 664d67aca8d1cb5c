--timescale 1ns/1ps
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/inb_clock_gate.sv
rtl/imp_detect.sv
tests/unit/imp_detect_tb.sv
