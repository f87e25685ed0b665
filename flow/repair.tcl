# ------------------------------------------------------------------
# repair.tcl       Timing repair on extracted wires after routing
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_corner_libraries
read_db $layout_dir/route.odb
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# ------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------

# The clock wires as routed differ from their estimate on M5, which
# moves hold at the port registers, so repair reads extracted wires.
# They are read back from a SPEF, which the wire settings of the
# constraints leave in place, and the constraints follow them, because
# port delays count from the mean clock arrival, taken when they are
# read.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $layout_dir/route.spef
read_spef $layout_dir/route.spef
set ::clock_tree_built 1
setup_timing
puts "extracted wires before repair:"
foreach timing_corner $timing_corners {
  report_checks -path_delay min_max -corner $timing_corner -format slack_only
}

# ------------------------------------------------------------------
# Routed clock tree
# ------------------------------------------------------------------

# The tree stage times leaf wires that are routed on M2 and M3 as M5,
# so at the top the egress registers' leaves ended 28 to 44 ps after
# the port registers' mean arrival and the receive registers' 26 to
# 34 ps before it. The routed tree is evened out on extracted wires,
# and the constraints are read again for the new mean arrival.
if {[info exists routed_tree_skew]} {
  set_thread_count $route_threads
  run_hook routed_tree
  write_spef $layout_dir/route.spef
  read_spef $layout_dir/route.spef
  setup_timing
  puts "extracted wires after the routed tree's repair:"
  foreach timing_corner $timing_corners {
    report_checks -path_delay min_max -corner $timing_corner -format slack_only
  }
}

# ------------------------------------------------------------------
# Port register skew
# ------------------------------------------------------------------

