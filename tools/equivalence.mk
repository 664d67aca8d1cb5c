# reference from the RTL, with the SRAMs as boxes and the pads as wires
EQUIV_DIR = $(BUILD)/eqcheck
EQUIV_LIBS = $(SLOW_CELL_LIB) $(SLOW_MACRO_LIBS)
EQUIV_REFERENCE = gatesyn ref --top inb_chip $(addprefix --lib ,$(EQUIV_LIBS) $(SLOW_IO_LIB)) \
  $(if $(EQ_TAPS),-G EQ_TAPS=$(EQ_TAPS)) $(addprefix --remove-port ,$(EQUIV_DROP_PORTS)) \
  --findings $(EQUIV_DIR)/in/reference.findings -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES) \
  > $(EQUIV_DIR)/reference.log 2>&1 && cp tools/eqcheck_pads.v $(EQUIV_DIR)/in/pads.v \
  || (tail $(EQUIV_DIR)/reference.log; false)

# Synthesis stages guide the search. Each stage netlist instantiates the pads, so it gets the same
# pad models as the two designs, or the checker reads no stage at all.
EQUIV_STAGES = rm -rf $(EQUIV_DIR)/in/st && cp -r $(SYNTH_STAGES) $(EQUIV_DIR)/in/st && \
  for stage in $(EQUIV_DIR)/in/st/*.v; do cat tools/eqcheck_pads.v >> $$stage; done

# job file from the template
EQUIV_CHECKER = eqcheck
equiv_comma := ,
equiv_space := $(subst x, ,x)
EQUIV_LIBERTY = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))
EQUIV_JOB = sed -e 's|@NAME@|$(1)|g' -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e 's|@THREADS@|$(THREADS)|' \
  -e 's|@BUDGET@|$(2)|' tools/eqcheck.yaml > $(EQUIV_DIR)/$(1).yaml

# The checker refuses paths through a link and inputs in its own folder, so it runs in the real folder with the inputs in in/.
# Only exit 0 is a proof, and 2 (no answer) fails like a difference.
EQUIV_PROVE = $(call EQUIV_JOB,$(1),600) && cd "$$(realpath $(EQUIV_DIR))" && \
  status=0 && $(EQUIV_CHECKER) --config $(1).yaml > $(1).out 2>&1 || status=$$?; \
  grep -h "Verdict" $(1).out || tail $(1).out; exit $$status

# A bad netlist must end in a difference (exit 1), not in a refusal or a time-out.
# A difference that rests on the pins shows within seconds, so its search gets a shorter budget.
EQUIV_REFUTE = $(call EQUIV_JOB,$(1),120) && cd "$$(realpath $(EQUIV_DIR))" && \
  status=0 && $(EQUIV_CHECKER) --config $(1).yaml > $(1).out 2>&1 || status=$$?; \
  grep -h "Verdict" $(1).out || tail $(1).out; test $$status -eq 1
