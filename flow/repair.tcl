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
repair_design
repair_timing -setup
repair_hold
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
join_fences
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
