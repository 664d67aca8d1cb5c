# a copy of a routed database with one clock gate's test enable moved from the scan_en tree to the test_mode tree,
# the bad input of check-test-enables
read_db $::env(FAULT_DB)
set block [ord::get_db_block]

set gate [$block findInst $::env(FAULT_GATE)]
if {$gate eq "NULL"} {
  puts "test enable fault: no instance $::env(FAULT_GATE)"
  exit 1
}

# the test_mode net at the select of a reset bypass multiplexer
set test_mode_net ""
foreach inst [$block getInsts] {
  if {[string match sg13g2_mux2_* [[$inst getMaster] getName]] && [string match *u_bypass.u_cell [$inst getName]]} {
    set test_mode_net [[$inst findITerm S] getNet]
    break
  }
}
if {$test_mode_net eq "" || $test_mode_net eq "NULL"} {
  puts "test enable fault: no reset bypass multiplexer found"
  exit 1
}

set enable [$gate findITerm SCE]
puts "test enable fault: [$gate getName]/SCE moved from [[$enable getNet] getName] to [$test_mode_net getName]"
$enable disconnect
$enable connect $test_mode_net
write_db $::env(FAULT_OUT)
