# Offsets of a reset pin's fall from a clock pin's edge at which the reset reaches the registers that load at
# that edge: below a register's first offset every path from the reset has changed its input before the edge,
# setup included, above its last none has, hold included. The check fails where a window of RACE_WINDOWS does
# not hold the spread of its registers with RACE_MARGIN_PS to spare on each side.
foreach lib $::env(SESSION_LIBS) {
  read_liberty $lib
}
read_db $::env(SESSION_SIGNOFF)/layout/final.odb
read_spef $::env(SESSION_SIGNOFF)/parasitics/$::env(SESSION_CORNER).spef

# clocks alone, without the modes' exceptions, which leave the reset paths untimed for hold
create_clock -name core_clk -period 8.474 [get_ports core_clk]
create_clock -name if_clk -period 20.0 [get_ports if_clk]
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 0 -clock if_clk [get_ports if_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# paths through the asynchronous clear and set of the reset synchronizers and holds
set sta_preset_clear_arcs_enabled 1

proc pins_of {pattern pin} {
  set found {}
  foreach cell [get_cells -hier $pattern] {
    set pins [get_pins -quiet -of_objects $cell -filter "name == $pin"]
    if {[llength $pins]} {
      lappend found $pins
    }
  }
  return $found
}

# The first offset of an input is its setup slack less the period, the last its hold slack negated, since the
# reset pin falls at the clock pin's edge. One report of each kind gives the worst path to every input.
proc slacks {port pins kind} {
  sta::redirect_string_begin
  report_checks -from [get_ports $port] -fall_from [get_ports $port] -to $pins -path_delay $kind -format end \
    -group_path_count 100000 -endpoint_path_count 1 -digits 3
  set text [sta::redirect_string_end]
  set found [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> pin slack]} {
      dict set found $pin $slack
    }
  }
  return $found
}

proc spread {name port pins period} {
  set setup [slacks $port $pins max]
  set hold [slacks $port $pins min]
  if {[dict size $setup] == 0 || [dict size $setup] != [dict size $hold]} {
    puts "reset-race-spread: FAIL $name: [dict size $setup] setup and [dict size $hold] hold paths from $port"
    exit 1
  }
  set first 1e9
  set last -1e9
  dict for {pin slack} $setup {
    if {![dict exists $hold $pin]} {
      puts "reset-race-spread: FAIL $name: no hold path from $port to $pin"
      exit 1
    }
    if {$slack - $period < $first} {
      set first [expr {$slack - $period}]
      set first_pin $pin
    }
    if {-[dict get $hold $pin] > $last} {
      set last [expr {-[dict get $hold $pin]}]
      set last_pin $pin
    }
  }
  puts [format "reset-race-spread: %s, %d inputs, from %.3f ns (%s) to %.3f ns (%s)" $name [dict size $setup] \
    $first $first_pin $last $last_pin]
  return [list $first $last]
}

set gates [pins_of *u_smp_fifo.g_entry*.u_gate.u_gate GATE]
set pointers [concat [pins_of *u_smp_fifo.wr_binary* D] [pins_of *u_smp_fifo.wr_gray?*_* D]]
set fifo [spread "FIFO word gates and write pointers" if_rst_n [concat $gates $pointers] 20.0]
set toggles [concat [pins_of *u_cfg_ring.copy_request* D] [pins_of *u_cfg_ring.commit_request* D] \
  [pins_of *u_cfg_ring.recopy_done* D]]
set toggle_range [spread "ring toggles" ring_rst_n $toggles 100.0]
set shadows [concat [pins_of *u_cfg_ring.config_shadow* D] [pins_of *u_cfg_ring.coef_shadow* D] \
  [pins_of *u_cfg_ring.chan_shadow* D]]
set shadow_range [spread "ring shadows" ring_rst_n $shadows 100.0]
# a copy into the core starts only once a toggle loads, so the ring's window starts at the toggles
set ring [list [lindex $toggle_range 0] [lindex $shadow_range 1]]

set margin [expr {$::env(RACE_MARGIN_PS) / 1000.0}]
set failed 0
foreach {test range} [list race_fifo $fifo race_ring $ring] {
  if {![regexp "$test:(-?\[0-9\]+):(-?\[0-9\]+)" $::env(RACE_WINDOWS) -> from to]} {
    puts "reset-race-spread: FAIL no window for $test in RACE_WINDOWS"
    exit 1
  }
  lassign $range first last
  set verdict "holds"
  if {$from / 1000.0 > $first - $margin || $to / 1000.0 < $last + $margin} {
    set verdict "does not hold"
    set failed 1
  }
  puts [format "reset-race-spread: %s window %.3f to %.3f ns %s %.3f to %.3f ns with %.3f ns to spare" $test \
    [expr {$from / 1000.0}] [expr {$to / 1000.0}] $verdict $first $last $margin]
}
if {$failed} {
  puts "reset-race-spread: FAIL"
  exit 1
}
puts "reset-race-spread: PASS"
