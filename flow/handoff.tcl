foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# A timing model counts the board's driving cell into every arc, so views leave it out
if {$::env(HANDOFF_CORNER) ne ""} {
  rename set_driving_cell board_driving_cell
  proc set_driving_cell {args} {}
}
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

set out $::env(HANDOFF_DIR)
if {$::env(HANDOFF_CORNER) eq ""} {
  write_abstract_lef $out/inb_chip.lef
  write_verilog $out/inb_chip.v
  write_sdc $out/inb_chip.sdc
} else {
  write_timing_model -library_name inb_chip_$::env(HANDOFF_CORNER) $out/inb_chip_$::env(HANDOFF_CORNER).lib
}
