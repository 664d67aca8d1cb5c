foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set out $::env(HANDOFF_DIR)

# abstract and netlist
if {$::env(HANDOFF_CORNER) eq ""} {
  foreach name {core_clk if_clk ring_clk} {
    [$block findBTerm $name] setSigType CLOCK
  }
  write_abstract_lef $out/inb_chip.lef

  # A supply bond pad sits on a special net, which the netlist writer turns into a constant on its pin,
  # so these bond pads leave the netlist with their pads and the supplies stay in the LEF only
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bondpad_70x70"} {
      continue
    }
    set net [[$inst findITerm pad] getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      odb::dbInst_destroy $inst
    }
  }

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

# The model maps every supply to the core voltage, so IOVDD takes the kit I/O library's own value
set io_volts ""
foreach lib $::env(HANDOFF_LIBS) {
  if {[string match *sg13g2_io_* [file tail $lib]]} {
    set stream [open $lib]
    regexp {voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)} [read $stream] -> io_volts
    close $stream
  }
}
if {$io_volts eq ""} {
  error "no iovdd voltage in the I/O library"
}
set model $out/inb_chip_$::env(HANDOFF_CORNER).lib
set stream [open $model]
set text [read $stream]
close $stream
if {![regsub {voltage_map\("IOVDD", [0-9.]+\)} $text "voltage_map(\"IOVDD\", $io_volts)" text]} {
  error "no IOVDD voltage_map in $model"
}
set stream [open $model w]
puts -nonewline $stream $text
close $stream
