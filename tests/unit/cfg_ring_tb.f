rtl/inb_sync.sv
rtl/inb_reset_sync.sv
rtl/inb_xreset.sv
rtl/cfg_ring.sv
tests/unit/cfg_ring_tb.sv
