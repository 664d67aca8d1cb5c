--timescale 1ns/1ps
rtl/blanker.sv
tests/unit/blanker_tb.sv
