# ------------------------------------------------------------------
# top_ir.tcl          Top static IR drop, partitions on their pins
# ------------------------------------------------------------------

set ::env(LEVEL) sre_top
if {![info exists ::env(LAYOUT_CORNER)] || $::env(LAYOUT_CORNER) eq ""} {
  set ::env(LAYOUT_CORNER) TT
}
source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl

proc refuse {text} {
  puts stderr "ir-top $::corner: cannot run: $text"
  exit 2
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

set out_dir      [setting IR_TOP_OUT $build_dir/flat]
set signoff_dir  [setting IR_TOP_SIGNOFF $build_dir/signoff]
set power_file   [setting IR_TOP_POWER $signoff_dir/sre_top/power/instances.tsv]
set sources_file [setting IR_TOP_SOURCES $repo_dir/signoff/sre_top.power.toml]
set limits_file  $repo_dir/signoff/sre_top.limits.toml
set database     $layout_dir/final.odb
file mkdir $out_dir

# A result left by an earlier run must not outlive a run that stops.
set result_file $out_dir/ir_top.json
file delete $result_file

set partition_reports [dict create]
foreach {master_name lef lib_dir} $block_views {
  dict set partition_reports $master_name $signoff_dir/$master_name/report.json
}
foreach file [list $database $power_file $sources_file $limits_file {*}[dict values $partition_reports]] {
  if {![file readable $file]} {
    refuse "$file is missing"
  }
}

set channel [open $limits_file]
set limits [read $channel]
close $channel
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits -> default_limit]} {
  refuse "no ir_drop_pct in $limits_file"
}
set limit [setting IR_TOP_LIMIT $default_limit]

# The partitions' sign-off power is scaled only to show the check failing.
set scale [setting IR_TOP_SCALE 1.0]
if {![string is double -strict $scale] || $scale < 0} {
  refuse "IR_TOP_SCALE is $scale"
}

# A result with any of these set is a trial, which the total refuses.
set trial {}
foreach name {IR_TOP_SOURCES IR_TOP_SOURCE_SIZE IR_TOP_SCALE IR_TOP_LIMIT} {
  if {[setting $name ""] ne ""} {
    lappend trial "\"$name\""
  }
}

# ------------------------------------------------------------------
# Supply
# ------------------------------------------------------------------

set liberty [lindex [liberty_files $corner] 0]
set channel [open $liberty rb]
if {[string match *.gz $liberty]} {
  zlib push gunzip $channel
}
set head [read $channel 20000]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> supply]} {
  refuse "no nom_voltage in $liberty"
}
set rail_volts [dict create VDD $supply VSS 0.0]

# ------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------

# Each bump is five points 3.5 um apart along its M9 strap (flow/pdn.tcl).
# A 2 um square at each point ends at the 16 um pad's edge, so no
# source reaches past the pad.
set source_size [setting IR_TOP_SOURCE_SIZE 2.0]

set channel [open $sources_file]
set sources_text [read $channel]
close $channel
set vsrc_files [dict create]
foreach net {VDD VSS} {
  if {![regexp -line "^$net\\s*=\\s*\\\[(.*)\\\]\\s*\$" $sources_text -> points]} {
    refuse "no $net points in $sources_file"
  }
  set lines {}
  foreach {all layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $points] {
    if {$layer ne "M9"} {
      refuse "$net point ($x, $y) in $sources_file is on $layer, not M9"
    }
    lappend lines [format "%.3f, %.3f, %.3f, %.4f" $x $y $source_size [dict get $rail_volts $net]]
  }
  if {![llength $lines]} {
    refuse "no $net point could be read from $sources_file"
  }
  set file $out_dir/ir_top_$net.vsrc
  set channel [open $file w]
  puts $channel [join $lines \n]
  close $channel
  dict set vsrc_files $net $file
  puts "$net: [llength $lines] feed points of $source_size um from $sources_file"
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

read_libraries
read_db $database
source $platform/setRC.tcl

# The platform gives M8 and M9 no resistance, so they take the
# resistance per um at minimum width of its extraction rules (RESOVER).
set rule_resistance [dict create M8 8.44656E-03 M9 8.89465E-03]
set tech [ord::get_db_tech]
dict for {layer resistance} $rule_resistance {
  if {[[$tech findLayer $layer] getResistance] > 0} continue
  set_layer_rc -layer $layer -resistance $resistance
  puts [format "%s resistance %.5e kohm per um from the extraction rules, %.4f ohm per square" \
    $layer $resistance [[$tech findLayer $layer] getResistance]]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {[[$tech findLayer $layer] getResistance] <= 0} {
    refuse "$layer has no resistance"
  }
}

foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [dict get $rail_volts $net]
}

