--timescale 1ns/1ps
rtl/inb_sync.sv
rtl/inb_reset_sync.sv
rtl/inb_xreset.sv
rtl/smp_fifo.sv
rtl/fmt_tx.sv
tests/unit/fmt_tx_tb.sv
