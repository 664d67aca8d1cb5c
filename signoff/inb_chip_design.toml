include = "signoff/inb_chip.limits.toml"
# the chip takes about an hour, so every tool gets twice its usual time
patience = 2

# a layout built in another folder is judged with -D build=FOLDER
[vars]
build = "build"

# the layout of a flow variant (base, or eco for the ECO) and the netlist of its synthesis
[files]
synth = "$build/$synth_dir/inb_chip.v"
def = "$build/flow/results/ihp-sg13g2/inb_chip/$variant/6_final.def"
gds = "$build/flow/results/ihp-sg13g2/inb_chip/$variant/inb_chip.gds"

# the kit's cells with its pads and bond pads, which the layout places around the core
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# Feed points of the six VDD and six VSS pads, written by scripts/supply_sources.py from the final DEF
# (make supply-sources). West and east pads feed at the nearest strap from the core ring to the pad rails,
# north and south pads at their own feed to the core ring.
[power]
# the steady 2.5 MS/s section that the workload run prints, not its configuration phase
from_ns = "power_from_ns"
to_ns = "power_to_ns"
sources.VDD = [["TopMetal2", 280.000, 1224.995], ["TopMetal2", 680.000, 2295.500], ["TopMetal2", 1680.000, 2295.500], ["TopMetal2", 2297.000, 1315.995], ["TopMetal2", 704.000, 281.500], ["TopMetal2", 1658.000, 281.500]]
sources.VSS = [["TopMetal2", 300.000, 1386.655], ["TopMetal2", 868.050, 2212.240], ["TopMetal2", 1869.750, 2212.240], ["TopMetal2", 2277.000, 1438.655], ["TopMetal2", 1113.750, 361.940], ["TopMetal2", 1964.250, 361.940]]

# release 1.2: the peak workload's power at the slow corner, 10% below release 1.1's 38.37 mW
[[goal]]
figure = "power_mw"
max = 34.5

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "$core_period" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]
vars = { CORE_PERIOD_NS = "$core_period" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Probes bound into the kit's SRAM model, which the design's bench may not hold. They find
# the macros of the flattened mutant build too. The workload run checks the context words that
# each block leaves in history, and the BIST runs hold one read bit of every macro at 1, then
# one at 0, so that each of the 24 comparator checks meets a fault.
[[extra_bench]]
top = "inb_tb"
files = ["tb/sram_fault.sv", "tb/context_probe.sv", "tb/inb_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload",
            "+test=bist_fault +bist_fault=hist_0-read1-31+hist_1-read1-26+hist_2-read1-21+hist_3-read1-16+hist_4-read1-17+hist_5-read1-6+hist_6-read1-1+hist_7-read1-28+wb_0-read1-24+wb_1-read1-19+ers-read1-2+coef-read1-63",
            "+test=bist_fault +bist_fault=hist_0-read0-0+hist_1-read0-5+hist_2-read0-10+hist_3-read0-15+hist_4-read0-20+hist_5-read0-25+hist_6-read0-30+hist_7-read0-3+wb_0-read0-7+wb_1-read0-12+ers-read0-30+coef-read0-40"]

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the scan chains are swapped in and stitched by the layout flow, and the text ties the scan outputs low"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# tester budgets of the scan and BIST pins, also held in shift mode
[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 10.0]

[[timing.port]]
name = "bist_*"
output_ns = [0.0, 1.0]

# in capture the tester moves a reset half a tester cycle from each edge, while the clocks are stopped
[[timing.port]]
name = "*_rst_n"
modes = ["capture"]
input_ns = [20.0, 20.0]

# the functional ports keep their budgets at the tester's clock, the ring's at half its period
[[timing.port]]
name = "smp_*"
modes = ["shift", "capture"]
input_ns = [2.0, 13.0]
output_ns = [0.0, 13.0]

[[timing.port]]
name = "mdm_*"
modes = ["shift", "capture"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "ring_*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# the board drives every input and loads every output pad
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 5000.0

[[timing.macro_pin]]
name = ["*/pad"]
reason = "the 16 mA output pads drive the 5 pF board load, above their Liberty limit of about 2.2 pF but inside their delay tables"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the last bit of one clock domain for the next in scan chain 1"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["bist_mode"]
reason = "the BIST request pin is asynchronous and enters the core through the two-stage inb_sync u_sync_bist_mode"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "if_rst_n", "ring_rst_n"]
to = ["u_core.u_xr_if.u_a_watch.stage", "u_core.u_xr_if.u_b_watch.stage", "u_core.u_xr_ring.u_a_watch.stage", "u_core.u_xr_ring.u_b_watch.stage"]
reason = "each crossing reset unit samples the other domain's raw reset as data through two stages of its own clock, so that its side is held on its own clock edge"

# in capture the resets bypass their synchronizers, so this entry comes first in that mode
[[crossing]]
scheme = "other"
from = ["core_rst_n", "if_rst_n", "ring_rst_n"]
modes = ["capture"]
reason = "in capture, test_mode takes each reset pin through its bypass straight to the flops' reset pins and to the crossing holds. The tester moves a reset only while the clocks are stopped, and the capture constraints time recovery, removal and the watch flops' data from half a tester cycle after one edge to half a cycle before the next"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "bist"]
reason = "the core reset asserts at once and is released through two-stage inb_reset_sync chains in the core domain and in both crossing reset units"

