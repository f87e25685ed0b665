# ------------------------------------------------------------------
# clock_balance.tcl   Equal insertion delay of synchronous clocks
# ------------------------------------------------------------------

# Mean arrival of a clock at its registers
proc mean_clock_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {!$count} {
    error "clock $clock reaches no register"
  }
  return [expr {$total / $count}]
}

# The trees of one family are timed against each other, so each tree
# that ends earlier than the latest gets buffers at its root until it
# ends within one buffer of it. The tree builder balances each clock
# on its own and ignores set_clock_latency.
set target 0.0
foreach clock $balanced_clocks {
  set target [expr {max($target, [mean_clock_arrival $clock])}]
}
foreach clock $balanced_clocks {
  set root [get_nets -of_objects [get_ports $clock]]
  set added 0
  while {$added < $balance_buffer_limit} {
    set mean [mean_clock_arrival $clock]
    if {$target - $mean < $balance_step / 2} break
    insert_buffer -net $root -buffer_cell $balance_buffer -buffer_name ${clock}_balance -net_name ${clock}_balance
    set root [get_nets -of_objects [get_ports $clock]]
    estimate_parasitics -placement
    incr added
  }
  puts [format "clock %s: mean arrival %.1f ps against %.1f ps, %d buffers at the root" \
    $clock [mean_clock_arrival $clock] $target $added]
}
