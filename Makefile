include tools/tools.mk

BUILD ?= build
THREADS ?= 4
PYTHON ?= python3

# Speed grades, each with its core period, design file, sign-off configuration and run. The layout is built
# once at the faster grade's clock and signed off at both. The constraints take the core period from
# CORE_PERIOD_NS, and checks that depend on it run for GRADE.
GRADES = 118 135
GRADE ?= 118
LAYOUT_GRADE = 135
PERIOD_118 = 8.474
PERIOD_135 = 7.407
DESIGN_JSON_118 = design.json
DESIGN_JSON_135 = design_135.json
SIGNOFF_CONFIG_118 = signoff/inb_chip.toml
SIGNOFF_CONFIG_135 = signoff/inb_chip_135.toml
SIGNOFF_RUN_118 = $(BUILD)/signoff/full
SIGNOFF_RUN_135 = $(BUILD)/signoff/full_135
export CORE_PERIOD_NS = $(PERIOD_$(GRADE))
DESIGN_JSON = $(DESIGN_JSON_$(GRADE))
SIGNOFF_RUN = $(SIGNOFF_RUN_$(GRADE))
GRADE_SUFFIX = $(if $(filter $(GRADE),118),,_$(GRADE))
LAYOUT_PERIOD = CORE_PERIOD_NS=$(PERIOD_$(LAYOUT_GRADE))

SYNTH_DIR = $(BUILD)/synth
FLOW_DIR = $(BUILD)/flow
NETLIST = $(SYNTH_DIR)/inb_chip.v
export SYNTH_STAGES = $(SYNTH_DIR)/stages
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
FLOW_THREADS = 8
# a saved stage is reused until the netlist changes, because the flow takes the netlist as always new
FLOW_KEEP = $(if $(shell test -f $(FLOW_RESULTS)/1_2_yosys.v && test ! $(NETLIST) -nt $(FLOW_RESULTS)/1_2_yosys.v && echo keep), \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc)
FLOW = $(LAYOUT_PERIOD) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk $(FLOW_KEEP) \
  WORK_HOME=$(FLOW_DIR) SYNTH_NETLIST=$(NETLIST) OPENROAD_EXE=$(ROUTER) NUM_CORES=$(FLOW_THREADS) BONDPAD_LEF=$(BONDPAD_LEF)
STAGE_DEFS = 2_1_floorplan 2_2_floorplan_macro 2_4_floorplan_pdn 3_1_place_gp_skip_io 3_3_place_gp
PLACED_DEF = $(FLOW_RESULTS)/3_3_place_gp.def

# bond pad pinned on TopMetal2 alone, its lower plates left as the kit's obstructions
BONDPAD_LEF = $(FLOW_DIR)/bondpad_70x70.lef
$(BONDPAD_LEF): $(PLATFORM_DIR)/lef/bondpad_70x70.lef
	mkdir -p $(@D)
	awk '/^ *PIN pad/ {pin = 1} pin && /LAYER/ {keep = /LAYER TopMetal2 /} !(pin && !keep && /LAYER|RECT/) {print} /^ *END pad/ {pin = 0}' $< > $@.new
	test "$$(awk '/^ *PIN pad/,/^ *END pad/' $@.new | grep -c 'LAYER TopMetal2 ')" = 1 \
	  && test "$$(awk '/^ *PIN pad/,/^ *END pad/' $@.new | grep -c 'LAYER')" = 1 \
	  || (echo "bond pad pin of $< is not one TopMetal2 shape in $@.new"; false)
	mv $@.new $@

.PHONY: synth cells floorplan check-grid place cts route final gds handoff supply-sources picture early check-floorplan check-floorplan-fails clean-flow

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl $(DESIGN_JSON)
	rm -rf $(SYNTH_STAGES)
	mkdir -p $(SYNTH_DIR)
	$(LAYOUT_PERIOD) $(SYNTHESIZE) $@ constraints/func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; false)
	tail -5 $(SYNTH_DIR)/synth.log

cells: $(NETLIST)
	$(PYTHON) scripts/cell_count.py $(NETLIST) > $(SYNTH_DIR)/cells.txt
	cat $(SYNTH_DIR)/cells.txt

floorplan: $(NETLIST) $(BONDPAD_LEF)
	$(FLOW) floorplan
	$(MAKE) --no-print-directory $(foreach stage,2_1_floorplan 2_2_floorplan_macro 2_4_floorplan_pdn,$(FLOW_RESULTS)/$(stage).def)
	$(MAKE) --no-print-directory check-grid

# TopMetal2 spacing of the supply grid as soon as it is built
GRID_LEFS = $(TECH_LEF) $(CELL_LEF) $(IO_LEF) $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(MACRO_LEFS)
check-grid:
	$(KLAYOUT_PYTHON) scripts/check_tm2.py $(FLOW_RESULTS)/2_4_floorplan_pdn.def $(addprefix --lef ,$(GRID_LEFS)) \
	  --layer-map $(PLATFORM_DIR)/sg13g2.map

place: $(NETLIST) $(BONDPAD_LEF)
	$(FLOW) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory $(foreach stage,$(STAGE_DEFS),$(FLOW_RESULTS)/$(stage).def)

cts: $(NETLIST) $(BONDPAD_LEF)
	$(FLOW) $(FLOW_RESULTS)/4_cts.odb
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/4_cts.def

route: $(NETLIST) $(BONDPAD_LEF)
	$(FLOW) $(FLOW_RESULTS)/5_route.odb
	$(MAKE) --no-print-directory $(FLOW_RESULTS)/5_route.def

# the final database and DEF, without the stream
final: $(NETLIST) $(BONDPAD_LEF)
	$(FLOW) $(FLOW_RESULTS)/6_final.def

# the flow's stream, with pins on drawing layers, then the kit's seal ring, own fill tiles and the kit's metal fill
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
CHIP_GDS = $(FLOW_RESULTS)/inb_chip.gds

# a results folder's 6_final.gds and .def to its inb_chip.gds
define CHIP_STREAM
	klayout -zz -rd source=$(1)/6_final.gds -rd target=$(1)/6_pins.gds -r flow/gds_pins.py
	die=$$(awk '/^DIEAREA/ {print $$7 / 1000.0; exit}' $(1)/6_final.def); \
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(1)/6_pins.gds \
	  -rd width=$$die -rd height=$$die -rd output=$(1)/6_sealed.gds
	klayout -zz -rd source=$(1)/6_sealed.gds -rd target=$(1)/6_tiled.gds -r flow/gds_fill.py
	$(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(1)/inb_chip.gds -rd no_activ $(1)/6_tiled.gds
endef

gds: $(NETLIST) $(BONDPAD_LEF)
	$(FLOW) $(FLOW_RESULTS)/6_final.gds
	$(call CHIP_STREAM,$(FLOW_RESULTS))

# hand-off views of the signed-off chip, each corner's timing model from a session of its own
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_SIGNOFF = $(SIGNOFF_RUN_118)
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift bist capture
# the 135 MHz grade's functional and BIST constraints, beside the 118 MHz grade's
HANDOFF_GRADE_MODES = func_135 bist_135
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_typ = typ_1p20V_25C
SIGNOFF_CORNER_fast = fast_1p32V_m40C
SRAM_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_$(1).lib)
HANDOFF_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(call SRAM_LIBS,slow_1p08V_125C)
HANDOFF_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(call SRAM_LIBS,typ_1p20V_25C)
HANDOFF_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(call SRAM_LIBS,fast_1p32V_m55C)
# a timing session on a sign-off run's layout and extraction: corner (slow, typ, fast), run folder, constraints
SIGNOFF_SESSION = SESSION_LIBS="$(HANDOFF_LIBS_$(1))" SESSION_CORNER=$(SIGNOFF_CORNER_$(1)) SESSION_SIGNOFF=$(2) \
  SESSION_SDC=$(3) openroad -exit -no_init -threads $(THREADS)
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/inb_chip,.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES) $(HANDOFF_GRADE_MODES),_$(mode).sdc) _chains.txt)
HANDOFF = HANDOFF_DB=$(FLOW_RESULTS)/6_final.odb HANDOFF_SDC=constraints/func.sdc HANDOFF_DIR=$(HANDOFF_DIR) \
  $(ROUTER) -exit -no_init -threads $(THREADS) flow/handoff.tcl

.PHONY: handoff check-handoff check-handoff-fails

handoff: $(HANDOFF_VIEWS)
	$(MAKE) --no-print-directory check-handoff

# the layout that sign-off judged, so the views wait for its run
$(HANDOFF_DIR)/inb_chip.gds: $(CHIP_GDS) $(HANDOFF_SIGNOFF)/report.json
	mkdir -p $(HANDOFF_DIR)
	cp $(CHIP_GDS) $@

$(HANDOFF_DIR)/inb_chip.lef $(HANDOFF_DIR)/inb_chip.v &: $(FLOW_RESULTS)/6_final.odb $(HANDOFF_SIGNOFF)/report.json flow/handoff.tcl
	mkdir -p $(HANDOFF_DIR)
	HANDOFF_CORNER= HANDOFF_LIBS="$(HANDOFF_LIBS_typ)" $(HANDOFF) > $(HANDOFF_DIR)/views.log 2>&1 || (tail $(HANDOFF_DIR)/views.log; false)

# the chains as stitched in the routed database, read back from the netlist by check-handoff
$(HANDOFF_DIR)/inb_chip_chains.txt: $(FLOW_RESULTS)/6_final.odb $(HANDOFF_SIGNOFF)/report.json flow/scan_chains.tcl flow/scan_common.tcl
	mkdir -p $(HANDOFF_DIR)
	CHAINS_DB=$< CHAINS_FILE=$@ $(ROUTER) -exit -no_init -threads $(THREADS) flow/scan_chains.tcl > $(HANDOFF_DIR)/chains.log 2>&1 \
	  || (tail $(HANDOFF_DIR)/chains.log; false)

$(HANDOFF_DIR)/inb_chip_%.spef: $(HANDOFF_SIGNOFF)/report.json
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$*).spef $@

$(HANDOFF_DIR)/inb_chip_%.lib: $(HANDOFF_DIR)/inb_chip_%.spef $(FLOW_RESULTS)/6_final.odb flow/handoff.tcl constraints/func.sdc
	HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_SPEF=$< $(HANDOFF) > $(HANDOFF_DIR)/$*.log 2>&1 \
	  || (tail $(HANDOFF_DIR)/$*.log; false)

