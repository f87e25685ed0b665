# ------------------------------------------------------------------
# flat_timing.tcl     Top timed through the partitions' own gates
# ------------------------------------------------------------------

set ::env(LEVEL) sre_top
source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

# FLAT_NETLISTS=synth times the synthesized netlists with ideal clocks
# and no wires, to try the linking before anything is routed;
# FLAT_NETLISTS=signoff takes the netlists and each corner's SPEF that
# the last whole sign-off run of each level wrote.
set netlist_kind [setting FLAT_NETLISTS final]
set source_dir   [setting FLAT_SOURCE $build_dir]
set out_dir      [setting FLAT_OUT $build_dir/flat]
file mkdir $out_dir

set partition_instances [dict create sre_lane $lane_instances sre_norm [list $norm_instance]]
set levels [list sre_top {*}[dict keys $partition_instances]]

proc refuse {text} {
  puts stderr "flat-timing $::corner: cannot run: $text"
  exit 2
}

set netlists [dict create]
set spefs    [dict create]
foreach level $levels {
  switch $netlist_kind {
    final {
      dict set netlists $level $source_dir/$level/layout/final.v
      dict set spefs    $level $source_dir/$level/layout/final.spef
    }
    synth {
      dict set netlists $level $source_dir/$level/synth/synth.v
    }
    signoff {
      dict set netlists $level $source_dir/signoff/$level/layout/final.v
      dict set spefs    $level $source_dir/signoff/$level/parasitics/$corner.spef
    }
    default {
      refuse "FLAT_NETLISTS is $netlist_kind, not final, signoff or synth"
    }
  }
}
foreach file [concat [dict values $netlists] [dict values $spefs]] {
  if {![file readable $file]} {
    refuse "$file is missing"
  }
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

foreach lef $lef_files {
  read_lef $lef
}
foreach lib [liberty_files $corner] {
  read_liberty $lib
}

# No partition view is read, so each partition instance links to the
# module of its own netlist and keeps its hierarchy for read_spef -path.
dict for {level netlist} $netlists {
  read_verilog $netlist
}
link_design -hier sre_top

foreach instance [dict values $partition_instances] {
  if {![llength [get_cells -quiet $instance]]} {
    refuse "the top has no instance $instance"
  }
}

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

if {[dict size $spefs]} {
  read_spef [dict get $spefs sre_top]
  dict for {level instances} $partition_instances {
    foreach instance $instances {
      read_spef -path $instance [dict get $spefs $level]
    }
  }
  set wires "from SPEF"
} else {
  set wires "none, so wire delay unknown and clocks ideal"
}

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

# The port budgets follow the clock tree's mean arrival, so the
# parasitics must be in before the constraints are read.
set ::clock_tree_built [expr {$netlist_kind ne "synth"}]
read_sdc $sdc_file

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

set report $out_dir/flat_$corner.rpt
set channel [open $report w]
puts $channel "Flat timing of sre_top at $corner"
puts $channel ""
puts $channel [format "%-10s %s" netlists $netlist_kind]
dict for {level netlist} $netlists {
  puts $channel [format "  %-8s %s" $level $netlist]
}
puts $channel [format "%-10s %s" wires $wires]
dict for {level spef} $spefs {
  puts $channel [format "  %-8s %s" $level $spef]
}
puts $channel [format "%-10s %d" cells [llength [get_cells -hierarchical *]]]
if {$::clock_tree_built} {
  puts $channel "Port budgets count from the mean clk arrival over every flop, the partitions' too,"
  puts $channel "so port paths read differently here than in the top's own timing on views."
}
close $channel

# Drivers without parasitics are listed, since a net that read_spef
# could not place across an edge times as a bare pin load.
if {[dict size $spefs]} {
  sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set channel [open $report a]
  puts $channel $text
  close $channel
  regexp {Found (\d+) unannotated} $text -> unannotated
  append wires ", $unannotated drivers unannotated"
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_tns -digits 1 >> $report

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]

# ------------------------------------------------------------------
# Paths across a partition edge
# ------------------------------------------------------------------

proc unit_of {name} {
  set head [lindex [split $name /] 0]
  if {$head ne $name && $head in $::all_instances} {
    return $head
  }
  return top
}

set all_instances [concat {*}[dict values $partition_instances]]
set boundary {}
foreach instance $all_instances {
  lappend boundary {*}[get_pins $instance/*]
}

# Worst path between each pair of units, for setup and for hold
set crossings [dict create]
foreach side {max min} {
  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 5000 \
              -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set slack  [get_property $end slack]
    set start  [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set key [list $side "[unit_of $start] -> [unit_of $finish]"]
    set count 1
    if {[dict exists $crossings {*}$key]} {
      lassign [dict get $crossings {*}$key] count worst
      incr count
      if {$worst <= $slack} {
        dict set crossings {*}$key [lreplace [dict get $crossings {*}$key] 0 0 $count]
        continue
      }
    }
    dict set crossings {*}$key [list $count $slack $start $finish]
  }
}

set channel [open $report a]
foreach side {max min} title {"Setup across partition edges" "Hold across partition edges"} {
  puts $channel "\n$title (worst path of each endpoint)\n"
  puts $channel [format "%-22s %6s %9s  %s" units ends "slack ps" "worst path"]
  if {![dict exists $crossings $side]} {
    puts $channel "none found"
    continue
  }
  set rows [lsort -real -index 2 [lmap {key row} [dict get $crossings $side] { list $key {*}$row }]]
  foreach row $rows {
    lassign $row key count slack start end
    puts $channel [format "%-22s %6d %9.1f  %s -> %s" $key $count $slack $start $end]
  }
}
close $channel

report_checks -through $boundary -path_delay max -group_path_count 3 -format full_clock_expanded \
  -digits 1 >> $report
report_checks -through $boundary -path_delay min -group_path_count 3 -format full_clock_expanded \
  -digits 1 >> $report

# ------------------------------------------------------------------
# Clock skew and insertion delay
# ------------------------------------------------------------------

# Arrival of clk at every flop, early and late, by unit
proc clock_arrivals {} {
  set latency [dict create]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    foreach key [list [unit_of [get_full_name $pin]] all] {
      if {![dict exists $latency $key]} {
        dict set latency $key [list 0 $early $late]
      }
      lassign [dict get $latency $key] count low high
      dict set latency $key [list [expr {$count + 1}] [expr {min($low, $early)}] [expr {max($high, $late)}]]
    }
  }
  return $latency
}

# Without a tree the clock net is one driver with every flop on it, so
# latency and skew would only measure that net.
if {$::clock_tree_built} {
  report_clock_skew -setup -digits 1 >> $report
  report_clock_skew -hold -digits 1 >> $report
  report_clock_latency -digits 1 >> $report

  set latency [clock_arrivals]
  if {![dict exists $latency all]} {
    refuse "clk reaches no flop"
  }
  set channel [open $report a]
  puts $channel "\nArrival of clk at its flops\n"
  puts $channel [format "%-10s %7s %9s %9s %9s" unit flops "min ps" "max ps" spread]
  foreach unit [concat top $all_instances all] {
    if {![dict exists $latency $unit]} continue
    lassign [dict get $latency $unit] count low high
    puts $channel [format "%-10s %7d %9.1f %9.1f %9.1f" $unit $count $low $high [expr {$high - $low}]]
  }
  close $channel

  lassign [dict get $latency all] flops low high
  set clock_text [format "skew %.1f clk-latency %.1f..%.1f" [worst_clock_skew -setup] $low $high]
} else {
  set clock_text "skew n/a clk-latency n/a"
}

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

set verdict [expr {$setup_slack < 0 || $hold_slack < 0 ? "MISS" : "MET"}]
set boundary_text [lmap side {max min} {
  if {![dict exists $crossings $side]} {
    string cat none
  } else {
    format %.1f [tcl::mathfunc::min {*}[lmap {key row} [dict get $crossings $side] { lindex $row 1 }]]
  }
}]
set summary [format "flat-timing %s: %s setup %.1f hold %.1f edge-setup %s edge-hold %s %s ps, wires %s" \
  $corner $verdict $setup_slack $hold_slack {*}$boundary_text $clock_text $wires]

set channel [open $report a]
puts $channel "\n$summary"
close $channel
puts $summary

if {$verdict ne "MET"} {
  exit 1
}
