proc port_pad_pin {port pin} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      return [$inst findITerm $pin]
    }
  }
  error "no pad on port $port"
}

proc port_core_net {port} {
  set iterm [port_pad_pin $port p2c]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${port}_core"]
    $iterm connect $net
  }
  return $net
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_pad {inst} {
  string match PAD* [[$inst getMaster] getType]
}
