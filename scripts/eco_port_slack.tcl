# ------------------------------------------------------------------
# eco_port_slack.tcl  Top port slack at the ECO's port budgets
# ------------------------------------------------------------------

set ::env(LEVEL) sre_top
source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl

set out_dir [setting ECO_OUT $build_dir/flat]
file mkdir $out_dir

proc refuse {text} {
  puts stderr "eco-port-slack: cannot run: $text"
  exit 2
}

# ------------------------------------------------------------------
# Budgets
# ------------------------------------------------------------------

# Delays are in ps against the mean clk arrival, as in the func SDC.
set input_budget        [setting ECO_INPUT_BUDGET 300]
set input_budget_eco    [setting ECO_INPUT_BUDGET_ECO 390]
set output_budget       [setting ECO_OUTPUT_BUDGET 300]
set output_budget_eco   [setting ECO_OUTPUT_BUDGET_ECO 370]

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

set stage [setting ECO_STAGE ""]
if {$stage eq ""} {
  foreach candidate {final route cts place} {
    if {[file exists $layout_dir/$candidate.odb]} {
      set stage $candidate
      break
    }
  }
}
if {$stage eq "" || ![file exists $layout_dir/$stage.odb]} {
  refuse "no database of the top in $layout_dir"
}
foreach {block lef lib_dir} $block_views {
  foreach file [list $lef $lib_dir/${block}_$corner.lib] {
    if {![file readable $file]} {
      refuse "partition view $file is missing"
    }
  }
}
if {$stage eq "final" && ![file readable $layout_dir/final.spef]} {
  refuse "$layout_dir/final.spef is missing"
}

read_libraries
read_db $layout_dir/$stage.odb
source $platform/setRC.tcl

# The parasitics go in ahead of the constraints, so that the budgets
# are referred to the same mean clock arrival that this session sees.
switch $stage {
  final {
    read_spef $layout_dir/final.spef
    set wires "extracted by the finish stage"
  }
  route {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set wires "extracted from the routed database"
  }
  default {
    estimate_parasitics -placement
    set wires "estimated from placement"
  }
}
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc $sdc_file

# ------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------

set groups {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend groups "rx${lane} inputs" input [get_ports -filter "direction == input" rx${lane}_*]
}
lappend groups "eg outputs" output [get_ports -filter "direction == output" eg_*]

foreach {name direction ports} $groups {
  if {![llength $ports]} {
    refuse "no $name on the top"
  }
}

proc worst_port_path {direction ports} {
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $side $ports -path_delay max -group_path_count 1 \
              -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    refuse "no constrained path $side [get_full_name [lindex $ports 0]] and the rest of its group"
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  list [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]
}

# ------------------------------------------------------------------
# Slack at the SDC's budgets
# ------------------------------------------------------------------

set base [dict create]
foreach {name direction ports} $groups {
  dict set base $name [worst_port_path $direction $ports]
}

# ------------------------------------------------------------------
# Slack at the ECO's budgets
# ------------------------------------------------------------------

# Each delay is changed with -add_delay under the SDC's own reference,
# which updates it in place. Removing a delay that has a reference pin
# can crash the timer later in the session.
set reference [at_mean_arrival clk]
set input_ports  [concat {*}[lmap {name direction ports} $groups { expr {$direction eq "input" ? $ports : {}} }]]
set output_ports [concat {*}[lmap {name direction ports} $groups { expr {$direction eq "output" ? $ports : {}} }]]
set_input_delay  {*}$reference -max $input_budget_eco  -add_delay $input_ports
set_output_delay {*}$reference -max $output_budget_eco -add_delay $output_ports

set eco [dict create]
foreach {name direction ports} $groups {
  dict set eco $name [worst_port_path $direction $ports]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report $out_dir/eco_port_slack.rpt
set channel [open $report w]
puts $channel "Port slack of sre_top at $corner on $layout_dir/$stage.odb"
puts $channel "Wires $wires, clock reference [lrange $reference 0 end]"
puts $channel "Egress pins stay where the database has them, so the move to the south of the east edge is not timed."
puts $channel ""
puts $channel [format "%-12s %6s %7s %9s %7s %9s %9s  %s" \
  group ports budget "slack" "ECO" "slack" "recover" "worst path at the ECO budget"]

set worst_eco ""
set shift_error ""
foreach {name direction ports} $groups {
  lassign [dict get $base $name] base_slack
  lassign [dict get $eco $name] eco_slack start end
  if {$direction eq "input"} {
    set budget $input_budget
    set budget_eco $input_budget_eco
  } else {
    set budget $output_budget
    set budget_eco $output_budget_eco
  }
  puts $channel [format "%-12s %6d %7.1f %9.1f %7.1f %9.1f %9.1f  %s -> %s" \
    $name [llength $ports] $budget $base_slack $budget_eco $eco_slack \
    [expr {max(0.0, -$eco_slack)}] $start $end]

  # The worst path of a group moves by exactly the added delay, unless
  # the SDC's budget is no longer the one this script starts from.
  set shift [expr {$base_slack - $eco_slack}]
  if {abs($shift - ($budget_eco - $budget)) > 0.5} {
    set shift_error [format "%s moved by %.1f ps for %.1f ps added: is the SDC's budget still %.1f ps?" \
      $name $shift [expr {$budget_eco - $budget}] $budget]
  }
  if {$worst_eco eq "" || $eco_slack < $worst_eco} {
    set worst_eco $eco_slack
  }
}
close $channel

report_checks -from $input_ports -path_delay max -group_path_count 2 -format full_clock_expanded \
  -digits 1 >> $report
report_checks -to $output_ports -path_delay max -group_path_count 2 -format full_clock_expanded \
  -digits 1 >> $report

set channel [open $report r]
puts [join [lrange [split [read $channel] \n] 0 [expr {4 + [llength $groups] / 3}]] \n]
close $channel

if {$shift_error ne ""} {
  refuse $shift_error
}

set verdict [expr {$worst_eco < 0 ? "MISS" : "MET"}]
puts [format "eco-port-slack %s: %s worst %.1f ps at the ECO budgets (inputs %.0f, outputs %.0f ps), stage %s" \
  $corner $verdict $worst_eco $input_budget_eco $output_budget_eco $stage]
if {$verdict ne "MET"} {
  exit 1
}