# ------------------------------------------------------------------
# Cell power
# ------------------------------------------------------------------

set block [ord::get_db_block]
set cells [dict create]
set partitions [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set partitions [$inst getName] $inst
  } else {
    dict set cells [string map {\\ {}} [$inst getName]] $inst
  }
}

set channel [open $power_file]
gets $channel header
set columns [split $header \t]
set name_column  [lsearch -exact $columns instance]
set cell_column  [lsearch -exact $columns cell]
set power_column [lsearch -exact $columns total_w]
if {$name_column < 0 || $cell_column < 0 || $power_column < 0} {
  close $channel
  refuse "$power_file has no instance, cell and total_w columns"
}
set rows 0
set cell_power 0.0
set unknown {}
set mismatched {}
set powered [dict create]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  set name  [lindex $fields $name_column]
  set power [lindex $fields $power_column]
  incr rows
  if {[dict exists $partitions $name]} continue
  if {![dict exists $cells $name]} {
    lappend unknown $name
    continue
  }
  if {![string is double -strict $power] || $power < 0} {
    close $channel
    refuse "$name has power '$power' in $power_file"
  }
  set inst [dict get $cells $name]
  if {[[$inst getMaster] getName] ne [lindex $fields $cell_column]} {
    lappend mismatched "$name ([lindex $fields $cell_column], here [[$inst getMaster] getName])"
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set cell_power [expr {$cell_power + $power}]
  dict set powered $name 1
}
close $channel
if {[llength $unknown]} {
  refuse "[llength $unknown] instances of $power_file are not in $database, such as [lrange $unknown 0 2]"
}
if {[llength $mismatched]} {
  refuse "[llength $mismatched] instances of $power_file are other cells here, such as [lrange $mismatched 0 2]"
}

# Cells without a row must be physical only: fill, decap and taps.
set unpowered 0
dict for {name inst} $cells {
  if {[dict exists $powered $name]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      refuse "$name drives or reads a signal but has no row in $power_file"
    }
  }
  set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  incr unpowered
}
puts [format "standard cells: %.3f mW from %s (%d rows, %d physical cells at 0 W)" \
  [expr {1e3 * $cell_power}] $power_file $rows $unpowered]

# Each partition takes the power of its own whole sign-off run.
set partition_power [dict create]
foreach {master_name lef lib_dir} $block_views {
  set report [dict get $partition_reports $master_name]
  if {[catch {exec python3 -c {import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])} $report} power_mw]
      || ![string is double -strict $power_mw] || $power_mw <= 0} {
    refuse "no power_mw in $report"
  }
  dict set partition_power $master_name [expr {$scale * $power_mw}]
  puts [format "%s: %.3f mW from %s%s" $master_name [expr {$scale * $power_mw}] $report \
    [expr {$scale == 1.0 ? "" : " (scaled by $scale)"}]]
}
dict for {name inst} $partitions {
  set block_name [[$inst getMaster] getName]
  if {![dict exists $partition_power $block_name]} {
    refuse "$name is a $block_name, which has no sign-off run"
  }
  set_pdnsim_inst_power -inst $name -power [expr {1e-3 * [dict get $partition_power $block_name]}]
}

# ------------------------------------------------------------------
# Drop of each rail
# ------------------------------------------------------------------

