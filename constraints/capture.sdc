set core_period 40.0
set if_period 40.0
set ring_period 40.0
set core_setup_uncertainty 0.5
set slow_setup_uncertainty 0.5
source constraints/clocks.sdc
source constraints/crossings.sdc

# A capture pulses one clock alone and holds the other two low, so no path launches on one clock and is
# captured on another in the same pattern. Paths between domains keep only their crossing bounds.
set_clock_groups -asynchronous -allow_paths -group core_clk -group if_clk -group ring_clk

# test_mode is high through scan, so the reset pins reach the flops through the bypasses
set_case_analysis 1 [get_ports test_mode]
# scan_en is low for the capture edge, so every scan flop takes its functional input and every clock gate follows
# its enable
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc

# resets
# The tester moves a reset only while the clocks are stopped, at least half a tester cycle after one edge and
# before the next. In test mode the reset pins drive the flops' reset pins and the crossing holds through the
# bypasses, so recovery, removal and the watch flops' data are timed from that window against each clock.
set tester_window [expr {$core_period / 2.0}]
foreach clock {core_clk if_clk ring_clk} {
  set_input_delay -clock $clock -add_delay $tester_window [get_ports {core_rst_n if_rst_n ring_rst_n}]
}

# scan ports
# scan_out follows the last flop of each chain, which the tester reads only after scan_en is high again
set_false_path -to [get_ports {scan_out[*]}]
# scan inputs reach only the scan data pin of each chain's first flop, which takes it only while scan_en is high
set_false_path -from [get_ports {scan_in[*]}]