$(HANDOFF_DIR)/inb_chip_%.sdc: constraints/%.sdc $(wildcard constraints/*.sdc) scripts/inline_sdc.tcl
	mkdir -p $(HANDOFF_DIR)
	CORE_PERIOD_NS=$(PERIOD_118) tclsh scripts/inline_sdc.tcl $< $@

$(HANDOFF_DIR)/inb_chip_%_135.sdc: constraints/%.sdc $(wildcard constraints/*.sdc) scripts/inline_sdc.tcl
	mkdir -p $(HANDOFF_DIR)
	CORE_PERIOD_NS=$(PERIOD_135) tclsh scripts/inline_sdc.tcl $< $@

# each view read back once, by the tools of chip integration, against the final DEF and the sign-off run
HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py --def $(FINAL_DEF) --signoff $(HANDOFF_SIGNOFF) --tech-lef $(TECH_LEF) \
  --klayout-python $(KLAYOUT_PYTHON) $(addprefix --mode ,$(HANDOFF_MODES) $(HANDOFF_GRADE_MODES)) \
  $(foreach mode,func bist,--core-period $(mode)=$(PERIOD_118) --core-period $(mode)_135=$(PERIOD_135)) $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(SIGNOFF_CORNER_$(corner)) '$(HANDOFF_LIBS_$(corner))')

check-handoff:
	$(HANDOFF_CHECK) --views $(HANDOFF_DIR) --out $(HANDOFF_DIR)/check

# a LEF with smp_ready moved by 10 um and core_clk as a signal pin must fail, and so must the slow corner's Liberty
# handed off as the fast one, a netlist with a supply bond pad tied to a constant, and a chain list with two
# adjacent flops of chain 0 swapped and a core flop of chain 1 listed on if_clk
HANDOFF_BAD = $(BUILD)/handoff_bad
HANDOFF_BAD_CASES = pin corner pads chains
check-handoff-fails:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(addprefix $(HANDOFF_BAD)/,$(HANDOFF_BAD_CASES))
	for view in $(notdir $(HANDOFF_VIEWS)); do \
	  for case in $(HANDOFF_BAD_CASES); do ln -s $(abspath $(HANDOFF_DIR))/$$view $(HANDOFF_BAD)/$$case/$$view; done; \
	done
	rm $(HANDOFF_BAD)/pin/inb_chip.lef $(HANDOFF_BAD)/corner/inb_chip_fast.lib $(HANDOFF_BAD)/pads/inb_chip.v \
	  $(HANDOFF_BAD)/chains/inb_chip_chains.txt
	awk '/^  PIN (smp_ready|core_clk)$$/ {pin = $$2} /^  END (smp_ready|core_clk)$$/ {pin = ""} \
	  pin == "smp_ready" && $$1 == "RECT" {$$3 += 10; $$5 += 10} pin == "core_clk" && $$1 == "USE" {$$2 = "SIGNAL"} {print}' \
	  $(HANDOFF_DIR)/inb_chip.lef > $(HANDOFF_BAD)/pin/inb_chip.lef
	cp $(HANDOFF_DIR)/inb_chip_slow.lib $(HANDOFF_BAD)/corner/inb_chip_fast.lib
	awk '/^endmodule/ {print " bondpad_70x70 IO_BOND_u_pad_vdd_0 (.pad(1'"'"'b1));"} {print}' \
	  $(HANDOFF_DIR)/inb_chip.v > $(HANDOFF_BAD)/pads/inb_chip.v
	! $(HANDOFF_CHECK) --views $(HANDOFF_BAD)/pin --only lef --out $(HANDOFF_BAD)/pin/check > $(HANDOFF_BAD)/pin.log 2>&1
	grep "FAIL lef pin smp_ready" $(HANDOFF_BAD)/pin.log
	grep "FAIL lef clock_pins" $(HANDOFF_BAD)/pin.log
	! $(HANDOFF_CHECK) --views $(HANDOFF_BAD)/corner --only liberty --out $(HANDOFF_BAD)/corner/check > $(HANDOFF_BAD)/corner.log 2>&1
	grep "FAIL liberty fast" $(HANDOFF_BAD)/corner.log
	grep "FAIL liberty fast/iovdd" $(HANDOFF_BAD)/corner.log
	! $(HANDOFF_CHECK) --views $(HANDOFF_BAD)/pads --only netlist --out $(HANDOFF_BAD)/pads/check > $(HANDOFF_BAD)/pads.log 2>&1
	grep "FAIL netlist bond_pads" $(HANDOFF_BAD)/pads.log
	awk '$$1 == 0 && $$2 == 100 {held = $$0; name = $$4; next} \
	  $$1 == 0 && $$2 == 101 {split(held, field); field[4] = $$4; $$4 = name; \
	    print field[1], field[2], field[3], field[4], field[5], field[6]} \
	  $$1 == 1 && $$2 == 10 {$$5 = "if_clk"} {print}' $(HANDOFF_DIR)/inb_chip_chains.txt > $(HANDOFF_BAD)/chains/inb_chip_chains.txt
	! $(HANDOFF_CHECK) --views $(HANDOFF_BAD)/chains --only chains --out $(HANDOFF_BAD)/chains/check > $(HANDOFF_BAD)/chains.log 2>&1
	grep "FAIL chains 0/links" $(HANDOFF_BAD)/chains.log
	grep "FAIL chains 1/clocks" $(HANDOFF_BAD)/chains.log

# feed points for the sign-off's [power] table, from the final DEF
supply-sources:
	$(PYTHON) scripts/supply_sources.py $(FLOW_RESULTS)/6_final.def --io-lef $(IO_LEF)

# a small picture of the final layout
PICTURE_LEFS = $(TECH_LEF) $(CELL_LEF) $(IO_LEF) $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(MACRO_LEFS)
picture:
	PICTURE_LEFS="$(PICTURE_LEFS)" PICTURE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE_PNG=runs/layout.png PICTURE_WIDTH=400 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || (tail $(FLOW_DIR)/picture.log; false)

$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	STAGE_DB=$< STAGE_DEF=$@ $(ROUTER) -exit -no_init -threads $(FLOW_THREADS) flow/write_def.tcl > $@.log 2>&1 || (tail $@.log; false)

early:
	signoff run $(SIGNOFF_CONFIG_$(LAYOUT_GRADE)) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) flow/config.mk $(NETLIST)

# a wrong target on a real layout must fail, so the layout has to exist first
check-floorplan-fails:
	test -f $(PLACED_DEF) || (echo "no placed layout: $(PLACED_DEF)"; false)
	! FLOORPLAN_CHECK_UTILIZATION=60 $(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) flow/config.mk $(NETLIST)

# the finished layout's utilization, within half a point of the target
.PHONY: check-floorplan-final check-floorplan-final-fails
check-floorplan-final: $(FINAL_DEF)
	$(PYTHON) scripts/check_floorplan.py $(FINAL_DEF) flow/config.mk $(NETLIST) --final

# the placed layout, before clock trees and repair, lies outside the tolerance and must fail as a finished one
check-floorplan-final-fails:
	test -f $(PLACED_DEF) || (echo "no placed layout: $(PLACED_DEF)"; false)
	! $(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) flow/config.mk $(NETLIST) --final

clean-flow:
	rm -rf $(FLOW_DIR)

# testbench
BENCH_DIR = $(BUILD)/bench
BENCH_BIN = $(BENCH_DIR)/obj/inb_tb
BENCH_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
BENCH_RUNS = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(run.replace(" ", ",") for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON))
CORE_PERIOD = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON))
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_MODELS = $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
  -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

include tools/bench.mk

.PHONY: bench bench-fails

# the pad models drive their pad pin, which Verilator reports as an assignment to an input
BENCH_BUILD = verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD +define+FUNCTIONAL --top-module inb_tb -o inb_tb
# a bench build in a folder, from RTL and bench files, with its log beside the folder; its errors shown on failure
BUILD_BENCH = $(BENCH_BUILD) --Mdir $(1) $(2) $(SIM_MODELS) $(3) > $(1).log 2>&1 || (grep %Error $(1).log | head -20; false)

$(BENCH_BIN): $(RTL_FILES) $(BENCH_FILES) $(DESIGN_JSON)
	mkdir -p $(BENCH_DIR)
	$(call BUILD_BENCH,$(BENCH_DIR)/obj,$(RTL_FILES),$(BENCH_FILES))

bench: $(BENCH_BIN)
	@failed=0; for run in $(BENCH_RUNS); do \
	  sh tb/bench_run.sh $(BENCH_DIR)/$$run.log $(BENCH_BIN) $$(echo $$run | tr ',' ' ') \
	    +period_ns=$(CORE_PERIOD) || failed=1; \
	done; exit $$failed

# one wrong symbol in a copy of the workload case must fail the workload run
bench-fails: $(BENCH_BIN)
	rm -rf $(BENCH_DIR)/bad && mkdir -p $(BENCH_DIR)/bad
	cp -r tests/cases/workload $(BENCH_DIR)/bad/
	$(PYTHON) -c 'import sys; path = sys.argv[1]; lines = open(path).read().split("\n"); \
	  lines[2000] = "%06x" % (int(lines[2000], 16) ^ 0x400); open(path, "w").write("\n".join(lines))' \
	  $(BENCH_DIR)/bad/workload/out.hex
	! sh tb/bench_run.sh $(BENCH_DIR)/bad/workload.log $(BENCH_BIN) +test=workload \
	  +cases=$(BENCH_DIR)/bad +period_ns=$(CORE_PERIOD)

# memory faults under BIST, and the working-buffer writes
# The probes are bound into the SRAM models and the buffer wrappers, so these
# runs have a testbench build of their own and stay out of the design's bench,
# which keeps to the pins.
# every macro's read data stuck at 0 and at 1 (the 24 comparator checks), and one address bit of each size
BIST_FAULTS = hist_0-read0-0=0 hist_0-read1-31=0 hist_1-read0-5=1 hist_1-read1-26=1 hist_2-read0-10=2 hist_2-read1-21=2 \
  hist_3-read0-15=3 hist_3-read1-16=3 hist_4-read0-20=4 hist_4-read1-17=4 hist_5-read0-25=5 hist_5-read1-6=5 \
  hist_6-read0-30=6 hist_6-read1-1=6 hist_7-read0-3=7 hist_7-read1-28=7 wb_0-read0-7=0 wb_0-read1-24=0 \
  wb_1-read0-12=1 wb_1-read1-19=1 ers-read0-30=2 ers-read1-2=2 coef-read0-40=3 coef-read1-63=3 \
  hist_6-address0-8=6 wb_1-address1-7=1 coef-address0-5=3
BIST_FAULT_CASES = $(foreach fault,$(BIST_FAULTS),$(firstword $(subst =, ,$(fault))))
PROBE_DIR = $(BUILD)/bench_probes
PROBE_BIN = $(PROBE_DIR)/obj/inb_tb
PROBE_FILES = tb/sram_fault.sv tb/wb_probe.sv tb/context_probe.sv tb/crossing_probe.sv tb/commit_probe.sv $(BENCH_FILES)
PROBE_CASE_RUNS = +test=cases +test=workload
PROBE_RUNS = $(PROBE_CASE_RUNS) +test=reset_if
PROBE_COMMIT_RUNS = $(foreach grade,$(GRADES),+test=reset_commit,+period_ns=$(PERIOD_$(grade)))
PROBE_LATE_RUNS = $(foreach grade,$(GRADES),+test=reset_commit,+commit_late=1,+period_ns=$(PERIOD_$(grade)))

.PHONY: bist-faults bist-faults-fails bench-probes bench-probes-fails

$(PROBE_BIN): $(RTL_FILES) $(PROBE_FILES) $(DESIGN_JSON)
	mkdir -p $(PROBE_DIR)
	$(call BUILD_BENCH,$(PROBE_DIR)/obj,$(RTL_FILES),$(PROBE_FILES))

bist-faults: $(PROBE_BIN)
	@failed=0; for run in +test=bist $(foreach case,$(BIST_FAULT_CASES),+test=bist_fault,+bist_fault=$(case)); do \
	  sh tb/bench_run.sh $(PROBE_DIR)/$$run.log $(PROBE_BIN) $$(echo $$run | tr ',' ' ') \
	    +period_ns=$(CORE_PERIOD) || failed=1; \
	done; exit $$failed

# runs that name their own period (1), each of which must report its FIFO clears and
# the line of its own check (2)
PROBE_GRADE_RUNS = for run in $(1); do \
	  sh tb/bench_run.sh $(PROBE_DIR)/$$run.log $(PROBE_BIN) $$(echo $$run | tr ',' ' ') || failed=1; \
	  for check in 'FIFO clears' $(2); do \
	    grep -h "$$check" $(PROBE_DIR)/$$run.log | sed 's/^/     /' | grep . || failed=1; \
	  done; \
	done;

# a run passes only if it also reports its checks: the FIFO clears in every run, the
# buffers and contexts where a case is played, and in reset_commit, which runs at both
# grades, the commits that met a setup and, with a late synchronizer, the toggles that
# resolved under the hold
bench-probes: $(PROBE_BIN)
	@failed=0; for run in $(PROBE_RUNS); do \
	  sh tb/bench_run.sh $(PROBE_DIR)/$$run.log $(PROBE_BIN) $$run +period_ns=$(CORE_PERIOD) || failed=1; \
	  grep -h 'FIFO clears' $(PROBE_DIR)/$$run.log | sed 's/^/     /' | grep . || failed=1; \
	done; \
	$(call PROBE_GRADE_RUNS,$(PROBE_COMMIT_RUNS),'commits waited') \
	$(call PROBE_GRADE_RUNS,$(PROBE_LATE_RUNS),'hold already high') \
	for run in $(PROBE_CASE_RUNS); do \
	  for check in 'working buffers took' 'contexts written'; do \
	    grep -h "$$check" $(PROBE_DIR)/$$run.log | sed 's/^/     /' | grep . || failed=1; \
	  done; \
	done; exit $$failed

# The comparator of the history groups never flags a read of the first pass
# (mbist.sv line 228, the design sign-off's mutant 7). The fault-free run must
# still pass, every history macro's read bit stuck at 1 must fail, and the cases
# whose fault the second pass or another group's comparator finds must still pass.
MUTANT_DIR = $(BUILD)/bench_mutant
MUTANT_BIN = $(MUTANT_DIR)/obj/inb_tb
MUTANT_RTL = $(patsubst rtl/mbist.sv,$(MUTANT_DIR)/mbist.sv,$(RTL_FILES))
MUTANT_FAIL_CASES = $(foreach case,$(BIST_FAULT_CASES),$(if $(and $(filter hist_%,$(case)),$(findstring -read1-,$(case))),$(case)))
MUTANT_PASS_CASES = $(filter-out $(MUTANT_FAIL_CASES),$(BIST_FAULT_CASES))

$(MUTANT_DIR)/mbist.sv: rtl/mbist.sv
	mkdir -p $(MUTANT_DIR)
	sed '228s/: |hist_dout\[32\*i +: 32\];/: 1'"'"'b0;/' rtl/mbist.sv > $@
	test "$$(diff rtl/mbist.sv $@ | grep -c '^>')" = 1 || (echo "mbist.sv line 228 no longer holds the comparator"; rm $@; false)

$(MUTANT_BIN): $(MUTANT_RTL) $(PROBE_FILES) $(DESIGN_JSON)
	$(call BUILD_BENCH,$(MUTANT_DIR)/obj,$(MUTANT_RTL),$(PROBE_FILES))

bist-faults-fails: $(MUTANT_BIN)
	@diff rtl/mbist.sv $(MUTANT_DIR)/mbist.sv | grep '^[<>]'
	@failed=0; \
	for run in +test=bist $(foreach case,$(MUTANT_PASS_CASES),+test=bist_fault,+bist_fault=$(case)); do \
	  sh tb/bench_run.sh $(MUTANT_DIR)/$$run.log $(MUTANT_BIN) $$(echo $$run | tr ',' ' ') \
	    +period_ns=$(CORE_PERIOD) || failed=1; \
	done; \
	for case in $(MUTANT_FAIL_CASES); do \
	  if sh tb/bench_run.sh $(MUTANT_DIR)/+test=bist_fault,+bist_fault=$$case.log $(MUTANT_BIN) +test=bist_fault \
	    +bist_fault=$$case +period_ns=$(CORE_PERIOD); then echo "     $$case passed, so the mutant was not caught"; failed=1; \
	  else echo "     $$case failed as it must"; fi; \
	done; exit $$failed

# Three copies of the RTL that the pins do not tell from it, each of which a
# probe must fail. In the first, context outputs of the reconstruction also
# reach the working-buffer write, at words 256-D to 255, and the same pass
# overwrites them. The bench's own build of that copy must pass the cases run,
# and the probe build must fail both case runs on a working-buffer write. In
# the second, context sample 8 is never loaded, so its history word is wrong
# (the sign-off's mutant 17). In the third, the symbol FIFO's first stage of the
# write pointer is not cleared (the sign-off's mutant 27).
WB_MUTANT_DIR = $(BUILD)/bench_wb_mutant
WB_MUTANT_RTL = $(patsubst rtl/blk_sched.sv,$(WB_MUTANT_DIR)/blk_sched.sv,$(RTL_FILES))
WB_MUTANT_PLAIN = $(WB_MUTANT_DIR)/plain/inb_tb
WB_MUTANT_PROBE = $(WB_MUTANT_DIR)/probe/inb_tb

$(WB_MUTANT_DIR)/blk_sched.sv: rtl/blk_sched.sv
	mkdir -p $(WB_MUTANT_DIR)
	sed '/assign buffer_write =/s/(out_sample && !last_pass)/(out_valid \&\& !last_pass)/' rtl/blk_sched.sv > $@
	test "$$(diff rtl/blk_sched.sv $@ | grep -c '^>')" = 1 || (echo "blk_sched.sv no longer gates buffer_write with out_sample"; rm $@; false)

$(WB_MUTANT_PLAIN): $(WB_MUTANT_RTL) $(BENCH_FILES) $(DESIGN_JSON)
	$(call BUILD_BENCH,$(WB_MUTANT_DIR)/plain,$(WB_MUTANT_RTL),$(BENCH_FILES))

$(WB_MUTANT_PROBE): $(WB_MUTANT_RTL) $(PROBE_FILES) $(DESIGN_JSON)
	$(call BUILD_BENCH,$(WB_MUTANT_DIR)/probe,$(WB_MUTANT_RTL),$(PROBE_FILES))

CONTEXT_MUTANT_DIR = $(BUILD)/bench_context_mutant
CONTEXT_MUTANT_RTL = $(patsubst rtl/blk_sched.sv,$(CONTEXT_MUTANT_DIR)/blk_sched.sv,$(RTL_FILES))
CONTEXT_MUTANT_BIN = $(CONTEXT_MUTANT_DIR)/obj/inb_tb

$(CONTEXT_MUTANT_DIR)/blk_sched.sv: rtl/blk_sched.sv
	mkdir -p $(CONTEXT_MUTANT_DIR)
	sed "s/(en \&\& context_load \&\& context_slot == 4'(slot))/(slot != 8 \&\& en \&\& context_load \&\& context_slot == 4'(slot))/" \
	  rtl/blk_sched.sv > $@
	test "$$(diff rtl/blk_sched.sv $@ | grep -c '^>')" = 1 || (echo "blk_sched.sv no longer gates each context slot"; rm $@; false)

$(CONTEXT_MUTANT_BIN): $(CONTEXT_MUTANT_RTL) $(PROBE_FILES) $(DESIGN_JSON)
	$(call BUILD_BENCH,$(CONTEXT_MUTANT_DIR)/obj,$(CONTEXT_MUTANT_RTL),$(PROBE_FILES))

CLEAR_MUTANT_DIR = $(BUILD)/bench_clear_mutant
CLEAR_MUTANT_RTL = $(patsubst rtl/smp_fifo.sv,$(CLEAR_MUTANT_DIR)/smp_fifo.sv,$(RTL_FILES))
CLEAR_MUTANT_BIN = $(CLEAR_MUTANT_DIR)/obj/inb_tb

# the symbol FIFO is the one 24 bits wide
$(CLEAR_MUTANT_DIR)/smp_fifo.sv: rtl/smp_fifo.sv
	mkdir -p $(CLEAR_MUTANT_DIR)
	sed "s/^      wr_gray_stage <= '0;/      wr_gray_stage <= (WIDTH == 24) ? wr_gray : '0;/" rtl/smp_fifo.sv > $@
	test "$$(diff rtl/smp_fifo.sv $@ | grep -c '^>')" = 1 || (echo "smp_fifo.sv no longer clears wr_gray_stage"; rm $@; false)

$(CLEAR_MUTANT_BIN): $(CLEAR_MUTANT_RTL) $(PROBE_FILES) $(DESIGN_JSON)
	$(call BUILD_BENCH,$(CLEAR_MUTANT_DIR)/obj,$(CLEAR_MUTANT_RTL),$(PROBE_FILES))

# A copy whose core side of the ring crossing clears at the third core edge after
# a ring reset, as before the late toggle's mend: it watches the ring side's hold
# instead of its stop, and its clear has one stage. reset_commit must pass on it,
# and fail on the old set with a synchronizer one edge late.
LATE_MUTANT_DIR = $(BUILD)/bench_late_mutant
LATE_MUTANT_RTL = $(patsubst rtl/inb_xreset.sv,$(LATE_MUTANT_DIR)/inb_xreset.sv,$(RTL_FILES))
LATE_MUTANT_BIN = $(LATE_MUTANT_DIR)/obj/inb_tb

$(LATE_MUTANT_DIR)/inb_xreset.sv: rtl/inb_xreset.sv
	mkdir -p $(LATE_MUTANT_DIR)
	sed -e 's/\.d     (a_stop_q)/.d     (a_hold_q)/' \
	  -e 's/b_clear_q <= b_clear_first && b_clear_wanted;/b_clear_q <= b_clear_wanted;/' rtl/inb_xreset.sv > $@
	test "$$(diff rtl/inb_xreset.sv $@ | grep -c '^>')" = 2 \
	  || (echo "inb_xreset.sv no longer has the core side's peer watch and two-stage clear"; rm $@; false)

$(LATE_MUTANT_BIN): $(LATE_MUTANT_RTL) $(PROBE_FILES) $(DESIGN_JSON)
	$(call BUILD_BENCH,$(LATE_MUTANT_DIR)/obj,$(LATE_MUTANT_RTL),$(PROBE_FILES))

bench-probes-fails: $(WB_MUTANT_PLAIN) $(WB_MUTANT_PROBE) $(CONTEXT_MUTANT_BIN) $(CLEAR_MUTANT_BIN) $(LATE_MUTANT_BIN) $(PROBE_BIN)
	@diff rtl/blk_sched.sv $(WB_MUTANT_DIR)/blk_sched.sv | grep '^[<>]'
	@failed=0; \
	sh tb/bench_run.sh $(WB_MUTANT_DIR)/plain/+test=cases.log $(WB_MUTANT_PLAIN) +test=cases \
	  +period_ns=$(CORE_PERIOD) || failed=1; \
	for run in $(PROBE_CASE_RUNS); do \
	  if sh tb/bench_run.sh $(WB_MUTANT_DIR)/probe/$$run.log $(WB_MUTANT_PROBE) $$run +period_ns=$(CORE_PERIOD); then \
	    echo "     $$run passed, so the probe missed the mutant"; failed=1; \
	  elif ! grep -q 'written where word' $(WB_MUTANT_DIR)/probe/$$run.log; then \
	    echo "     $$run failed, but not on a working-buffer write"; failed=1; \
	  else echo "     $$run failed on the working-buffer writes as it must"; fi; \
	done; exit $$failed
	@diff rtl/blk_sched.sv $(CONTEXT_MUTANT_DIR)/blk_sched.sv | grep '^[<>]'
	@if sh tb/bench_run.sh $(CONTEXT_MUTANT_DIR)/+test=workload.log $(CONTEXT_MUTANT_BIN) +test=workload \
	  +period_ns=$(CORE_PERIOD); then echo "     workload passed, so the context probe missed the mutant"; false; \
	elif ! grep -q 'context word 248 written' $(CONTEXT_MUTANT_DIR)/+test=workload.log; then \
	  echo "     workload failed, but not on context word 248"; false; \
	else echo "     workload failed on context word 248 as it must"; fi
	@diff rtl/smp_fifo.sv $(CLEAR_MUTANT_DIR)/smp_fifo.sv | grep '^[<>]'
	@if sh tb/bench_run.sh $(CLEAR_MUTANT_DIR)/+test=reset_if.log $(CLEAR_MUTANT_BIN) +test=reset_if \
	  +period_ns=$(CORE_PERIOD); then echo "     reset_if passed, so the crossing probe missed the mutant"; false; \
	elif ! grep -q 'u_fmt_tx.u_fifo.u_clear_probe: read side after its clear' $(CLEAR_MUTANT_DIR)/+test=reset_if.log; then \
	  echo "     reset_if failed, but not on the symbol FIFO's read side"; false; \
	else echo "     reset_if failed on the symbol FIFO's clear as it must"; fi
	@if sh tb/bench_run.sh $(PROBE_DIR)/early/+test=reset_commit.log $(PROBE_BIN) +test=reset_commit +cut_lead=1003.8 \
	  +period_ns=$(CORE_PERIOD); then echo "     reset_commit passed with every setup 1 us early"; false; \
	elif ! grep -q 'no commit met a setup' $(PROBE_DIR)/early/+test=reset_commit.log; then \
	  echo "     reset_commit failed with every setup 1 us early, but not on the count of commits that met one"; false; \
	else echo "     reset_commit failed with every setup 1 us early, because no commit met one"; fi
	@if sh tb/bench_run.sh $(PROBE_DIR)/on_time/+test=reset_commit.log $(PROBE_BIN) +test=reset_commit +commit_late=0 \
	  +period_ns=$(CORE_PERIOD); then echo "     reset_commit passed with the late timing and a synchronizer on time"; false; \
	elif ! grep -q 'no commit toggle resolved with' $(PROBE_DIR)/on_time/+test=reset_commit.log; then \
	  echo "     reset_commit failed with a synchronizer on time, but not on the count of late toggles"; false; \
	else echo "     reset_commit failed with a synchronizer on time, because no toggle resolved under the hold"; fi
	@diff rtl/inb_xreset.sv $(LATE_MUTANT_DIR)/inb_xreset.sv | grep '^[<>]'
	@failed=0; \
	sh tb/bench_run.sh $(LATE_MUTANT_DIR)/+test=reset_commit.log $(LATE_MUTANT_BIN) +test=reset_commit \
	  +period_ns=$(CORE_PERIOD) || failed=1; \
	if sh tb/bench_run.sh $(LATE_MUTANT_DIR)/+test=reset_commit,+commit_late=1.log $(LATE_MUTANT_BIN) +test=reset_commit \
	  +commit_late=1 +period_ns=$(CORE_PERIOD); then echo "     reset_commit with a late synchronizer passed on the copy"; failed=1; \
	elif ! grep -q 'block 1 used the old set' $(LATE_MUTANT_DIR)/+test=reset_commit,+commit_late=1.log; then \
	  echo "     reset_commit with a late synchronizer failed on the copy, but not on the old set"; failed=1; \
	else echo "     reset_commit with a late synchronizer failed on the copy, on the old set, as it must"; fi; exit $$failed

# unit benches, one file list each in tests/unit
UNIT_DIR = $(abspath $(BUILD))/unit
UNIT_LISTS = $(sort $(wildcard tests/unit/*_tb.f))
UNIT_TIMEOUT = 600

.PHONY: unit unit-fails

unit:
	@test -n "$(UNIT_LISTS)" || { echo "no file list in tests/unit"; exit 1; }
	@passed=0; failed=0; for list in $(UNIT_LISTS); do \
	  bench=$$(basename $$list .f); \
	  if sh tests/unit/bench_run.sh $(UNIT_DIR)/$$bench.log $(UNIT_TIMEOUT) $(UNIT_SIMULATE) -f $$list --top $$bench; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "unit: $$passed passed, $$failed failed"; test $$failed -eq 0

# A copy of smp_rx that never flags an orphan, and a copy of cfg_ring_tb's list
# without the clock gate, must fail those two benches, and only those.
UNIT_BAD_DIR = $(BUILD)/unit_bad

unit-fails:
	rm -rf $(UNIT_BAD_DIR) && mkdir -p $(UNIT_BAD_DIR)/lists
	sed 's/assign push_data = {!same_chan,/assign push_data = {1'"'"'b0,/' rtl/smp_rx.sv > $(UNIT_BAD_DIR)/smp_rx.sv
	test "$$(diff rtl/smp_rx.sv $(UNIT_BAD_DIR)/smp_rx.sv | grep -c '^>')" = 1 \
	  || (echo "smp_rx.sv no longer builds push_data from same_chan"; false)
	for list in $(UNIT_LISTS); do \
	  sed 's#^rtl/smp_rx.sv$$#$(UNIT_BAD_DIR)/smp_rx.sv#' $$list > $(UNIT_BAD_DIR)/lists/$$(basename $$list); \
	done
	sed '\#^rtl/inb_clock_gate.sv$$#d' tests/unit/cfg_ring_tb.f > $(UNIT_BAD_DIR)/lists/cfg_ring_tb.f
	grep -q '^$(UNIT_BAD_DIR)/smp_rx.sv$$' $(UNIT_BAD_DIR)/lists/smp_rx_tb.f
	! grep -q inb_clock_gate $(UNIT_BAD_DIR)/lists/cfg_ring_tb.f
	! $(MAKE) --no-print-directory unit UNIT_DIR=$(UNIT_BAD_DIR)/run \
	  UNIT_LISTS="$$(echo $(UNIT_BAD_DIR)/lists/*.f)" > $(UNIT_BAD_DIR)/unit.log 2>&1
	@cat $(UNIT_BAD_DIR)/unit.log
	test "$$(grep '^FAIL' $(UNIT_BAD_DIR)/unit.log | awk '{print $$2}' | sort | tr '\n' ' ')" = "cfg_ring_tb smp_rx_tb " \
	  || (echo "the failing benches are not exactly cfg_ring_tb and smp_rx_tb"; false)
	grep -qx "unit: $$(($(words $(UNIT_LISTS)) - 2)) passed, 2 failed" $(UNIT_BAD_DIR)/unit.log

# own sign-off checks
include tools/checks.mk

CHECKS_DIR = $(BUILD)/checks
CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_CELL_MODELS = $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECK_MODELS = $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_KIT)/sg13g2_io/verilog/sg13g2_io.v \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_STAGES = 6_final 5_route 4_cts 3_5_place_dp 3_3_place_gp
FINAL_DB = $(firstword $(wildcard $(foreach stage,$(CHECK_STAGES),$(FLOW_RESULTS)/$(stage).odb)))
FINAL_NETLIST = $(CHECKS_DIR)/final_netlist.v
FINAL_DEF = $(FLOW_RESULTS)/6_final.def
FINAL_GDS = $(CHIP_GDS)
KLAYOUT_PYTHON = $(or $(PYTHON_EXE),python3)
CHECK_DESIGN_JSON = $(DESIGN_JSON)
CHECK_SYNTH_NETLIST = $(NETLIST)
FLOW_LOGS = $(wildcard $(FLOW_DIR)/logs/ihp-sg13g2/inb_chip/base/3_*.log)

.PHONY: check-scan check-scan-fails check-capture check-capture-fails check-xprop check-xprop-fails check-em check-em-fails \
  check-tm2 check-tm2-fails check-trunk check-trunk-fails check-top-layer check-top-layer-fails check-bist-netlist check-bist-netlist-fails check-bist-faults check-bist-faults-fails \
  check-peak-power check-peak-power-fails

$(FINAL_NETLIST): $(FINAL_DB)
	@test -n "$(FINAL_DB)" || (echo "no placed or routed database in $(FLOW_RESULTS)"; false)
	mkdir -p $(CHECKS_DIR)
	CHECK_DB=$< CHECK_NETLIST=$@ $(ROUTER) -exit -no_init -threads $(THREADS) scripts/write_netlist.tcl \
	  > $@.log 2>&1 || (tail $@.log; false)

.PHONY: final-netlist
final-netlist: $(FINAL_NETLIST)

check-scan: $(FINAL_NETLIST)
	$(PYTHON) scripts/check_scan.py $(FINAL_NETLIST) --simulate '$(SIMULATE)' --flop-models $(CHECK_CELL_MODELS) \
	  $(addprefix --model ,$(CHECK_MODELS)) $(addprefix --flow-log ,$(FLOW_LOGS)) --out $(CHECKS_DIR)/scan

# the scan input of one flop of chain 0 tied low in a copy of the netlist must fail the shift
check-scan-fails: $(FINAL_NETLIST)
	! $(PYTHON) scripts/check_scan.py $(FINAL_NETLIST) --simulate '$(SIMULATE)' --flop-models $(CHECK_CELL_MODELS) \
	  $(addprefix --model ,$(CHECK_MODELS)) --out $(CHECKS_DIR)/scan_broken --break-link 0:1000

CLOCK_GATES = 63
CAPTURE = $(PYTHON) scripts/check_capture.py $(FINAL_NETLIST) --design $(CHECK_DESIGN_JSON) --simulate '$(SIMULATE)' --flop-models $(CHECK_CELL_MODELS) \
  $(addprefix --model ,$(CHECK_MODELS)) --liberty $(SLOW_CELL_LIB) --clock-gates $(CLOCK_GATES)

check-capture: $(FINAL_NETLIST) $(CHECK_DESIGN_JSON)
	$(CAPTURE) --out $(CHECKS_DIR)/capture

# the D pin of one ring-clock flop tied high in a copy of the netlist must fail the capture
check-capture-fails: $(FINAL_NETLIST)
	! $(CAPTURE) --tie-d 'u_core.u_cfg_ring.ring_bits[5]=1'"'"'b1' --out $(CHECKS_DIR)/capture_tied

# The enable of one coefficient word's clock gate tied low in a copy of the netlist. The gates take scan_en, so
# capture observes the enable, and the capture must fail with every differing flop behind that gate.
ENABLE_FAULT_GATE = u_core.u_blk_sched.g_coef_word[3].u_gate.u_gate
ENABLE_FAULT_LOG = $(CHECKS_DIR)/capture_enable_tied.log

.PHONY: check-capture-enable-fails

check-capture-enable-fails: $(FINAL_NETLIST) $(CHECK_DESIGN_JSON)
	$(CAPTURE) --tie-pin '$(ENABLE_FAULT_GATE)/GATE=1'"'"'b0' --out $(CHECKS_DIR)/capture_enable_tied \
	  > $(ENABLE_FAULT_LOG) 2>&1; status=$$?; \
	grep -E '^check-capture: (.* tied to |enables of|differences|FAIL|PASS)' $(ENABLE_FAULT_LOG); \
	test $$status = 1 && test "$$(grep -c '^check-capture: differences ' $(ENABLE_FAULT_LOG))" = 1 \
	  && grep -qF 'check-capture: differences behind clock gate $(ENABLE_FAULT_GATE):' $(ENABLE_FAULT_LOG)

# One pattern for each clock with the delays of the sign-off run at the slow and fast corners, since a shift of
# both chains with delays takes about 18 minutes. The models' timing checks report and do not stop the run.
CAPTURE_TIMED_CORNERS = slow fast

.PHONY: check-capture-timed check-capture-timed-fails check-timing-checks-fails

check-capture-timed:
	$(MAKE) --no-print-directory -j $(words $(CAPTURE_TIMED_CORNERS)) $(addprefix $(CHECKS_DIR)/capture_,$(addsuffix /PASS,$(CAPTURE_TIMED_CORNERS)))

# kept for a second look at the delays of a failing pattern
.PRECIOUS: $(CHECKS_DIR)/capture_%.sdf

$(CHECKS_DIR)/capture_%.sdf: $(SIGNOFF_RUN)/report.json scripts/write_sdf.tcl
	mkdir -p $(@D)
	SDF_FILE=$@ $(call SIGNOFF_SESSION,$*,$(SIGNOFF_RUN),constraints/capture.sdc) scripts/write_sdf.tcl \
	  > $@.log 2>&1 || (tail $@.log; false)

# the simulator's report names no pins, so a plug-in gives the model's line of each check
VPI_INCLUDE = $(shell verilator --getenv VERILATOR_ROOT)/include/vltstd
TIMING_PLUGIN = $(CHECKS_DIR)/timing_check_sites.so

$(TIMING_PLUGIN): scripts/timing_check_sites.c
	mkdir -p $(@D)
	test -f $(VPI_INCLUDE)/vpi_user.h || (echo "no vpi_user.h in $(VPI_INCLUDE)"; false)
	$(CC) -O2 -Wall -Werror -shared -fPIC -I$(VPI_INCLUDE) -o $@ $<

CAPTURE_TIMED = $(CAPTURE) --simulate-timed '$(SIMULATE_TIMED)' --timing-plugin $(TIMING_PLUGIN) --per-clock 1 --timeout 7200 \
  --enables report

$(CHECKS_DIR)/capture_%/PASS: $(FINAL_NETLIST) $(CHECKS_DIR)/capture_%.sdf $(TIMING_PLUGIN)
	rm -f $@
	$(CAPTURE_TIMED) --sdf $(CHECKS_DIR)/capture_$*.sdf --out $(@D) > $(@D).log 2>&1 || (tail -5 $(@D).log; false)
	tail -5 $(@D).log
	touch $@

# the D pin of one ring-clock flop tied low in a copy must fail with the slow corner's delays too
check-capture-timed-fails: $(FINAL_NETLIST) $(CHECKS_DIR)/capture_slow.sdf $(TIMING_PLUGIN)
	! $(CAPTURE_TIMED) --sdf $(CHECKS_DIR)/capture_slow.sdf --tie-d 'u_core.u_cfg_ring.ring_bits[5]=1'"'"'b0' \
	  --out $(CHECKS_DIR)/capture_slow_tied
	$(MAKE) --no-print-directory check-timing-checks-fails TIMING_RUN=$(CHECKS_DIR)/capture_slow_tied

# a run's report must pass the classifier, and the same report with a row of seven fields must fail it
TIMING_RUN = $(CHECKS_DIR)/capture_slow
TIMING_CLASSIFY = $(PYTHON) scripts/timing_checks.py classify --scope capture_tb.dut \
  $(addprefix --model ,$(TIMING_RUN)/models/sg13g2_stdcell.v $(CHECK_MODELS))

check-timing-checks-fails:
	$(TIMING_CLASSIFY) $(TIMING_RUN)/timing_checks.tsv $(TIMING_RUN)/timing_check_sites.tsv --out $(TIMING_RUN)
	mkdir -p $(TIMING_RUN)_cut
	cp $(TIMING_RUN)/timing_checks.tsv $(TIMING_RUN)_cut/timing_checks.tsv
	printf '1000\tcapture_tb.dut.u_core\tsg13g2_dfrbp_1\t$$setup\t1000\t900\t200\n' >> $(TIMING_RUN)_cut/timing_checks.tsv
	! $(TIMING_CLASSIFY) $(TIMING_RUN)_cut/timing_checks.tsv $(TIMING_RUN)/timing_check_sites.tsv \
	  --out $(TIMING_RUN)_cut > $(TIMING_RUN)_cut/classify.log
	grep "timing_checks.tsv:[0-9]*: cannot parse" $(TIMING_RUN)_cut/classify.log

# Memory BIST on the final netlist with the sign-off run's delays at the slow and fast corners, at the core period
# of a speed grade (GRADE=135 for 7.407 ns, as make signoff runs it). The models' timing checks report and do not
# stop the run, and each run lists them beside its log.
BIST_TIMED_CORNERS = slow fast
BIST_TIMED_DIR = $(CHECKS_DIR)/bist_timed_$(CORE_PERIOD_NS)
BIST_TIMED = $(BIST_NETLIST) --simulate-timed '$(SIMULATE_BIST_TIMED)' --period-ns $(CORE_PERIOD_NS) --timeout 3600

.PHONY: check-bist-timed check-bist-timed-fails

check-bist-timed:
	$(MAKE) --no-print-directory -j $(words $(BIST_TIMED_CORNERS)) $(addprefix $(BIST_TIMED_DIR)/,$(addsuffix /PASS,$(BIST_TIMED_CORNERS)))

.PRECIOUS: $(CHECKS_DIR)/bist_%.sdf

# the delays do not depend on the core period, so one file of each corner serves both grades
$(CHECKS_DIR)/bist_%.sdf: $(SIGNOFF_RUN)/report.json scripts/write_sdf.tcl
	mkdir -p $(@D)
	CORE_PERIOD_NS=$(CORE_PERIOD_NS) SDF_FILE=$@ $(call SIGNOFF_SESSION,$*,$(SIGNOFF_RUN),constraints/bist.sdc) \
	  scripts/write_sdf.tcl > $@.log 2>&1 || (tail $@.log; false)

$(BIST_TIMED_DIR)/%/PASS: $(FINAL_NETLIST) $(CHECKS_DIR)/bist_%.sdf scripts/check_bist_netlist.py scripts/simulation.py
	rm -f $@
	mkdir -p $(@D)
	$(BIST_TIMED) --sdf $(CHECKS_DIR)/bist_$*.sdf --out $(@D) > $(@D).log 2>&1 || (tail -5 $(@D).log; false)
	grep -v "^check-bist-netlist: bist:   " $(@D).log | tail -6
	touch $@

# a read bit of the coefficient store stuck at 1 must fail the timed BIST at the slow corner, in its own group
check-bist-timed-fails: $(FINAL_NETLIST) $(CHECKS_DIR)/bist_slow.sdf
	mkdir -p $(BIST_TIMED_DIR)
	! $(BIST_TIMED) --sdf $(CHECKS_DIR)/bist_slow.sdf --faults-only --fault coef-read1-63=pass \
	  --out $(BIST_TIMED_DIR)/slow_fault > $(BIST_TIMED_DIR)/slow_fault.log 2>&1
	tail -3 $(BIST_TIMED_DIR)/slow_fault.log
	grep -q "coef-read1-63: expected a passing BIST, read done 1 fail 1 group 3$$" $(BIST_TIMED_DIR)/slow_fault.log

# Reset races on the final netlist with delays: if_rst_n stepped across a push of the sample FIFO (race_fifo) and
# ring_rst_n across a ring update (race_ring), each test at each corner in a simulation of its own on one core.
# Each window is FROM:TO:STEP, the offset in ps of the reset pin's fall from the clock pin's edge. On release 1.4
# the reset reaches the FIFO's word gates and write pointers, less the clock's delay to them, from -5.91 to
# -3.74 ns at the slow corner and from -2.08 to -1.39 ns at the fast one, and race_fifo's windows add 0.4 ns or
# more on each side. The ring's shadows span -12.49 to -1.90 ns and -4.73 to -0.74 ns, but a copy into the core
# starts only where its toggle loads, from -4.57 ns and -1.75 ns on, so race_ring's windows start 0.4 ns before
# the toggles and end 0.4 ns after the shadows, in steps that keep a run near 20 minutes on an idle machine.
# The delays do not depend on the mode, so the timed BIST's files serve. RACE_NETLIST, RACE_SDF_slow and
# RACE_SDF_fast name another netlist and its delays.
RACE_TESTS = race_fifo race_ring
RACE_CORNERS = slow fast
RACE_NETLIST = $(FINAL_NETLIST)
RACE_SDF_slow = $(CHECKS_DIR)/bist_slow.sdf
RACE_SDF_fast = $(CHECKS_DIR)/bist_fast.sdf
RACE_DIR = $(CHECKS_DIR)/reset_race
RACE_WINDOW_race_fifo_slow = -6500:-3000:3
RACE_WINDOW_race_fifo_fast = -2500:-1000:1
RACE_WINDOW_race_ring_slow = -5000:-1500:30
RACE_WINDOW_race_ring_fast = -2200:-300:15
RACE = $(PYTHON) scripts/check_reset_race.py $(RACE_NETLIST) --simulate-timed '$(SIMULATE_RACE_TIMED)' \
  --flop-models $(CHECK_CELL_MODELS) $(addprefix --model ,$(CHECK_MODELS))
RACE_SCRIPTS = scripts/check_reset_race.py scripts/simulation.py tb/reset_race_probe.sv tb/inb_tb.sv

.PHONY: check-reset-race check-reset-race-fails

check-reset-race:
	$(MAKE) --no-print-directory -j 4 $(foreach test,$(RACE_TESTS),$(addprefix $(RACE_DIR)/$(test)_,$(addsuffix /PASS,$(RACE_CORNERS))))

$(RACE_DIR)/%_slow/PASS: $(RACE_NETLIST) $(RACE_SDF_slow) $(RACE_SCRIPTS)
	rm -f $@
	mkdir -p $(@D)
	$(RACE) --test $* --window=$(RACE_WINDOW_$*_slow) --sdf $(RACE_SDF_slow) --out $(@D) > $(@D).log 2>&1 \
	  || (grep "^check-reset-race" $(@D).log | tail -16; false)
	grep "^check-reset-race" $(@D).log | tail -6
	touch $@

$(RACE_DIR)/%_fast/PASS: $(RACE_NETLIST) $(RACE_SDF_fast) $(RACE_SCRIPTS)
	rm -f $@
	mkdir -p $(@D)
	$(RACE) --test $* --window=$(RACE_WINDOW_$*_fast) --sdf $(RACE_SDF_fast) --out $(@D) > $(@D).log 2>&1 \
	  || (grep "^check-reset-race" $(@D).log | tail -16; false)
	grep "^check-reset-race" $(@D).log | tail -6
	touch $@

# The windows must hold the spread of the delays from each reset pin on the sign-off run's layout at each corner,
# with RACE_MARGIN_PS to spare on each side, and a slow FIFO window that starts at -4.0 ns must not.
RACE_MARGIN_PS = 300
RACE_SPREAD = RACE_MARGIN_PS=$(RACE_MARGIN_PS) $(call SIGNOFF_SESSION,$(1),$(SIGNOFF_RUN),constraints/func.sdc) \
  scripts/reset_race_spread.tcl > $(RACE_DIR)/windows_$(2).log 2>&1

.PHONY: check-reset-race-windows check-reset-race-windows-fails

check-reset-race-windows: $(addprefix reset-race-windows-,$(RACE_CORNERS))

reset-race-windows-%: $(SIGNOFF_RUN)/report.json
	mkdir -p $(RACE_DIR)
	RACE_WINDOWS="$(foreach test,$(RACE_TESTS),$(test):$(RACE_WINDOW_$(test)_$*))" $(call RACE_SPREAD,$*,$*) \
	  || (grep "^reset-race-spread" $(RACE_DIR)/windows_$*.log; false)
	grep "^reset-race-spread" $(RACE_DIR)/windows_$*.log

check-reset-race-windows-fails: $(SIGNOFF_RUN)/report.json
	mkdir -p $(RACE_DIR)
	! RACE_WINDOWS="race_fifo:-4000:-3000 race_ring:$(RACE_WINDOW_race_ring_slow)" $(call RACE_SPREAD,slow,narrow)
	grep "^reset-race-spread" $(RACE_DIR)/windows_narrow.log
	grep -q "^reset-race-spread: race_fifo window -4.000 to -3.000 ns does not hold" $(RACE_DIR)/windows_narrow.log

# In a copy of the netlist, FIFO word 5's gate takes word 4's enable, so that each push into word 4 writes word 5
# too and the pointer then passes word 5 without writing it: race_fifo must find that sample in history twice. In
# another copy the configuration copy's gate is always on, so that the core copies the shadow that ring_rst_n
# clears: race_ring must find a configuration that is neither frame. Both run a few trials at the slow corner.
RACE_FIFO_GATE = \u_core.u_smp_fifo.g_entry[%].u_gate.u_gate
RACE_COPY_GATE = \u_core.u_cfg_ring.u_copy_gate.u_gate

check-reset-race-fails: $(RACE_NETLIST) $(RACE_SDF_slow) $(RACE_SCRIPTS)
	mkdir -p $(RACE_DIR)
	! $(RACE) --test race_fifo --window=-8000:-7990:10 --sdf $(RACE_SDF_slow) --out $(RACE_DIR)/fifo_joined \
	  --join '$(subst %,5,$(RACE_FIFO_GATE)):GATE=@$(subst %,4,$(RACE_FIFO_GATE)):GATE' > $(RACE_DIR)/fifo_joined.log 2>&1
	grep "^check-reset-race" $(RACE_DIR)/fifo_joined.log | tail -4
	grep -q "^check-reset-race: race_fifo: BENCH FAIL .* written with sample .* a second time" $(RACE_DIR)/fifo_joined.log
	! $(RACE) --test race_ring --window=-13000:-12950:50 --sdf $(RACE_SDF_slow) --out $(RACE_DIR)/ring_joined \
	  --join '$(RACE_COPY_GATE):GATE='"1'b1" > $(RACE_DIR)/ring_joined.log 2>&1
	grep "^check-reset-race" $(RACE_DIR)/ring_joined.log | tail -4
	grep -q "^check-reset-race: race_ring: BENCH FAIL .* configuration after ring_rst_n is neither frame" $(RACE_DIR)/ring_joined.log

check-xprop: $(CHECK_SYNTH_NETLIST)
	$(PYTHON) scripts/check_xprop.py --design $(CHECK_DESIGN_JSON) --simulate '$(SIMULATE)' --netlist $(CHECK_SYNTH_NETLIST) \
	  $(addprefix --model ,$(CHECK_CELL_MODELS) $(CHECK_MODELS)) --out $(CHECKS_DIR)/xprop

# bist_mode left floating must show as an unknown bist_done
check-xprop-fails: $(CHECK_SYNTH_NETLIST)
	! $(PYTHON) scripts/check_xprop.py --design $(CHECK_DESIGN_JSON) --simulate '$(SIMULATE)' --netlist $(CHECK_SYNTH_NETLIST) \
	  $(addprefix --model ,$(CHECK_CELL_MODELS) $(CHECK_MODELS)) --out $(CHECKS_DIR)/xprop_float \
	  --plusarg +float_bist_mode

check-em:
	$(PYTHON) scripts/check_em.py --ir $(SIGNOFF_RUN)/ir --def $(FINAL_DEF) --tech-lef $(TECH_LEF) \
	  $(addprefix --lef ,$(CELL_LEF) $(IO_LEF) $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(MACRO_LEFS))

# a made-up grid whose TopMetal1 strap carries 10 mA/um must fail
check-em-fails:
	! $(PYTHON) scripts/check_em.py --ir tests/cases/layout/em_over --def tests/cases/layout/em_over/grid.def --tech-lef $(TECH_LEF)

check-tm2:
	$(KLAYOUT_PYTHON) scripts/check_tm2.py $(FINAL_GDS)

# two 10 um straps 4 um apart over 100 um must fail
check-tm2-fails:
	! $(KLAYOUT_PYTHON) scripts/check_tm2.py tests/cases/layout/tm2_close/straps.def --lef $(TECH_LEF) \
	  --layer-map $(PLATFORM_DIR)/sg13g2.map

check-trunk:
	$(PYTHON) scripts/check_trunk.py $(FINAL_DEF) --tech-lef $(TECH_LEF) --lef $(IO_LEF) --lef $(CELL_LEF)

# a trunk of minimum-width Metal4 must fail, and so must one narrowed on its third net
check-trunk-fails:
	! $(PYTHON) scripts/check_trunk.py tests/cases/layout/trunk_narrow/trunk.def --tech-lef $(TECH_LEF) --lef $(IO_LEF) --lef $(CELL_LEF)
	! $(PYTHON) scripts/check_trunk.py tests/cases/layout/trunk_third/trunk.def --tech-lef $(TECH_LEF) --lef $(IO_LEF) --lef $(CELL_LEF)

TOP_LAYER_LEFS = --lef $(IO_LEF) --lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef

check-top-layer:
	$(PYTHON) scripts/check_top_layer.py $(FINAL_DEF) --tech-lef $(TECH_LEF) $(TOP_LAYER_LEFS)

# a signal wire on TopMetal1 between two cells must fail
check-top-layer-fails:
	! $(PYTHON) scripts/check_top_layer.py tests/cases/layout/top_layer_wire/wire.def --tech-lef $(TECH_LEF) $(TOP_LAYER_LEFS)

POWER_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

BIST_NETLIST = $(PYTHON) scripts/check_bist_netlist.py $(FINAL_NETLIST) --simulate '$(SIMULATE)' \
  --flop-models $(CHECK_CELL_MODELS) $(addprefix --model ,$(CHECK_MODELS)) --period-ns $(CORE_PERIOD_NS)

check-bist-netlist: $(FINAL_NETLIST)
	$(BIST_NETLIST) $(addprefix --fault ,$(BIST_FAULTS)) \
	  --router '$(ROUTER) -exit -no_init -threads $(THREADS)' --database $(FINAL_DB) \
	  --spef $(FLOW_RESULTS)/6_final.spef $(addprefix --lib ,$(POWER_LIBS)) --out $(CHECKS_DIR)/bist$(GRADE_SUFFIX)

check-bist-faults: $(FINAL_NETLIST)
	$(BIST_NETLIST) --faults-only $(addprefix --fault ,$(BIST_FAULTS)) --out $(CHECKS_DIR)/bist_faults

# a stuck read bit in history macro 4 that is expected to pass must fail
check-bist-faults-fails: $(FINAL_NETLIST)
	! $(BIST_NETLIST) --faults-only --fault hist_4-read1-17=pass --out $(CHECKS_DIR)/bist_fault_pass

# history macro 3 that never takes a BIST write must fail the run
check-bist-netlist-fails: $(FINAL_NETLIST)
	! $(BIST_NETLIST) \
	  --tie '\u_core.u_hist_3.u_mem:A_BIST_WEN=1'"'"'b0' --out $(CHECKS_DIR)/bist_tied

# peak workload at the slow corner, with the SRAMs priced per access, against the drop and EM of the sign-off run
PEAK_DIR = $(CHECKS_DIR)/peak$(GRADE_SUFFIX)
PEAK_POWER = $(PYTHON) scripts/check_peak_power.py $(FINAL_NETLIST) --simulate '$(SIMULATE)' \
  --flop-models $(CHECK_CELL_MODELS) $(addprefix --model ,$(CHECK_MODELS)) \
  --router '$(ROUTER) -exit -no_init -threads $(THREADS)' --database $(FINAL_DB) \
  --spef $(SIGNOFF_RUN)/parasitics/slow_1p08V_125C.spef $(addprefix --lib ,$(SLOW_CELL_LIB) $(SLOW_IO_LIB) $(SLOW_MACRO_LIBS)) \
  --report $(SIGNOFF_RUN)/report.json --em-log $(PEAK_DIR)/em.log --period-ns $(CORE_PERIOD_NS) --window $(PEAK_WINDOW_$(GRADE))
# the dump lies inside the workload run's steady section, which ends at 1,381,082 ns at 8.474 ns and at
# 1,371,882 ns at 7.407 ns
PEAK_WINDOW_118 = 1097000:284000
PEAK_WINDOW_135 = 1097000:274000

# only the table of check-em is read, so its verdict is ignored here; a log without the table fails the peak check
$(PEAK_DIR)/em.log: $(SIGNOFF_RUN)/report.json
	mkdir -p $(PEAK_DIR)
	-$(MAKE) --no-print-directory check-em > $@ 2>&1

check-peak-power: $(FINAL_NETLIST) $(PEAK_DIR)/em.log
	$(PEAK_POWER) --out $(PEAK_DIR)

# a dump taken during configuration, before the steady section, must fail
check-peak-power-fails: $(FINAL_NETLIST) $(PEAK_DIR)/em.log
	! $(PEAK_POWER) --window 20000:10000 --out $(CHECKS_DIR)/peak_early

# Core power and supply current of the busy engine and of every memory BIST group at the three corners, at the
# core period of a speed grade, with the SRAMs priced per access on both ports. The workload window is that of
# check-bist-netlist. Four simulations of one thread each run at once.
SUPPLY_CORNERS = slow typ fast
SUPPLY_SIMULATIONS = 4
SUPPLY_VOLTS_slow = 1.08
SUPPLY_VOLTS_typ = 1.20
SUPPLY_VOLTS_fast = 1.32
SUPPLY_DIR = $(BUILD)/supply/$(CORE_PERIOD_NS)
SUPPLY = $(PYTHON) scripts/supply_currents.py $(FINAL_NETLIST) --simulate '$(SIMULATE_ONE_THREAD)' \
  --simulations $(SUPPLY_SIMULATIONS) --flop-models $(CHECK_CELL_MODELS) $(addprefix --model ,$(CHECK_MODELS)) \
  --period-ns $(CORE_PERIOD_NS) \
  --router '$(ROUTER) -exit -no_init -threads $(THREADS)' --database $(FINAL_DB) \
  $(foreach corner,$(SUPPLY_CORNERS),--corner $(corner)=$(SUPPLY_VOLTS_$(corner)) \
    --spef $(corner)=$(SIGNOFF_RUN)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef $(addprefix --lib $(corner)=,$(HANDOFF_LIBS_$(corner))))

.PHONY: supply-currents supply-currents-fails

supply-currents: $(FINAL_NETLIST)
	$(SUPPLY) --out $(SUPPLY_DIR)

# A workload window during configuration, while the engine is idle, must fail. So must a BIST window that runs
# past the end of every group's march, before any window is dumped, and a 1 us window from 10 us into the march,
# where the march addresses lie above every partner macro of groups 0 to 3 at both speed grades.
supply-currents-fails: $(FINAL_NETLIST)
	mkdir -p $(dir $(SUPPLY_DIR))
	! $(SUPPLY) --workload-window 200000:10000 --out $(SUPPLY_DIR)_idle > $(SUPPLY_DIR)_idle.log 2>&1
	tail -3 $(SUPPLY_DIR)_idle.log
	grep -q "so the engine is not busy$$" $(SUPPLY_DIR)_idle.log
	! $(SUPPLY) --bist-window 30000:20000 --out $(SUPPLY_DIR)_late > $(SUPPLY_DIR)_late.log 2>&1
	tail -1 $(SUPPLY_DIR)_late.log
	grep -q "^supply-currents: FAIL no window in group 0, 1, 2, 3, 4, 5, 6, 7: " $(SUPPLY_DIR)_late.log
	! ls $(SUPPLY_DIR)_late/*.vcd 2> /dev/null
	! $(SUPPLY) --bist-window 10000:1000 --out $(SUPPLY_DIR)_short > $(SUPPLY_DIR)_short.log 2>&1
	tail -1 $(SUPPLY_DIR)_short.log
	grep -q "^supply-currents: FAIL the window of group 0 has no BIST access on u_wb_0$$" $(SUPPLY_DIR)_short.log

# power of a sign-off run by group and by unit, with its register clock nets, from the inputs of its power session
.PHONY: power-breakdown power-breakdown-fails

BREAKDOWN_SIGNOFF ?= $(SIGNOFF_RUN)
BREAKDOWN_DIR = $(BUILD)/power
BREAKDOWN_SESSION = $(BREAKDOWN_DIR)/session
BREAKDOWN = $(PYTHON) scripts/power_breakdown.py --session $(BREAKDOWN_SESSION)

power-breakdown:
	rm -rf $(BREAKDOWN_SESSION) && mkdir -p $(BREAKDOWN_SESSION)
	BREAKDOWN_POWER_TCL=$(BREAKDOWN_SIGNOFF)/power/power.tcl BREAKDOWN_OUT=$(BREAKDOWN_SESSION) \
	  openroad -exit -no_init -threads $(THREADS) scripts/power_breakdown.tcl > $(BREAKDOWN_DIR)/session.log 2>&1 \
	  || (tail $(BREAKDOWN_DIR)/session.log; false)
	$(BREAKDOWN) --signoff $(BREAKDOWN_SIGNOFF) --clock-nets $(BREAKDOWN_DIR)/clock_nets.tsv > $(BREAKDOWN_DIR)/breakdown.rst.part
	mv $(BREAKDOWN_DIR)/breakdown.rst.part $(BREAKDOWN_DIR)/breakdown.rst
	sed -n '/^By group/,/^total/p' $(BREAKDOWN_DIR)/breakdown.rst

# the run's instance table cut short after 100,000 lines must fail, on the session that power-breakdown left
power-breakdown-fails:
	test -f $(BREAKDOWN_SESSION)/netlist.v || (echo "no session in $(BREAKDOWN_SESSION), run make power-breakdown first"; false)
	rm -rf $(BREAKDOWN_DIR)/truncated && mkdir -p $(BREAKDOWN_DIR)/truncated/power
	ln -s $(abspath $(BREAKDOWN_SIGNOFF))/report.json $(abspath $(BREAKDOWN_SIGNOFF))/activity $(BREAKDOWN_DIR)/truncated/
	ln -s $(abspath $(BREAKDOWN_SIGNOFF))/power/unannotated.txt $(BREAKDOWN_DIR)/truncated/power/
	head -n 100000 $(BREAKDOWN_SIGNOFF)/power/instances.tsv > $(BREAKDOWN_DIR)/truncated/power/instances.tsv
	! $(BREAKDOWN) --signoff $(BREAKDOWN_DIR)/truncated > $(BREAKDOWN_DIR)/truncated/breakdown.rst 2> $(BREAKDOWN_DIR)/truncated/run.log
	cat $(BREAKDOWN_DIR)/truncated/run.log
	grep -q "instances.tsv and the netlist differ" $(BREAKDOWN_DIR)/truncated/run.log

# scan_en and test_mode freed from the capture mode's case analysis and timed against the capture edge, on the
# sign-off run's layout and extraction at each corner; every path from both pins must meet it, and scan_en must
# reach the SCE pin of every clock gate
SETTLE_CORNERS = slow typ fast
SETTLE = $(foreach corner,$(SETTLE_CORNERS),SETTLE_WINDOW=$(SETTLE_WINDOW) \
  $(call SIGNOFF_SESSION,$(corner),$(SIGNOFF_RUN),constraints/capture.sdc) scripts/capture_settling.tcl \
  > $(SETTLE_DIR)/$(corner).log 2>&1 || { tail $(SETTLE_DIR)/$(corner).log; exit 1; };) \
  awk -v corners="$(foreach corner,$(SETTLE_CORNERS),$(SIGNOFF_CORNER_$(corner)))" -v gates=$(CLOCK_GATES) \
    -v table=$(SETTLE_DIR)/sce.txt -f scripts/capture_settling.awk $(addprefix $(SETTLE_DIR)/,$(addsuffix .log,$(SETTLE_CORNERS)))

.PHONY: check-capture-settling check-capture-settling-fails

check-capture-settling: SETTLE_DIR = $(CHECKS_DIR)/settle
check-capture-settling:
	rm -rf $(SETTLE_DIR) && mkdir -p $(SETTLE_DIR)
	@$(SETTLE)

# pins that change 0.2 ns before the capture edge must fail
check-capture-settling-fails: SETTLE_DIR = $(CHECKS_DIR)/settle_late
check-capture-settling-fails: SETTLE_WINDOW = 39.8
check-capture-settling-fails:
	rm -rf $(SETTLE_DIR) && mkdir -p $(SETTLE_DIR)
	@! ( $(SETTLE) )

# gated read register of each SRAM wrapper against a free-running one, proved by k-induction
READ_GATES_DIR = $(BUILD)/read_gates
READ_GATES_SIZES = 512x32 256x32 64x64
READ_GATES_PROVE = sby -f -j $(THREADS)

.PHONY: check-read-gates check-read-gates-fails

check-read-gates:
	@rm -rf $(READ_GATES_DIR)/proof && mkdir -p $(READ_GATES_DIR)/proof
	@READ_GATE_RTL=$(abspath rtl) $(READ_GATES_PROVE) \
	  --prefix $(abspath $(READ_GATES_DIR))/proof/read_gates tests/formal/read_gates.sby > $(abspath $(READ_GATES_DIR))/proof/run.log 2>&1; \
	result=$$?; \
	for size in $(READ_GATES_SIZES); do \
	  log=$(abspath $(READ_GATES_DIR))/proof/read_gates_sram_$$size/logfile.txt; \
	  if grep -q "successful proof by k-induction" $$log 2>/dev/null && grep -q "DONE (PASS" $$log; then \
	    echo "inb_sram_$$size: read register proved"; \
	  else \
	    echo "inb_sram_$$size: not proved, see $$log"; result=1; \
	  fi; \
	done; \
	exit $$result

# a read module without the BIST read under the 64x64 wrapper, and a 256x32 wrapper that hides reads with a
# write from its read module, must each give a counterexample
READ_GATES_BAD = $(READ_GATES_DIR)/bad
READ_GATES_REFUTE = ! READ_GATE_RTL=$(abspath $(READ_GATES_BAD))/$(1) $(READ_GATES_PROVE) -d $(READ_GATES_BAD)/$(1)/proof \
  tests/formal/read_gates.sby sram_$(2) > $(READ_GATES_BAD)/$(1).log 2>&1 && grep "returned FAIL for basecase" $(READ_GATES_BAD)/$(1).log \
  && grep "failed assertion" $(READ_GATES_BAD)/$(1).log

check-read-gates-fails:
	rm -rf $(READ_GATES_BAD) && mkdir -p $(READ_GATES_BAD)/no_bist $(READ_GATES_BAD)/no_write
	cp rtl/inb_clock_gate.sv rtl/inb_sram_64x64.sv $(READ_GATES_BAD)/no_bist/
	cp rtl/inb_clock_gate.sv rtl/inb_sram_read.sv $(READ_GATES_BAD)/no_write/
	sed 's/bist_en ? (bist_men && bist_ren) : (macro_men && ren)/macro_men \&\& ren/' rtl/inb_sram_read.sv \
	  > $(READ_GATES_BAD)/no_bist/inb_sram_read.sv
	grep -q "macro_read <= macro_men && ren;" $(READ_GATES_BAD)/no_bist/inb_sram_read.sv
	sed 's/\.ren  *(ren)/.ren (ren \&\& !wen)/' rtl/inb_sram_256x32.sv > $(READ_GATES_BAD)/no_write/inb_sram_256x32.sv
	grep -q ".ren (ren && !wen)" $(READ_GATES_BAD)/no_write/inb_sram_256x32.sv
	$(call READ_GATES_REFUTE,no_bist,64x64)
	$(call READ_GATES_REFUTE,no_write,256x32)

# Slew, capacitance and fanout on every pin of the scan_en and test_mode trees at the three corners, with the
# constants of the capture mode freed, since every sign-off mode holds both trees constant. A slew limit of
# 0.5 ns must fail.
.PHONY: check-test-trees check-test-trees-fails
TREES_CORNERS = slow typ fast
TREES = $(foreach corner,$(TREES_CORNERS),$(call SIGNOFF_SESSION,$(corner),$(SIGNOFF_RUN),constraints/capture.sdc) \
  scripts/test_trees.tcl > $(TREES_DIR)/$(corner).log 2>&1 || { grep "^TREE" $(TREES_DIR)/$(corner).log; tail -3 $(TREES_DIR)/$(corner).log; exit 1; }; \
  grep "^TREE" $(TREES_DIR)/$(corner).log;)

check-test-trees: TREES_DIR = $(CHECKS_DIR)/trees
check-test-trees:
	@rm -rf $(TREES_DIR) && mkdir -p $(TREES_DIR)
	@$(TREES)

check-test-trees-fails: TREES_DIR = $(CHECKS_DIR)/trees_tight
check-test-trees-fails:
	@rm -rf $(TREES_DIR) && mkdir -p $(TREES_DIR)
	@! ( export TREES_MAX_SLEW=0.5; $(TREES) )

# Every clock gate's test enable from the scan_en pad through an even number of inverters, and test_mode on the
# test multiplexers alone. A copy of the final database with one gate's SCE moved to the test_mode tree must fail
# at that gate alone.
.PHONY: check-test-enables check-test-enables-fails
TEST_ENABLES = $(ROUTER) -exit -no_init scripts/check_test_enables.tcl

check-test-enables:
	CHECK_DB=$(FLOW_RESULTS)/6_final.odb $(TEST_ENABLES)

TEST_ENABLE_FAULT_GATE = u_core.u_blk_sched.g_coef_word\[3\].u_gate.u_gate

check-test-enables-fails:
	mkdir -p $(CHECKS_DIR)
	FAULT_DB=$(FLOW_RESULTS)/6_final.odb FAULT_GATE='$(TEST_ENABLE_FAULT_GATE)' FAULT_OUT=$(CHECKS_DIR)/test_enable_fault.odb \
	  $(ROUTER) -exit -no_init scripts/test_enable_fault.tcl > $(CHECKS_DIR)/test_enable_fault.log 2>&1 \
	  || (tail $(CHECKS_DIR)/test_enable_fault.log; false)
	! CHECK_DB=$(CHECKS_DIR)/test_enable_fault.odb $(TEST_ENABLES) > $(CHECKS_DIR)/test_enables_fault.log 2>&1
	tail -2 $(CHECKS_DIR)/test_enables_fault.log
	grep -q "FAIL 1 faults" $(CHECKS_DIR)/test_enables_fault.log

OWN_CHECKS = check-scan check-capture check-xprop check-em check-tm2 check-trunk check-top-layer check-bist-netlist check-peak-power \
  check-capture-settling check-read-gates check-floorplan-final check-test-enables check-test-trees check-reset-race unit

.PHONY: signoff

# every own check runs after a failure too, so that one run shows all that is missed;
# SIGNOFF_FLAGS=--release applies the release bars, under which nothing may be open
SIGNOFF_FLAGS ?=
# The steps go on after a failure and the failed ones are named at the end. The sign-off command has a line
# of its own, without make, so that a dry run (make -n) prints it instead of starting it.
FAILED_STEPS = $(BUILD)/failed_$@
RUN_STEPS = for step in $(1); do $(MAKE) --no-print-directory $$step $(2) || echo $$step >> $(FAILED_STEPS); done
REPORT_STEPS = if [ -s $(FAILED_STEPS) ]; then echo "make $@: failed:" $$(cat $(FAILED_STEPS)); false; fi
# The same, CHECK_JOBS steps at once, each with its log in build/steps (named with TAG) printed when it ends.
# The netlist that they share is written first.
CHECK_JOBS = 4
STEP_LOGS = $(BUILD)/steps
RUN_PARALLEL = $(MAKE) --no-print-directory final-netlist $(2) || echo final-netlist >> $(FAILED_STEPS); \
  $(MAKE) --no-print-directory -k -j $(CHECK_JOBS) $(addprefix step/,$(1)) STEP_VARS='$(2)' STEP_TAG=$(3) \
  FAILED_STEPS=$(abspath $(FAILED_STEPS)) || true

step/%:
	@mkdir -p $(STEP_LOGS)
	@$(MAKE) --no-print-directory $* $(STEP_VARS) > $(STEP_LOGS)/$*$(STEP_TAG).log 2>&1 || echo $*$(STEP_TAG) >> $(FAILED_STEPS); \
	  echo "== $* $(STEP_VARS)"; tail -n 15 $(STEP_LOGS)/$*$(STEP_TAG).log

# The sign-off runs of both grades go side by side as far as memory allows, each with its own log. One run took
# up to 20.1 GB of memory (record 020), so each is given 21 GB. The own checks then judge the layout, and those
# that depend on the core period run for each grade.
SIGNOFF_PEAK_GB = 21
SIGNOFF_JOBS = $(shell awk -v peak=$(SIGNOFF_PEAK_GB) '/^MemTotal:/ {jobs = int($$2 / 1048576 / peak); print (jobs < 1 ? 1 : jobs)}' /proc/meminfo)
SIGNOFF_RUN_TARGETS = $(foreach grade,$(GRADES),signoff-run-$(grade))
GRADE_CHECKS = check-bist-netlist check-peak-power check-bist-timed

.PHONY: signoff signoff-runs $(SIGNOFF_RUN_TARGETS)

signoff: gds
	@rm -f $(FAILED_STEPS)
	@mkdir -p $(BUILD)/signoff
	@echo "make signoff: $(words $(SIGNOFF_RUN_TARGETS)) sign-off runs, at most $(SIGNOFF_JOBS) at once"
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) signoff-runs FAILED_STEPS=$(abspath $(FAILED_STEPS))
	@$(call RUN_PARALLEL,$(OWN_CHECKS),GRADE=118,)
	@$(call RUN_PARALLEL,$(GRADE_CHECKS),GRADE=135,_135)
	@$(REPORT_STEPS)

signoff-runs: $(SIGNOFF_RUN_TARGETS)

# the sign-off command has a line of its own, without make, so that a dry run (make -n) prints it
SIGNOFF_RUN_SUFFIX = $(if $(filter 118,$*),,_$*)
$(SIGNOFF_RUN_TARGETS): signoff-run-%:
	@signoff run signoff/inb_chip$(SIGNOFF_RUN_SUFFIX).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full$(SIGNOFF_RUN_SUFFIX) \
	  > $(BUILD)/signoff/full$(SIGNOFF_RUN_SUFFIX).log 2>&1 || echo signoff-$* >> $(FAILED_STEPS)
	@tail -3 $(BUILD)/signoff/full$(SIGNOFF_RUN_SUFFIX).log

# A release: sign-off at both grades under the release bars with every own check, then the timed capture and
# its failing case, the hand-off views read back, the lockup-latch paths and the report excerpts of both
# grades. Each step runs after a failure too.
RELEASE_STEPS = check-capture-timed-fails check-capture-enable-fails handoff lockup-paths

.PHONY: release extra-drc
release:
	@rm -f $(FAILED_STEPS)
	@$(call RUN_STEPS,signoff,SIGNOFF_FLAGS=--release)
	@$(call RUN_STEPS,check-capture-timed,)
	@$(call RUN_PARALLEL,$(RELEASE_STEPS),,)
	@$(call RUN_STEPS,excerpts,)
	@$(call RUN_STEPS,excerpts,GRADE=135)
	@$(REPORT_STEPS)

# the kit's extra DRC rules, which sign-off leaves out at this size, on the GDS that make gds wrote, in a folder of their own
EXTRA_DRC_RUN = $(BUILD)/signoff/extra
extra-drc: $(CHIP_GDS)
	signoff run signoff/inb_chip_extra.toml --only drc -j $(THREADS) --out $(EXTRA_DRC_RUN)

# equivalence of the placed netlist with the RTL
include tools/equivalence.mk

EQUIV_DB = $(FLOW_RESULTS)/3_3_place_gp.odb
# the chains drive the scan outputs, which the RTL ties low, so both designs leave them out
EQUIV_DROP_PORTS = scan_out
EQUIV_NETLIST = COMPARE_DB=$(EQUIV_DB) COMPARE_DROP_PORTS='$(addsuffix *,$(EQUIV_DROP_PORTS))' \
  COMPARE_PHYSICAL_CELLS='bondpad_70x70 sg13g2_Filler* sg13g2_Corner' \
  $(ROUTER) -exit -no_init -threads $(THREADS) scripts/write_compare_netlist.tcl

.PHONY: equivalence equivalence-fails

equivalence:
	@test -f $(EQUIV_DB) || (echo "no placed database $(EQUIV_DB)"; false)
	mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_STAGES)
	COMPARE_NETLIST=$(EQUIV_DIR)/in/placed.v $(EQUIV_NETLIST) > $(EQUIV_DIR)/placed.v.log 2>&1 || (tail $(EQUIV_DIR)/placed.v.log; false)
	$(EQUIV_REFERENCE)
	$(call EQUIV_PROVE,placed)

# the placed netlist with inputs of the two AND terms of one gate swapped must differ
equivalence-fails:
	@test -f $(EQUIV_DB) || (echo "no placed database $(EQUIV_DB)"; false)
	mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_STAGES)
	COMPARE_NETLIST=$(EQUIV_DIR)/in/swapped.v COMPARE_SWAP='sg13g2_a22oi_1 A1 B1' $(EQUIV_NETLIST) \
	  > $(EQUIV_DIR)/swapped.v.log 2>&1 || (tail $(EQUIV_DIR)/swapped.v.log; false)
	grep swapped $(EQUIV_DIR)/swapped.v.log
	$(EQUIV_REFERENCE)
	$(call EQUIV_REFUTE,swapped)

# checks of the placed design, which the flow also runs after global placement
.PHONY: place-checks place-checks-fails

PLACE_CHECKS_DIR = $(BUILD)/place_checks
PLACE_CHECK = $(LAYOUT_PERIOD) CHECK_LIBS="$(SLOW_CELL_LIB) $(SLOW_IO_LIB) $(SLOW_MACRO_LIBS)" CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb \
  $(ROUTER) -exit -no_init -threads $(THREADS) flow/check_placed.tcl
PLACE_CASES = tests/cases/place

place-checks:
	PLACE_CHECK_SDC=constraints/flow.sdc $(PLACE_CHECK)

# each bad case must fail its own check: a constraint on a missing port, clocks without port budgets,
# one history macro on top of another, and the coefficient macro off its supplies
place-checks-fails:
	mkdir -p $(PLACE_CHECKS_DIR)
	! PLACE_CHECK_SDC=$(PLACE_CASES)/unmatched.sdc $(PLACE_CHECK) > $(PLACE_CHECKS_DIR)/unmatched.log 2>&1
	grep "constraints match nothing" $(PLACE_CHECKS_DIR)/unmatched.log
	! PLACE_CHECK_SDC=$(PLACE_CASES)/unconstrained.sdc $(PLACE_CHECK) > $(PLACE_CHECKS_DIR)/unconstrained.log 2>&1
	grep "unconstrained endpoints" $(PLACE_CHECKS_DIR)/unconstrained.log
	! PLACE_CHECK_SDC=constraints/flow.sdc CHECK_EDIT=$(PLACE_CASES)/macro_overlap.tcl $(PLACE_CHECK) > $(PLACE_CHECKS_DIR)/macro.log 2>&1
	grep "u_hist_0.u_mem overlaps" $(PLACE_CHECKS_DIR)/macro.log
	! PLACE_CHECK_SDC=constraints/flow.sdc CHECK_EDIT=$(PLACE_CASES)/floating_supply.tcl $(PLACE_CHECK) > $(PLACE_CHECKS_DIR)/supply.log 2>&1
	grep "supply pins on no supply net.*u_coef.u_mem/VDD!" $(PLACE_CHECKS_DIR)/supply.log

# the synthesis, router and equivalence tools come with the machine image
.PHONY: tools-present

tools-present:
	@for command in $(firstword $(SYNTHESIZE)) $(EQUIV_CHECKER); do \
	  command -v $$command > /dev/null || { echo "$$command is not on PATH"; exit 1; }; \
	done
	@test -n "$(ROUTER)" || { echo "the router is not on PATH"; exit 1; }

# shift-mode paths through the lockup latches of chain 1, from a sign-off run, one corner a session
LOCKUP_SIGNOFF ?= $(SIGNOFF_RUN)
LOCKUP_SLACK = slack [(]

.PHONY: lockup-paths

lockup-paths:
	mkdir -p $(CHECKS_DIR)
	$(foreach corner,fast slow,$(call SIGNOFF_SESSION,$(corner),$(LOCKUP_SIGNOFF),constraints/shift.sdc) \
	  scripts/lockup_paths.tcl \
	  > $(CHECKS_DIR)/lockup_$(corner).log 2>&1 || { tail $(CHECKS_DIR)/lockup_$(corner).log; exit 1; }; \
	  grep -q "$(LOCKUP_SLACK)" $(CHECKS_DIR)/lockup_$(corner).log || { echo "no lockup path in $(CHECKS_DIR)/lockup_$(corner).log"; exit 1; }; \
	  echo "$(corner):"; grep -E "^===|$(LOCKUP_SLACK)" $(CHECKS_DIR)/lockup_$(corner).log | paste - - | awk '{print "  " $$2, $$3, $$4, $$5, $$6}';)

# excerpt of a signed-off layout for its run record: worst paths, clock arrivals, drop, EM and trunk widths
.PHONY: excerpts excerpts-fails

EXCERPT_LAYOUT ?= $(FLOW_RESULTS)
EXCERPT_SIGNOFF ?= $(SIGNOFF_RUN)
EXCERPT_DIR = $(BUILD)/excerpts
EXCERPT_OUT ?= $(EXCERPT_DIR)/paths-and-clocks$(GRADE_SUFFIX).txt
EXCERPT_RUN ?= the layout in $(EXCERPT_LAYOUT)
EXCERPT_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
EXCERPT_DEF = $(EXCERPT_LAYOUT)/6_final.def
EXCERPT_LEFS = $(TECH_LEF) $(CELL_LEF) $(IO_LEF) $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(MACRO_LEFS)
EXCERPT_WRITE = $(PYTHON) scripts/write_excerpts.py --def $(EXCERPT_DEF) --em-log $(EXCERPT_DIR)/em.log \
  --trunk-log $(EXCERPT_DIR)/trunk.log $(foreach corner,$(EXCERPT_CORNERS),--latency $(corner)=$(EXCERPT_DIR)/latency_$(corner).txt)

# one timing session per corner, because several corners in one session mix their delays
$(EXCERPT_DIR)/latency_%.txt: $(EXCERPT_SIGNOFF)/parasitics/%.spef $(EXCERPT_DEF) scripts/clock_latency.tcl
	mkdir -p $(EXCERPT_DIR)
	LATENCY_LIBS="$(HANDOFF_LIBS_$(firstword $(subst _, ,$*)))" LATENCY_LEFS="$(EXCERPT_LEFS)" LATENCY_DEF=$(EXCERPT_DEF) \
	  LATENCY_SDC=constraints/func.sdc LATENCY_SPEF=$< LATENCY_OUT=$@.part \
	  $(ROUTER) -exit -no_init -threads $(THREADS) scripts/clock_latency.tcl > $(EXCERPT_DIR)/latency_$*.log 2>&1 \
	  || (tail $(EXCERPT_DIR)/latency_$*.log; false)
	mv $@.part $@

# only the tables of check-em and check-trunk are read, so their verdicts go into the excerpt instead of stopping it
excerpts: $(foreach corner,$(EXCERPT_CORNERS),$(EXCERPT_DIR)/latency_$(corner).txt)
	-$(PYTHON) scripts/check_em.py --ir $(EXCERPT_SIGNOFF)/ir --def $(EXCERPT_DEF) --tech-lef $(TECH_LEF) \
	  $(addprefix --lef ,$(CELL_LEF) $(IO_LEF) $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(MACRO_LEFS)) > $(EXCERPT_DIR)/em.log 2>&1
	-$(PYTHON) scripts/check_trunk.py $(EXCERPT_DEF) --tech-lef $(TECH_LEF) --lef $(IO_LEF) --lef $(CELL_LEF) \
	  > $(EXCERPT_DIR)/trunk.log 2>&1
	$(EXCERPT_WRITE) --signoff $(EXCERPT_SIGNOFF) --out $(EXCERPT_OUT) \
	  --title "Written by make excerpts on $(EXCERPT_RUN), with scripts of commit $$(git rev-parse --short HEAD)."

# a copy of the sign-off report without its ir check must fail rather than print a drop of zero
excerpts-fails: $(foreach corner,$(EXCERPT_CORNERS),$(EXCERPT_DIR)/latency_$(corner).txt)
	rm -rf $(EXCERPT_DIR)/no_ir && mkdir -p $(EXCERPT_DIR)/no_ir
	ln -s $(abspath $(EXCERPT_SIGNOFF))/timing $(abspath $(EXCERPT_SIGNOFF))/ir $(EXCERPT_DIR)/no_ir/
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["ir"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(EXCERPT_SIGNOFF)/report.json $(EXCERPT_DIR)/no_ir/report.json
	! $(EXCERPT_WRITE) --signoff $(EXCERPT_DIR)/no_ir --out $(EXCERPT_DIR)/no_ir/excerpt.txt --title "no ir" \
	  > $(EXCERPT_DIR)/no_ir/run.log 2>&1
	cat $(EXCERPT_DIR)/no_ir/run.log
	grep -q "report.json has no check ir" $(EXCERPT_DIR)/no_ir/run.log
