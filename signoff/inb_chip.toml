include = "signoff/inb_chip.limits.toml"
design = "design.json"
# the chip takes about an hour, so every tool gets twice its usual time
patience = 2

[files]
synth = "build/synth/inb_chip.v"
def = "build/flow/results/ihp-sg13g2/inb_chip/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/inb_chip/base/inb_chip.gds"

# the kit's cells with its pads and bond pads, which the layout places around the core
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
       "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# work in progress: the extra rules are left out until the main deck passes
[decks]
extra_rules = false

# Feed points of the six VDD and six VSS pads, written by scripts/supply_sources.py from the final DEF
# (make supply-sources). North and south pads reach the grid through the pad ring's rails, so they feed
# at the nearest strap that enters the pad ring, and the drop along those rails is not counted.
[power]
sources.VDD = [["TopMetal2", 280.000, 1233.995], ["TopMetal2", 280.000, 2178.995], ["TopMetal2", 2309.000, 2179.995], ["TopMetal2", 2309.000, 1315.995], ["TopMetal2", 280.000, 364.365], ["TopMetal2", 2309.000, 364.375]]
sources.VSS = [["TopMetal2", 300.000, 1397.655], ["TopMetal2", 300.000, 2205.655], ["TopMetal2", 2289.000, 2206.655], ["TopMetal2", 2289.000, 1438.655], ["TopMetal2", 300.000, 387.655], ["TopMetal2", 2289.000, 382.655]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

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

# the functional ports keep their budgets while the clocks shift, the ring's at half its period
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [2.0, 13.0]
output_ns = [0.0, 13.0]

[[timing.port]]
name = "mdm_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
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
