--timescale 1ns/1ps
rtl/fse_eq.sv
rtl/slicer.sv
rtl/recon.sv
tests/unit/pass_chain_tb.sv
