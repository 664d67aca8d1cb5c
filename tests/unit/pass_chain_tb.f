--timescale 1ns/1ps
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/inb_clock_gate.sv
rtl/fse_eq.sv
rtl/slicer.sv
rtl/recon.sv
tests/unit/pass_chain_tb.sv