[[crossing]]
scheme = "reset"
from = ["if_rst_n"]
modes = ["func", "bist"]
reason = "the interface reset asserts at once and is released through two-stage inb_reset_sync chains in the interface domain and in the interface-core crossing reset unit"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func", "bist"]
reason = "the ring reset asserts at once and is released through two-stage inb_reset_sync chains in the ring domain and in the ring-core crossing reset unit"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_xr_if.a_stop_q", "u_core.u_xr_if.b_stop_q", "u_core.u_xr_ring.a_stop_q", "u_core.u_xr_ring.b_stop_q"]
reason = "each side of a crossing reset unit sees the other side's stop through two stages without reset before it clears its crossing registers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_smp_fifo.wr_gray", "u_core.u_smp_fifo.rd_gray", "u_core.u_fmt_tx.u_fifo.wr_gray", "u_core.u_fmt_tx.u_fifo.rd_gray"]
gated_by = ["u_core.u_xr_if.a_clear_q", "u_core.u_xr_if.b_clear_q"]
reason = "the Gray-coded pointers of the sample and symbol FIFOs pass two stages on the far side, and only the crossing clear of each side resets them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_smp_fifo.g_entry[*].data", "u_core.u_fmt_tx.u_fifo.g_entry[*].data"]
reason = "FIFO words are written on one side and read on the other only behind the synchronized write pointer, so a word is stable before the reader selects it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_cfg_ring.copy_request", "u_core.u_cfg_ring.commit_request", "u_core.u_cfg_ring.snapshot_ack", "u_core.u_cfg_ring.copy_ack", "u_core.u_cfg_ring.commit_ack", "u_core.u_cfg_ring.snapshot_request", "u_core.u_cfg_ring.recopy_request"]
gated_by = ["u_core.u_xr_ring.a_clear_q", "u_core.u_xr_ring.b_clear_q"]
reason = "the copy, commit, snapshot and recopy toggles between ring and core pass two stages on the far side, and only the crossing clear of each side resets them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_cfg_ring.config_shadow", "u_core.u_cfg_ring.coef_shadow", "u_core.u_cfg_ring.chan_shadow", "u_core.u_cfg_ring.snapshot"]
reason = "the ring's configuration and coefficient shadows and the core's status snapshot stay unchanged until the far side acknowledges the synchronized toggle that announced them"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.stopped", "u_core.u_mbist.fmt_stop"]
reason = "the BIST stop requests reach the sample port and the modem side of the formatter through two-stage inb_sync cells in the interface domain"

[[crossing]]
scheme = "other"
from = ["u_core.u_rst_core.released"]
to = ["u_core.u_smp_rx.smp_ready", "u_core.u_fmt_tx.mdm_valid"]
reason = "the core reset clears smp_ready and mdm_valid at once, because no port may accept a transfer while the core is in reset. Their release is harmless, since the interface side's crossing hold keeps both flip-flops' inputs low for longer"

# register arrays of hist_ctrl under other names
[[retimed]]
registers = ["u_core.u_hist_ctrl.half_state", "u_core.u_hist_ctrl.write_half", "u_core.u_hist_ctrl.write_word", "u_core.u_hist_ctrl.ctx_valid",
             "u_core.u_hist_ctrl.ctx_hold", "u_core.u_hist_ctrl.block_entry", "u_core.u_hist_ctrl.unsent_entry"]
reason = "synthesis names the elements of these unpacked arrays by their index (ctx_hold[0] is element 0, write_word[c][b]), while the RTL reader flattens each array into one vector with element 0 at the top and one flat index (its ctx_hold[0] is element 15). Equal names then pair different elements, and the arrays of vectors pair not at all. The equivalence proof of the placed netlist against the RTL covers these registers"
