# a sign-off run's layout with its extraction at one corner and one mode's constraints, the clock trees as built
foreach lib $::env(SESSION_LIBS) {
  read_liberty $lib
}
read_db $::env(SESSION_SIGNOFF)/layout/final.odb
read_spef $::env(SESSION_SIGNOFF)/parasitics/$::env(SESSION_CORNER).spef
set ::clock_tree_built 1
read_sdc $::env(SESSION_SDC)
set_propagated_clock [all_clocks]
