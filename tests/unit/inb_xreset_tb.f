--timescale 1ns/1ps
rtl/inb_sync.sv
rtl/inb_reset_sync.sv
rtl/inb_xreset.sv
tests/unit/inb_xreset_tb.sv
