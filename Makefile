include tools/tools.mk

BUILD ?= build
DESIGN_JSON ?= design.json
THREADS ?= 4
PYTHON ?= python3

SYNTH_DIR = $(BUILD)/synth
FLOW_DIR = $(BUILD)/flow
NETLIST = $(SYNTH_DIR)/inb_chip.v
RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# kit views
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export THREADS
export TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export IO_LEF = $(PLATFORM_DIR)/lef/sg13g2_io.lef
export MACRO_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export SLOW_CELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SLOW_IO_LIB = $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
export SLOW_MACRO_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# layout flow
FLOW_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/inb_chip/base
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(FLOW_DIR) SYNTH_NETLIST=$(NETLIST) OPENROAD_EXE=$(ROUTER) NUM_CORES=$(THREADS)
STAGE_DEFS = 2_1_floorplan 2_2_floorplan_macro 2_4_floorplan_pdn 3_1_place_gp_skip_io 3_3_place_gp
PLACED_DEF = $(FLOW_RESULTS)/3_3_place_gp.def

.PHONY: synth cells floorplan place early check-floorplan check-floorplan-fails clean-flow

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl $(DESIGN_JSON)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) $@ constraints/func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; false)
	tail -5 $(SYNTH_DIR)/synth.log

cells: $(NETLIST)
	$(PYTHON) scripts/cell_count.py $(NETLIST) > $(SYNTH_DIR)/cells.txt
	cat $(SYNTH_DIR)/cells.txt

floorplan: $(NETLIST)
	$(FLOW) floorplan
	$(MAKE) --no-print-directory $(foreach stage,2_1_floorplan 2_2_floorplan_macro 2_4_floorplan_pdn,$(FLOW_RESULTS)/$(stage).def)

place: $(NETLIST)
	$(FLOW) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory $(foreach stage,$(STAGE_DEFS),$(FLOW_RESULTS)/$(stage).def)

$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	STAGE_DB=$< STAGE_DEF=$@ $(ROUTER) -exit -no_init -threads $(THREADS) flow/write_def.tcl > $@.log 2>&1 || (tail $@.log; false)

early:
	signoff run signoff/inb_chip.toml --early $(PLACED_DEF) --out $(BUILD)/signoff/early

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) flow/config.mk

check-floorplan-fails:
	! FLOORPLAN_CHECK_UTILIZATION=60 $(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) flow/config.mk

clean-flow:
	rm -rf $(FLOW_DIR)
