# ------------------------------------------------------------------
# route.tcl        Global and detailed routing
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

define_corners {*}$timing_corners
foreach lef $lef_files {
  read_lef $lef
}
foreach timing_corner $timing_corners {
  foreach lib [liberty_files $timing_corner] {
    read_liberty -corner $timing_corner $lib
  }
}
read_db $layout_dir/cts.odb
set ::clock_tree_built 1
setup_timing
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $signal_layers

# ------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------

# Capacity kept back by layer, from the congestion of the first runs
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
run_hook global_route

set congestion_report $layout_dir/congestion.rpt
file delete $congestion_report
if {[catch {global_route -verbose -congestion_report_file $congestion_report} message]} {
  save_stage groute_failed
  puts "global routing failed ($message): see $congestion_report; detailed routing not started"
  exit 1
}

# Overflow count
set overflow 0
if {[file exists $congestion_report]} {
  set input [open $congestion_report]
  set overflow [regexp -all {violation type} [read $input]]
  close $input
}
puts "global routing: $overflow gcell edges over capacity"

estimate_parasitics -global_routing
puts "global routes before repair:"
foreach timing_corner $timing_corners {
  report_checks -path_delay min_max -corner $timing_corner -format slack_only
}

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
check_placement -verbose
report_clock_skew
foreach timing_corner $timing_corners {
  report_checks -path_delay min_max -corner $timing_corner -format slack_only
}
report_stage groute
save_stage groute

# ------------------------------------------------------------------
# Timing gate
# ------------------------------------------------------------------

if {$overflow > 0} {
  puts "global routing overflows on $overflow gcell edges (see $congestion_report): detailed routing not started"
  exit 1
}
set period [get_property [get_clocks clk] period]
set setup_slack [sta::worst_slack -max]
if {$setup_slack < -$route_wns_share * $period} {
  puts [format "setup slack %.1f ps on global routes is beyond %.0f%% of the period: detailed routing not started" \
    $setup_slack [expr {100 * $route_wns_share}]]
  exit 1
}

# ------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $layout_dir/route_drc.rpt -verbose 1
run_hook detailed_route

save_stage route
