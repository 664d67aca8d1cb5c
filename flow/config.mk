export DESIGN_NAME = inb_chip
export DESIGN_NICKNAME = inb_chip
export PLATFORM = ihp-sg13g2

export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE = constraints/flow.sdc

# macros and pads
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LOAD_ADDITIONAL_FILES = 0
# The router's extraction takes every layer of a pin for metal of the net, and priced the bond pad's
# 70 um plates on Metal2 to Metal5 at about 0.4 pF each, where sign-off counts no metal on a net
# without wires. The bond pad is read with its pin on TopMetal2 alone, where the bond lands (Makefile).
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/sg13g2_io.lef $(BONDPAD_LEF)
export ADDITIONAL_GDS += $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds
export ADDITIONAL_TYP_LIBS += $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib) \
  $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib

# pads are placed cells, never buffers
export DONT_USE_CELLS += sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# floorplan
export UTILIZATION = 52
# standard-cell area of a routed layout (the trial before run 016), which sizes the core for the finished layout
export FINAL_CELL_AREA = 916300
export MACRO_EDGE_MARGIN = 50
export MACRO_CHANNEL = 200
export MACRO_STACK_GAP = 10
export MACRO_ROW_GAP = 40
export BUFFER_ROW_X = 150
export MACRO_PIN_HALO = 10
export MACRO_HALO = 40
export PAD_RING_GAP = 20
export PRE_FLOORPLAN_TCL = flow/floorplan.tcl
export MAKE_TRACKS = flow/tracks.tcl
export FOOTPRINT_TCL = flow/pad_ring.tcl
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export TAPCELL_TCL = flow/rows.tcl
export POST_TAPCELL_TCL = flow/read_registers.tcl
export READ_REGISTER_ROWS = 4
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pdn_finish.tcl

# power grid
# The busy engine draws 36.4 mW at the slow corner with every SRAM access priced (make check-peak-power).
# The width model alone promised 17.3 mV at 60 mW where the layout measured about 0.5 mV per mW, so the
# figure stays at 60 and the straps are placed twice as densely
export PEAK_POWER_MW = 60
export SUPPLY_VOLTS = 1.08
export IR_DROP_PCT = 1.6
export EM_SHARE = 0.4

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = flow/place_checks.tcl
# the flow drops SDC_FILE before placement, and these checks read the constraints again
export PLACE_CHECK_SDC = $(SDC_FILE)
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export OR_SEED = 1

# clock trees
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = flow/clock_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/clock_finish.tcl
export SRAM_CLOCK_ADVANCE = 0.5
export EARLY_CLOCK_PORTS = bist_done bist_fail
export PORT_CLOCK_ADVANCE = 0.4
export LAYOUT_SDC = $(SDC_FILE)

# repair
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.0
# the router's estimates left one register 2% over its capacitance limit after extraction
export CAP_MARGIN = 10
export SLEW_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = flow/route_layers.tcl
export POST_DETAIL_ROUTE_TCL = flow/route_finish.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
