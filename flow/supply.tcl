proc lef_current_limits {lef} {
  set limits {}
  set layer ""
  set file [open $lef]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)} $line -> limit] && $layer ne ""} {
      dict set limits $layer $limit
    }
  }
  close $file
  return $limits
}

proc lef_sheet_resistance {lef} {
  set sheets {}
  set layer ""
  set file [open $lef]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)} $line -> sheet] && $layer ne ""} {
      dict set sheets $layer $sheet
    }
  }
  close $file
  return $sheets
}

# generated via rules: cut layer -> cut size and the largest metal enclosure
proc lef_via_rules {lef} {
  set rules {}
  set rule ""
  set file [open $lef]
  foreach line [split [read $file] "\n"] {
    if {[regexp -nocase {^\s*VIARULE\s+\S+\s+GENERATE} $line]} {
      set rule [dict create enclosure 0.0]
    } elseif {$rule ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      dict set rule layer $layer
    } elseif {$rule ne "" && [regexp {^\s*ENCLOSURE\s+([0-9.]+)\s+([0-9.]+)} $line -> first second]} {
      dict set rule enclosure [expr {max([dict get $rule enclosure], $first, $second)}]
    } elseif {$rule ne "" && [regexp {^\s*RECT\s+(-?[0-9.]+)\s+\S+\s+(-?[0-9.]+)} $line -> low high]} {
      dict set rules [dict get $rule layer] [expr {$high - $low + 2.0 * [dict get $rule enclosure]}]
    } elseif {[regexp -nocase {^\s*END\s} $line]} {
      set rule ""
    }
  }
  close $file
  return $rules
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

# currents in mA, lengths in um, drops in mV
set ::supply_limits [lef_current_limits $::env(TECH_LEF)]
set ::supply_sheets [lef_sheet_resistance $::env(TECH_LEF)]
set ::supply_vias [lef_via_rules $::env(TECH_LEF)]
set ::supply_current [expr {$::env(PEAK_POWER_MW) / $::env(SUPPLY_VOLTS)}]
set ::supply_drop [expr {$::env(IR_DROP_PCT) / 100.0 * $::env(SUPPLY_VOLTS) * 1000.0}]
set ::supply_pads_per_rail 6
set ::supply_pad_current [expr {$::supply_current / $::supply_pads_per_rail}]

# share of the drop taken by each level of the grid
set ::ring_drop [expr {0.2 * $::supply_drop}]
set ::mesh_drop [expr {0.4 * $::supply_drop}]

proc em_width {current layer} {
  expr {$current / ($::env(EM_SHARE) * [dict get $::supply_limits $layer])}
}

# the ring between two pads of one rail is fed from both ends and loaded along its length
proc ring_width {ring_side} {
  set pad_spacing [expr {4.0 * $ring_side / $::supply_pads_per_rail}]
  set sheet [expr {max([dict get $::supply_sheets TopMetal1], [dict get $::supply_sheets TopMetal2])}]
  set ir [expr {$::supply_pad_current * $sheet * $pad_spacing / (8.0 * $::ring_drop)}]
  set em [expr {max([em_width $::supply_pad_current TopMetal1], [em_width $::supply_pad_current TopMetal2])}]
  snap_up [expr {max($ir, $em)}] 0.5
}

# a strap of the top mesh carries half the current of its pitch over half the core, fed from the ring at both ends
proc strap_width {layer pitch core_side least} {
  set density [expr {$::supply_current / ($core_side * $core_side)}]
  set ir [expr {0.5 * $density * $pitch * [dict get $::supply_sheets $layer] * $core_side * $core_side / (8.0 * $::mesh_drop)}]
  set em [em_width [expr {0.5 * $density * $pitch * $core_side / 2.0}] $layer]
  snap_up [expr {max($ir, $em, $least)}] 0.01
}

# TopMetal2 lines wider than 5 um need 5 um beside each other over long runs
proc top_spacing {width least} {
  expr {$width > 5.0 ? 5.0 : $least}
}

set ::ring_offset 4.0
set ::ring_least_spacing 2.0
proc ring_band {ring_width} {
  expr {$::ring_offset + 2.0 * $ring_width + [top_spacing $ring_width $::ring_least_spacing]}
}
