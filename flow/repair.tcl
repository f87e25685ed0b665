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

filler_placement $fill_masters
global_connect
check_placement -verbose

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------

source $flow_dir/detailed_route.tcl
route_in_detail $layout_dir/repair_drc.rpt

save_stage repair