# Evened out as a whole, the routed tree still left the port registers
# 39.5 ps from their mean arrival at sign-off (limit 37 ps), the
# receive registers early and the egress registers late. The port
# registers of each leaf whose earliest one lies more than
# port_skew_window before the latest get a buffer of their own, in up
# to three rounds.
proc port_register {iterm forward} {
  for {set step 0} {$step < 8} {incr step} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return ""
    }
    if {[[$inst getMaster] isSequential]} {
      if {$forward && [[$iterm getMTerm] getName] ne "D"} {
        return ""
      }
      return [$inst getName]
    }
    set next ""
    foreach other [$inst getITerms] {
      if {[$other getSigType] in {POWER GROUND} || [$other getNet] eq "NULL"} continue
      if {$forward && [$other isOutputSignal]} {
        set next [$other getNet]
      }
      if {!$forward && [$other isInputSignal]} {
        if {$next ne ""} {
          return ""
        }
        set next [$other getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm ""
    foreach other [$next getITerms] {
      if {$forward ? [$other isInputSignal] : [$other isOutputSignal]} {
        if {$iterm ne "" && $forward} {
          return ""
        }
        set iterm $other
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

if {[info exists port_skew_window]} {
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    foreach iterm [$net getITerms] {
      if {$forward ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
        set name [port_register $iterm $forward]
        if {$name ne ""} {
          dict set registers $name 1
        }
      }
    }
  }
  set skew_buffers 0
  for {set round 1} {$round <= 3} {incr round} {
    set leaves [dict create]
    set arrivals {}
    foreach name [dict keys $registers] {
      foreach pin [get_pins -of_objects [get_cells $name]] {
        if {![get_property $pin is_register_clock]} continue
        if {[get_full_name [get_property $pin clocks]] ne $port_skew_clock} continue
        set arrival [get_property $pin arrival_max_rise]
        lappend arrivals $arrival
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [list [get_full_name $pin] $arrival]
      }
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set buffered 0
    dict for {net pins} $leaves {
      set earliest [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 1 }]]
      if {$earliest >= $latest - $port_skew_window} continue
      set buffer [insert_buffer -buffer_cell $port_skew_buffer -load_pins [get_pins [lmap pin $pins { lindex $pin 0 }]] \
        -buffer_name port_skew -net_name port_skew]
      set_dont_touch $buffer
      incr buffered
    }
    puts [format "port registers of %s, round %d: %d, from %.1f to %.1f ps, %d leaves buffered" \
      $port_skew_clock $round [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $latest $buffered]
    incr skew_buffers $buffered
    if {!$buffered} break
  }
  if {$skew_buffers} {
    setup_timing
  }
}

# ------------------------------------------------------------------
# Hold cells on port inputs
# ------------------------------------------------------------------

# The tree stage's hold repair, on estimated wires and clock arrivals,
# gave the receive inputs up to three times the delay that hold needs
# as extracted, and their setup then missed in flat timing. The largest
# hold cells of each input path come out while hold keeps
# hold_trim_keep in hand at every corner; the repair below puts back
# what a path still needs.
set trimmed_nets {}
if {[info exists hold_trim_inputs]} {
  set removed {}
  foreach port [get_ports -filter "direction == input" $hold_trim_inputs] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set chain {}
    set end ""
    while {$net ne "NULL"} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        set end "[$inst getName]/[[[lindex $loads 0] getMTerm] getName]"
        break
      }
      if {[string match hold* [$inst getName]] && $master in $hold_delay_cells} {
        set input [get_pins [$inst getName]/A]
        set output [get_pins [$inst getName]/Y]
        set delay [expr {min([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                             [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
        lappend chain [list [$inst getName] $delay]
      }
      set output [$inst findITerm Y]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    }
    if {$end eq "" || ![llength $chain]} continue
    set slack [get_property [get_pins $end] slack_min]
    foreach cell [lsort -real -decreasing -index 1 $chain] {
      lassign $cell name delay
      if {$slack - $delay < $hold_trim_keep} continue
      set slack [expr {$slack - $delay}]
      lappend removed $name
      foreach pin {A Y} {
        lappend trimmed_nets [[[[$block findInst $name] findITerm $pin] getNet] getName]
      }
    }
  }
  if {[llength $removed]} {
    remove_buffers $removed
  }
  puts "hold cells on port inputs taken out: [llength $removed]"

  # A whole cell is a coarse step: the worst receive paths kept three
  # hold cells and a port buffer resized to HB2xp67 with 45.7 ps of hold
  # in hand at FF, since taking out their smallest cell would have left
  # less than hold_trim_keep. Each path now steps one cell a round, its
  # largest, to the next smaller delay cell; a buffer that hold repair
  # resized, such as the port's own, steps at last to hold_trim_floor.
  # A step that leaves hold under the keep at any corner is undone, and
  # that cell is not tried again.
  if {[info exists hold_trim_floor]} {
    unset_dont_use $hold_delay_cells
    set paths [dict create]
    foreach port [get_ports -filter "direction == input" $hold_trim_inputs] {
      set net [[$block findBTerm [get_full_name $port]] getNet]
      set chain {}
      set end ""
      while {$net ne "NULL"} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          set end "[$inst getName]/[[[lindex $loads 0] getMTerm] getName]"
          break
        }
        if {[[$inst getMaster] getName] in $hold_delay_cells} {
          lappend chain [$inst getName]
        }
        set output [$inst findITerm Y]
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
      }
      if {$end ne "" && [llength $chain]} {
        dict set paths [get_full_name $port] [list $end $chain {}]
      }
    }
    set stepped 0
    set rounds 0
    for {set round 1} {[dict size $paths] && $round <= 64} {incr round} {
      set rounds $round
      set tried {}
      dict for {name path} $paths {
        lassign $path end chain spent
        set best ""
        set best_level 0
        foreach cell $chain {
          if {$cell in $spent} continue
          set level [lsearch $hold_delay_cells [[[$block findInst $cell] getMaster] getName]]
          # A resized buffer may step below the smallest delay cell, a
          # hold cell not, and one at the floor is done
          if {$level < 0 || ($level == 0 && [string match hold* $cell])} continue
          if {$best eq "" || $level > $best_level} {
            set best $cell
            set best_level $level
          }
        }
        if {$best eq ""} {
          dict unset paths $name
          continue
        }
        set master [[[$block findInst $best] getMaster] getName]
        set next [expr {$best_level > 0 ? [lindex $hold_delay_cells [expr {$best_level - 1}]] : $hold_trim_floor}]
        replace_cell $best $next
        lappend tried [list $name $best $master]
      }
      foreach item $tried {
        lassign $item name cell master
        lassign [dict get $paths $name] end chain spent
        if {[get_property [get_pins $end] slack_min] < $hold_trim_keep} {
          replace_cell $cell $master
          dict set paths $name [list $end $chain [concat $spent [list $cell]]]
        } else {
          incr stepped
        }
      }
    }
    set_dont_use $hold_delay_cells
    puts "delay cells on port inputs stepped down: $stepped, in $rounds rounds, [dict size $paths] paths still open"
  }
}

# ------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------

# Cells, places and masters before repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair runs on the extracted wires, with the new cells' wires
# estimated. Incremental global routing would time on its own routes,
# on which the port registers' hold misses did not show.
remove_fillers
if {[info exists rail_end_reach]} {
  block_rail_ends $rail_end_reach
}

# Where a level strings buffers along its long scan wires, a string
# that joined a fence was gathered inside it, and the wire from the
# buffer before it crossed the die alone: at the top, scan_in[0]'s
# wire to the bus interface's chain, 600 um from its first buffer,
# slewed 0.68 ns at sign-off. Such a wire gets buffers spread along
# it again, and legalization and routing below take them in.
proc spread_scan_wire {driver sink master} {
  global scan_hop_length
  set block [ord::get_db_block]
  set step [expr {round($scan_hop_length * [$block getDbUnitsPerMicron])}]
  lassign [box_centre [list [[$driver getInst] getBBox]]] x0 y0
  lassign [box_centre [list [[$sink getInst] getBBox]]] x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  if {$length <= 2 * $step} {
    return 0
  }
  set count [expr {int(ceil(double($length) / $step)) - 1}]
  set net [$driver getNet]
  set kept [[$sink getInst] isDoNotTouch]
  [$sink getInst] setDoNotTouch 0
  $sink disconnect
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {$k * $length / ($count + 1)}]
    if {$along <= abs($dx)} {
      set x [expr {$x0 + ($dx < 0 ? -$along : $along)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($dy < 0 ? -1 : 1) * ($along - abs($dx))}]
    }
    set name "scan_spread_$::scan_spread"
    incr ::scan_spread
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    lappend ::spread_buffers $buffer
  }
  $sink connect $net
  [$sink getInst] setDoNotTouch $kept
  return $count
}

set scan_spread 0
set spread_buffers {}
if {[info exists scan_hop_length]} {
  set wires 0
  foreach inst [$block getInsts] {
    if {![string match scan_hop_* [$inst getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [spread_scan_wire $output [lindex $loads 0] $scan_buffer]} {
      incr wires
    }
  }
  puts "scan wires spread again: $wires, with $scan_spread buffers"
}

repair_design
if {[info exists repair_setup_margin]} {
  repair_timing -setup -setup_margin $repair_setup_margin
  repair_hold -setup_margin $repair_setup_margin
} else {
  repair_timing -setup
  repair_hold
}
run_hook repair

# Port buffers
# Logic rebuilt by the repairs can take over a port's buffer: the lane's
# cin_valid ended driving eight gates of its own. Such an input gets a
# buffer again, kept from later repairs.
set port_buffers 0
foreach bterm [expr {[info exists port_buffer_master] ? [$block getBTerms] : {}}] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
  if {[$net isDoNotTouch]} continue
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1} {
    set cell [get_lib_cells -of_objects [get_cells [[[lindex $loads 0] getInst] getName]]]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} continue
  }
  set buffer [insert_buffer -buffer_cell $port_buffer_master -net [$net getName] \
    -buffer_name port_buffer -net_name port_buffer]
  set_dont_touch $buffer
  incr port_buffers
}
puts "inputs given a buffer again: $port_buffers"

# New cells keep a site free on each side, so that the router can reach
# their pins between the routed wires of their neighbours.
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
if {[llength $new_cells]} {
  set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
}
puts "new cells: [llength $new_cells]"
# The spread buffers stay along their wires rather than join a fence
foreach inst $spread_buffers {
  $inst setPlacementStatus FIRM
}
join_fences
foreach inst $spread_buffers {
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

# Every net on a new, moved or resized cell loses its wires, and is
# routed again on new guides.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name $trimmed_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $touched]"
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route

place_fill $fill_masters
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------

source $flow_dir/detailed_route.tcl
route_in_detail $layout_dir/repair_drc.rpt

save_stage repair
