# delays of a sign-off run's layout at one corner, for a timed simulation of the netlist
foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}
read_db $::env(SDF_SIGNOFF)/layout/final.odb
read_spef $::env(SDF_SIGNOFF)/parasitics/$::env(SDF_CORNER).spef
set ::clock_tree_built 1
read_sdc constraints/capture.sdc
set_propagated_clock [all_clocks]
write_sdf -divider . -digits 4 $::env(SDF_FILE)