set results [dict create]
foreach net {VDD VSS} {
  set voltage_file $out_dir/ir_top_$net.csv
  set start [clock milliseconds]
  if {[catch {analyze_power_grid -net $net -vsrc [dict get $vsrc_files $net] \
                -voltage_file $voltage_file -error_file $out_dir/ir_top_$net.errors} message]} {
    refuse "analyze_power_grid on $net: $message"
  }
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

  # The voltage file has one row a pin; a partition's row, at its
  # centre, holds the worst of the nodes that its current enters.
  set channel [open $voltage_file]
  gets $channel header
  if {[lsearch -exact [split $header ,] Voltage] != 5} {
    close $channel
    refuse "$voltage_file has the columns $header"
  }
  set nominal [dict get $rail_volts $net]
  set worst ""
  set worst_cell ""
  set partition_drops [dict create]
  set pins 0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name terminal layer x y volts
    if {![string is double -strict $volts]} {
      close $channel
      refuse "$voltage_file has '$line'"
    }
    set drop [expr {abs($nominal - $volts)}]
    incr pins
    set row [list $drop [string map {\\ {}} $name] $x $y]
    if {$worst eq "" || $drop > [lindex $worst 0]} {
      set worst $row
    }
    if {[dict exists $partitions $name]} {
      dict set partition_drops $name $drop
    } elseif {$worst_cell eq "" || $drop > [lindex $worst_cell 0]} {
      set worst_cell $row
    }
  }
  close $channel
  if {$pins != [dict size $cells] + [dict size $partitions]} {
    refuse "$voltage_file has $pins rows for [expr {[dict size $cells] + [dict size $partitions]}] instances"
  }

  # Where the current of each partition enters, read from the
  # network that the solver built
  set deck $out_dir/ir_top_$net.sp
  if {[catch {write_pg_spice -net $net -vsrc [dict get $vsrc_files $net] $deck} message]} {
    refuse "write_pg_spice on $net: $message"
  }
  set sinks [dict create]
  set channel [open $deck]
  set owner ""
  while {[gets $channel line] >= 0} {
    if {[string match "\\* Sink for *" $line]} {
      set owner [lindex [split [string range $line 11 end] /] 0]
      if {![dict exists $partitions $owner]} {
        set owner ""
      }
    } elseif {$owner ne "" && [regexp {^I\S+\s+(?:0\s+)?Node_(\w+?)_(\d+)_(\d+)\s+(?:0\s+)?DC\s+(\S+)} $line -> layer x y amps]} {
      dict lappend sinks $owner [list $layer $x $y $amps]
      set owner ""
    }
  }
  close $channel
  file delete $deck

  set spread [dict create]
  dict for {name inst} $partitions {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set shapes {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} || [$mterm getName] ne $net} continue
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          set layer [[$geometry getTechLayer] getName]
          set x0 [$geometry xMin]
          set x1 [$geometry xMax]
          set y0 [$geometry yMin]
          set y1 [$geometry yMax]
          switch [$inst getOrient] {
            R0   { }
            MX   { lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1 }
            MY   { lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1 }
            R180 {
              lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
              lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
            }
            default { refuse "$name is placed [$inst getOrient]" }
          }
          lappend shapes [list $layer [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
                                      [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
        }
      }
    }
    if {![dict exists $sinks $name]} {
      refuse "no current of $name enters the $net network"
    }
    set amps 0.0
    set nodes 0
    set reached [lrepeat [llength $shapes] 0]
    foreach sink [dict get $sinks $name] {
      lassign $sink layer x y current
      set amps [expr {$amps + $current}]
      incr nodes
      set on_pin 0
      set index 0
      foreach shape $shapes {
        lassign $shape shape_layer x0 y0 x1 y1
        if {$layer eq $shape_layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          lset reached $index 1
          set on_pin 1
          break
        }
        incr index
      }
      if {!$on_pin} {
        refuse "$name draws $net current at $layer ($x, $y), off its supply pins"
      }
    }
    set expected [expr {1e-3 * [dict get $partition_power [$master getName]] / $supply}]
    if {abs($amps - $expected) > 1e-3 * $expected} {
      refuse [format "%s draws %.3f mA on %s, where its power gives %.3f mA" $name \
        [expr {1e3 * $amps}] $net [expr {1e3 * $expected}]]
    }
    set shapes_reached [tcl::mathop::+ {*}$reached]
    if {$nodes < 2 || $shapes_reached < [llength $shapes]} {
      refuse "$name draws its $net current at $nodes nodes on $shapes_reached of its [llength $shapes] pin shapes"
    }
    dict set spread $name [list $amps $nodes $shapes_reached [llength $shapes] [lindex [lindex $shapes 0] 0]]
  }

  lassign $worst drop name x y
  lassign $worst_cell cell_drop cell_name cell_x cell_y
  dict set results $net [dict create drop $drop name $name x $x y $y seconds $seconds \
    cell_drop $cell_drop cell_name $cell_name cell_x $cell_x cell_y $cell_y \
    partition_drops $partition_drops spread $spread]
}

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

