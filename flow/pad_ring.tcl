set block [ord::get_db_block]

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows
set pad_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

# pads by the port they drive or read, supply pads by kind
set signal_pads {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      dict set signal_pads [$bterm getName] [$inst getName]
    }
  }
}
set supply_pads {}
foreach kind {VDD VSS IOVDD IOVSS} master {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  dict set supply_pads $kind [lsort -dictionary $names]
}

proc side_pads {slots} {
  upvar signal_pads signal_pads supply_pads supply_pads
  set names {}
  foreach slot $slots {
    if {[dict exists $supply_pads $slot]} {
      set pool [dict get $supply_pads $slot]
      if {![llength $pool]} {
        error "no $slot pad left for slot"
      }
      lappend names [lindex $pool 0]
      dict set supply_pads $slot [lrange $pool 1 end]
    } elseif {[dict exists $signal_pads $slot]} {
      lappend names [dict get $signal_pads $slot]
      dict unset signal_pads $slot
    } else {
      error "no pad drives or reads port $slot"
    }
  }
  return $names
}

# west, sample port, bottom to top
set west {
  smp_ready smp_valid smp_chan[0] smp_chan[1] smp_chan[2] smp_data[0] smp_data[1] smp_data[2]
  VDD smp_data[3] VSS
  smp_data[4] smp_data[5] smp_data[6] smp_data[7] smp_data[8] smp_data[9] smp_data[10] smp_data[11]
}
# north, clocks, resets and ring, left to right
set north {
  IOVDD core_rst_n if_rst_n VDD ring_rst_n VSS IOVSS core_clk IOVDD if_clk
  ring_clk IOVSS ring_sdi VDD ring_capture VSS ring_update IOVDD ring_sdo
}
# east, modem port, bottom to top
set east {
  mdm_ready mdm_valid mdm_rel mdm_chan[0] mdm_chan[1] mdm_chan[2] IOVSS mdm_data[0] mdm_data[1]
  VDD mdm_data[2] VSS
  mdm_data[3] mdm_data[4] IOVDD mdm_data[5] mdm_data[6] mdm_data[7] mdm_data[8] mdm_data[9]
}
# south, test, left to right
set south {
  IOVSS scan_in[0] scan_in[1] VDD scan_en test_mode IOVDD VSS bist_mode
  IOVSS bist_done bist_fail VDD IOVDD scan_out[0] VSS scan_out[1] IOVSS
}

set pads {}
foreach row {IO_WEST IO_NORTH IO_EAST IO_SOUTH} slots [list $west $north $east $south] {
  set names [side_pads $slots]
  place_pads -row $row $names
  lappend pads {*}$names
}

if {[dict size $signal_pads]} {
  error "pads without a side: [dict keys $signal_pads]"
}
dict for {kind pool} $supply_pads {
  if {[llength $pool]} {
    error "$kind pads without a side: $pool"
  }
}

# corners, fillers between pads, bond pads
place_corners sg13g2_Corner
set fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$fillers
}
connect_by_abutment
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pads -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
remove_io_rows

# supply pads must not abut, because some break the kit's rules beside another pad
set pad_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "PAD_POWER"} {
    lappend pad_boxes [$inst getName] [$inst getBBox]
  }
}
foreach {name box} $pad_boxes {
  foreach {other other_box} $pad_boxes {
    if {$name ne $other
        && [$box xMin] <= [$other_box xMax] && [$other_box xMin] <= [$box xMax]
        && [$box yMin] <= [$other_box yMax] && [$other_box yMin] <= [$box yMax]} {
      error "supply pads $name and $other abut"
    }
  }
}
