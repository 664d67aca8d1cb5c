set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 3.78

# each macro's read registers are fenced into the first rows beyond its pin-edge halo, so that A_DOUT stays short.
# the fence lets other cells in, because ties and hold buffers share these rows.
set pin_halo [expr {round($::env(MACRO_PIN_HALO) * $dbu)}]
set depth [expr {round($::env(READ_REGISTER_ROWS) * $row_height * $dbu)}]
set fenced 0
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  set registers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] isSequential]} {
        lappend registers [$load getInst]
      }
    }
  }
  if {![llength $registers]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set bottom [expr {[$box yMin] - $pin_halo - $depth}]
    set top [expr {[$box yMin] - $pin_halo}]
  } else {
    set bottom [expr {[$box yMax] + $pin_halo}]
    set top [expr {[$box yMax] + $pin_halo + $depth}]
  }
  set region [odb::dbRegion_create $block "read_[$inst getName]"]
  odb::dbBox_create $region [$box xMin] $bottom [$box xMax] $top
  foreach register $registers {
    $region addInst $register
  }
  incr fenced [llength $registers]
}
puts "read registers: $fenced fenced beside their macros' pins"
