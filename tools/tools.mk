SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null)
ROUTER := $(shell command -v laypnr)

SYNTHESIZE = gatesyn tools/synth.tcl
