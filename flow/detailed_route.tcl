# ------------------------------------------------------------------
# detailed_route.tcl   Detailed routing with rerouting of last knots
# ------------------------------------------------------------------

# Nets named in a violation report of the router
proc violation_nets {report} {
  set block [ord::get_db_block]
  set names {}
  set input [open $report]
  while {[gets $input line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni $names} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend names $name
        }
      }
    }
  }
  close $input
  return $names
}

# Signal nets with a pin on a cell within a margin of a violation
proc nets_near_violations {report margin} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set boxes {}
  set input [open $report]
  while {[gets $input line] >= 0} {
    if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [lmap value [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] {
        expr {round($value * $units)}
      }]
    }
  }
  close $input
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x1 y1 x2 y2
      if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$net getName] ni $names} {
          lappend names [$net getName]
        }
      }
    }
  }
  return $names
}

# The router leaves a few knots where it found no way in its own
# rounds. The wires of the nets in each are taken out and routed
# again on their guides, with a new seed, for a number of rounds.
# From the second round, the nets of the cells around each knot go
# too, since a net that was left open twice has no room among them,
# unless they are over 500: at the top, 5,800 such nets rerouted in
# the repair stage took the count from 45 to 1,704.
# A last round of at most 200 nets keeps new wires off M1, where one
# knot at a cell pin of normalization stood through every earlier
# round; 10,000 nets rerouted so at the top ended in shorts.
proc reroute_violations {report first last} {
  global signal_layers
  set block [ord::get_db_block]
  lassign [split $signal_layers -] bottom_layer top_layer
  for {set round $first} {$round <= $last} {incr round} {
    set nets [violation_nets $report]
    if {![llength $nets]} break
    if {$round > 1} {
      set near [nets_near_violations $report 1.0]
      if {[llength $near] <= 500} {
        foreach name $near {
          if {$name ni $nets} {
            lappend nets $name
          }
        }
      }
    }
    puts "router violations left: rerouting [llength $nets] nets, round $round"
    foreach name $nets {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set round_bottom $bottom_layer
    if {$round == $last && $bottom_layer eq "M1" && [llength $nets] <= 200} {
      set round_bottom M2
    }
    detailed_route -bottom_routing_layer $round_bottom -top_routing_layer $top_layer \
      -output_drc $report -verbose 1 -or_seed $round
  }
  set input [open $report]
  set violations [regexp -all {violation type} [read $input]]
  close $input
  puts "router violations: $violations"
  return $violations
}

proc route_in_detail {report} {
  global route_threads signal_layers reroute_rounds
  set_thread_count $route_threads
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report -verbose 1
  set rounds [expr {[info exists reroute_rounds] ? $reroute_rounds : 3}]
  reroute_violations $report 1 $rounds
}
