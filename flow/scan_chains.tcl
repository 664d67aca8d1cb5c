source flow/scan_common.tcl

read_db $::env(CHAINS_DB)
set block [ord::get_db_block]

proc pad_port {inst} {
  set port [[[$inst findITerm pad] getNet] get1stBTerm]
  expr {$port eq "NULL" ? "" : [$port getName]}
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^sg13g2_inv_} [[$inst getMaster] getName]
}

# chain inputs on a net, through the buffers and inverters that repair put in, as {iterm inverted}
proc chain_inputs {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" && [$inst findITerm SCE] ne "NULL"} {
      lappend found [list $iterm $inverted]
    } elseif {$pin eq "D" && [$inst findITerm GATE_N] ne "NULL"} {
      lappend found [list $iterm $inverted]
    } elseif {$pin eq "c2p" && [string match scan_out* [pad_port $inst]]} {
      lappend found [list $iterm $inverted]
    } elseif {[is_buffer $inst] || [is_inverter $inst]} {
      set output [$inst findITerm [expr {[is_inverter $inst] ? "Y" : "X"}]]
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[chain_inputs [$output getNet] [expr {$inverted ^ [is_inverter $inst]}]]
      }
    }
  }
  return $found
}

# the clock port of a pin, back through the tree's buffers and inverters and the clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_pad $inst]} {
      return [pad_port $inst]
    }
    if {[$inst findITerm GCLK] ne "NULL"} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_buffer $inst] || [is_inverter $inst]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

set instance_count [llength [$block getInsts]]
set path $::env(CHAINS_FILE)
set stream [open $path.part w]
puts $stream "chain position kind instance clock inverted"

foreach chain {0 1} {
  set position 0
  puts $stream "$chain $position scan_in scan_in\[$chain\] - 0"
  set net [[port_pad_pin "scan_in\[$chain\]" p2c] getNet]
  set flops 0
  set latches 0
  while {1} {
    set inputs [chain_inputs $net 0]
    if {[llength $inputs] != 1} {
      error "chain $chain has [llength $inputs] chain inputs on net [$net getName] after position $position"
    }
    lassign [lindex $inputs 0] iterm inverted
    set inst [$iterm getInst]
    incr position
    if {[is_pad $inst]} {
      set port [pad_port $inst]
      if {$port ne "scan_out\[$chain\]"} {
        error "chain $chain ends on $port, not on scan_out\[$chain\]"
      }
      puts $stream "$chain $position scan_out $port - $inverted"
      break
    }
    if {[$inst findITerm GATE_N] ne "NULL"} {
      set kind lockup
      set clock [clock_port [$inst findITerm GATE_N]]
      incr latches
    } else {
      set kind flop
      set clock [clock_port [$inst findITerm CLK]]
      incr flops
    }
    if {$clock eq ""} {
      error "no clock port found for [$inst getName]"
    }
    if {![$inst isPlaced]} {
      error "[$inst getName] is not placed"
    }
    # names as in the netlist, without the database's escapes on bus brackets
    regsub -all {\\(.)} [$inst getName] {\1} name
    puts $stream "$chain $position $kind $name $clock $inverted"
    if {$position > $instance_count} {
      error "chain $chain runs in a loop"
    }
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      error "[$inst getName] has no output net"
    }
  }
  puts "chains: chain $chain has $flops flops and $latches lockup latches"
}

close $stream
file rename -force $path.part $path