puts ""
puts "Partitions, each drawing its current over its supply pins"
puts [format "%-10s %9s %6s %11s %7s %7s %7s %7s" instance "power mW" rail "current mA" nodes pins "drop mV" "drop %"]
dict for {name inst} $partitions {
  foreach net {VDD VSS} {
    lassign [dict get $results $net spread $name] amps nodes reached shapes layer
    set drop [dict get $results $net partition_drops $name]
    puts [format "%-10s %9.3f %6s %11.3f %7d %7s %7.2f %7.3f" $name \
      [dict get $partition_power [[$inst getMaster] getName]] $net [expr {1e3 * $amps}] $nodes \
      "$reached $layer" [expr {1e3 * $drop}] [expr {100.0 * $drop / $supply}]]
  }
}

puts ""
puts [format "Worst drop of each rail at %s, %.2f V, against %.2f%%" $corner $supply $limit]
puts [format "%-5s %8s %7s %7s %9s %8s  %s" rail "drop mV" "drop %" verdict "cells mV" "cells %" "worst pin; worst standard cell"]
set verdict PASS
set rails_json {}
foreach net {VDD VSS} {
  set result [dict get $results $net]
  set percent [expr {100.0 * [dict get $result drop] / $supply}]
  set cell_percent [expr {100.0 * [dict get $result cell_drop] / $supply}]
  set rail_verdict [expr {$percent > $limit ? "FAIL" : "PASS"}]
  if {$rail_verdict eq "FAIL"} {
    set verdict FAIL
  }
  set at [format "%s (%s, %s)" [dict get $result name] [dict get $result x] [dict get $result y]]
  puts [format "%-5s %8.2f %7.3f %7s %9.2f %8.3f  %s; %s (%s, %s)" $net \
    [expr {1e3 * [dict get $result drop]}] $percent $rail_verdict \
    [expr {1e3 * [dict get $result cell_drop]}] $cell_percent $at \
    [dict get $result cell_name] [dict get $result cell_x] [dict get $result cell_y]]
  lappend rails_json [format {    "%s": {"drop_mv": %.4f, "drop_pct": %.5f, "at": "%s", "cell_drop_pct": %.5f, "seconds": %.1f}} \
    $net [expr {1e3 * [dict get $result drop]}] $percent $at $cell_percent [dict get $result seconds]]
}
foreach net {VDD VSS} {
  set name [dict get $results $net name]
  if {[dict exists $partitions $name]} {
    puts "$net: the row of $name, at its centre, is the worst of its [lindex [dict get $results $net spread $name] 1] pin nodes"
  }
}

set partitions_json [join [lmap name [dict keys $partitions] { format {"%s"} $name }] ", "]
set channel [open $result_file w]
puts $channel "{"
puts $channel [format {  "check": "ir-top", "corner": "%s", "supply_v": %.4f, "limit_pct": %.3f,} $corner $supply $limit]
puts $channel [format {  "database": "%s", "power": "%s", "sources": "%s", "source_size_um": %.3f,} \
  $database $power_file $sources_file $source_size]
puts $channel [format {  "partition_scale": %g, "trial": [%s], "partitions": [%s],} \
  $scale [join $trial ", "] $partitions_json]
puts $channel [format {  "verdict": "%s",} $verdict]
puts $channel "  \"rails\": \{"
puts $channel [join $rails_json ",\n"]
puts $channel "  \}"
puts $channel "}"
close $channel

set worst_net [expr {[dict get $results VDD drop] >= [dict get $results VSS drop] ? "VDD" : "VSS"}]
puts [format "ir-top %s: %s worst %s %.3f%% (%.2f mV) at %s, VDD %.3f%%, VSS %.3f%%, limit %.2f%%" \
  $corner $verdict $worst_net [expr {100.0 * [dict get $results $worst_net drop] / $supply}] \
  [expr {1e3 * [dict get $results $worst_net drop]}] [dict get $results $worst_net name] \
  [expr {100.0 * [dict get $results VDD drop] / $supply}] \
  [expr {100.0 * [dict get $results VSS drop] / $supply}] $limit]
if {$verdict ne "PASS"} {
  exit 1
}
