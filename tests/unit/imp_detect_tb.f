--timescale 1ns/1ps
rtl/imp_detect.sv
tests/unit/imp_detect_tb.sv
