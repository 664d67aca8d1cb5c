read_db $::env(COMPARE_DB)
set block [ord::get_db_block]

# outputs left out of the comparison go with their pads
foreach bterm [$block getBTerms] {
  set dropped 0
  foreach pattern $::env(COMPARE_DROP_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      set dropped 1
    }
  }
  if {!$dropped} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbBTerm_destroy $bterm
}

# A test case swaps two inputs of one gate. It takes the first gate of the kind that reads an input pad, so that the difference rests on the pins alone and no register state can hide it.
proc reads_pad {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach source [[$iterm getNet] getITerms] {
      if {[$source isOutputSignal] && [string match PAD* [[[$source getInst] getMaster] getType]]} {
        return 1
      }
    }
  }
  return 0
}

if {[info exists ::env(COMPARE_SWAP)] && $::env(COMPARE_SWAP) ne ""} {
  lassign $::env(COMPARE_SWAP) master first_pin second_pin
  set swapped ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![reads_pad $inst]} {
      continue
    }
    set first [$inst findITerm $first_pin]
    set second [$inst findITerm $second_pin]
    set first_net [$first getNet]
    set second_net [$second getNet]
    $first disconnect
    $second disconnect
    $first connect $second_net
    $second connect $first_net
    set swapped [$inst getName]
    break
  }
  if {$swapped eq ""} {
    error "no $master reads an input pad"
  }
  puts "swapped $first_pin and $second_pin of $swapped ($master)"
}

write_verilog -remove_cells $::env(COMPARE_PHYSICAL_CELLS) $::env(COMPARE_NETLIST)
