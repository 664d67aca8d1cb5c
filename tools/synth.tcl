lassign $argv netlist constraints
set sources [lrange $argv 2 end]

set_thread_count $::env(THREADS)

read_liberty $::env(SLOW_CELL_LIB)
read_liberty $::env(SLOW_IO_LIB)
foreach lib $::env(SLOW_MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(IO_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# never buffer with a pad
set_dont_use [concat {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner} $::env(DONT_USE_CELLS)]

# keep every register of the text under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sizing trials set the equalizer length without editing the text
set parameters {}
if {[info exists ::env(EQ_TAPS)] && $::env(EQ_TAPS) ne ""} {
  lappend parameters -parameter EQ_TAPS=$::env(EQ_TAPS)
}
read_rtl -top inb_chip {*}$parameters {*}$sources
link_design inb_chip

# instantiated clock gates and pads stay, even where always enabled or unread
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_IOPad*"]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*"]

read_sdc -read_dir /opt/signoff $constraints

# the inner stages guide the equivalence proof of the placed netlist
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  synthesize -stages $::env(SYNTH_STAGES)
} else {
  synthesize
}
report_results
report_cell_usage
write_netlist $netlist
