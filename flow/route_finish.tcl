# repair on the routed design, then the core clock trunk at twice the least width
source $::env(ROUTED_REPAIR_TCL)
source flow/trunk_width.tcl
