# The last slew, capacitance and timing misses of the routed design, found on the router's extraction.
# Each round routes what it changed and extracts again, and a round that makes things worse is undone.
repair_routed_timing -rounds 1 -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_margin 0.05 \
  -design_args [list -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)]
