# delays of a sign-off run's layout at one corner, for a timed simulation of the netlist
source scripts/signoff_session.tcl
write_sdf -divider . -digits 4 $::env(SDF_FILE)
