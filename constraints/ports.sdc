# budgets count from the clock at the chip's pins, where the board sees it, so each tree's insertion delay is spent
# inside them and no reference register is named

# board
set_load 5.0 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# sample port
set if_edge [list -clock if_clk]
set sample_inputs [get_ports {smp_data[*] smp_chan[*] smp_valid}]
set_input_delay {*}$if_edge -min 2.0 $sample_inputs
set_input_delay {*}$if_edge -max 13.0 $sample_inputs
set_output_delay {*}$if_edge -min 0.0 [get_ports smp_ready]
set_output_delay {*}$if_edge -max 13.0 [get_ports smp_ready]

# modem port
set modem_outputs [get_ports {mdm_data[*] mdm_chan[*] mdm_rel mdm_valid}]
set_input_delay {*}$if_edge -min 0.0 [get_ports mdm_ready]
set_input_delay {*}$if_edge -max 9.0 [get_ports mdm_ready]
set_output_delay {*}$if_edge -min 0.0 $modem_outputs
set_output_delay {*}$if_edge -max 9.0 $modem_outputs

# configuration ring
# the host's ring budget is half the ring period, so it shrinks with the faster shift clock
set ring_edge [list -clock ring_clk]
set ring_budget [expr {$ring_period / 2.0}]
set ring_inputs [get_ports {ring_sdi ring_capture ring_update}]
set_input_delay {*}$ring_edge -min 0.0 $ring_inputs
set_input_delay {*}$ring_edge -max $ring_budget $ring_inputs
set_output_delay {*}$ring_edge -min 0.0 [get_ports ring_sdo]
set_output_delay {*}$ring_edge -max $ring_budget [get_ports ring_sdo]

# BIST status
set core_edge [list -clock core_clk]
set bist_outputs [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_edge -min 0.0 $bist_outputs
set_output_delay {*}$core_edge -max 1.0 $bist_outputs

# scan chains, read by the tester
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_edge -max 10.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[0]}]
set_output_delay {*}$core_edge -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {scan_out[1]}]
set_output_delay {*}$ring_edge -max 10.0 [get_ports {scan_out[1]}]

# bist_mode is an asynchronous request into a two-flop synchronizer, bounded to one core period
set_max_delay -ignore_clock_latency -from [get_ports bist_mode] $core_period
# bist_mode is asynchronous to the core clock, so hold is not timed
set_false_path -hold -from [get_ports bist_mode]
