SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
ROUTER := $(shell command -v laypnr)

SYNTHESIZE = gatesyn tools/synth.tcl

# the router's own repair on the routed design, sourced by flow/route_finish.tcl
export ROUTED_REPAIR_TCL = tools/routed_repair.tcl
