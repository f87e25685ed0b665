# ------------------------------------------------------------------
# place.tcl        Timing-driven placement and legalization
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

load_stage scan
set_routing_layers -signal $signal_layers

# ------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------

# A level whose wires crowd in places is placed for routability too,
# against the capacity that global routing will leave.
set routability {}
if {[info exists place_routability] && $place_routability} {
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set routability -routability_driven
}

# The buffers that scan strung along long scan wires hold their places
# through global placement, which would otherwise gather a string at
# one end, since any order along the wire has the same length: the
# 680 um wire from scan_in[0] ended as one wire from the port's
# buffer, slewing 0.81 ns. Legalization then moves them to free sites.
set scan_repeaters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_hop_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend scan_repeaters $inst
  }
}

set_max_fanout $max_fanout [current_design]
global_placement -timing_driven {*}$routability -skip_initial_place -density $place_density \
  -random_seed $place_seed
foreach inst $scan_repeaters {
  $inst setPlacementStatus PLACED
}

# The scan-enable tree is built on the scan stage's placement, and the
# flops move in this one: normalization's leaves ended up to 115 um from
# their flops, with 0.42 ns of slew at sign-off. Where the level sets
# scan_tree_follow, each buffer of the tree moves to the centre of its
# sinks, leaves first and the root last; a partition pin's buffer stays.
if {[info exists scan_tree_follow] && $scan_tree_follow} {
  set tree {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^scan_en_l(\d+)_\d+$} [$inst getName] -> level]} {
      lappend tree [list $level $inst]
    } elseif {[$inst getName] eq "scan_en_root"} {
      lappend tree [list 1000 $inst]
    }
  }
  foreach entry [lsort -integer -index 0 $tree] {
    set inst [lindex $entry 1]
    set boxes {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lappend boxes [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
    }
    $inst setLocation {*}[box_centre $boxes]
  }
  puts "scan-enable tree: [llength $tree] buffers moved to their sinks"
}

# ------------------------------------------------------------------
# Electrical repair
# ------------------------------------------------------------------

# Every switching port gets a buffer of its own, so that its load and
# drive stand apart from the logic behind it
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
run_hook repair

# ------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------

join_fences
detailed_placement

# ------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
join_fences
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage place

run_hook place
save_stage place
