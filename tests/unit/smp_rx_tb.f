--timescale 1ns/1ps
rtl/inb_sync.sv
rtl/inb_reset_sync.sv
rtl/inb_xreset.sv
rtl/smp_rx.sv
rtl/smp_fifo.sv
tests/unit/smp_rx_tb.sv
