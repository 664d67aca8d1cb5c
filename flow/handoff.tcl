foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set out $::env(HANDOFF_DIR)

# abstract and netlist
if {$::env(HANDOFF_CORNER) eq ""} {
  write_abstract_lef $out/inb_chip.lef

  # physical cells carry no logic, so the netlist leaves them out
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_Filler* [$master getName]]
          || [$master getName] in {sg13g2_Corner sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/inb_chip.v
  exit
}

# A timing model counts the board's driving cell into every arc, so the model leaves it out
rename set_driving_cell board_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
write_timing_model -library_name inb_chip_$::env(HANDOFF_CORNER) $out/inb_chip_$::env(HANDOFF_CORNER).lib
