# ------------------------------------------------------------------
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ------------------------------------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set repo_dir   [file dirname [file dirname [file normalize [info script]]]]
set design     [setting LEVEL sre_lane]
set build_dir  [setting BUILD $repo_dir/build]
set layout_dir [setting LAYOUT_DIR $build_dir/$design/layout]
set check_def  [setting CHECK_DEF $layout_dir/place.def]
set plan_def   [setting CHECK_FLOORPLAN_DEF $layout_dir/floorplan.def]
set platform   [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]

source $repo_dir/flow/config/$design.tcl

set failures 0
proc check {ok message} {
  global failures
  if {$ok} {
    puts "PASS  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

foreach lef [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeregfile_64x64.lef] {
  read_lef $lef
}
foreach {block lef lib_dir} $block_views {
  read_lef $lef
}
foreach file [list $check_def $plan_def] {
  if {![file readable $file]} {
    puts "FAIL  $file is missing"
    exit 1
  }
}

read_def $check_def
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

# The locked limits name the top signal and supply layers.
set limits_file $repo_dir/signoff/$design.limits.toml
set limits [open $limits_file]
set limits_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(M[0-9])"} $limits_text -> top_layer
regexp {top_supply_layer\s*=\s*"(M[0-9])"} $limits_text -> top_supply_layer
set signal_top [lindex [split $signal_layers -] 1]
check [expr {$signal_top eq $top_layer}] "signal layers $signal_layers end at the limits' $top_layer"

proc layer_number {name} {
  return [string range $name 1 end]
}

set high_pins {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_layers $layer
      } elseif {[layer_number $layer] > [layer_number $top_layer]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check [expr {![llength $high_pins]}] "no signal pin above $top_layer ([llength $high_pins] found)"
set supply_layers [lsort -unique $supply_layers]
check [expr {$supply_layers eq [list $top_supply_layer]}] "supply pins on $top_supply_layer alone ($supply_layers)"

set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [odb::getWireShapes $wire] {
    if {[$shape isVia]} continue
    if {[layer_number [[$shape getTechLayer] getName]] > [layer_number $top_layer]} {
      incr high_wires
    }
  }
}
check [expr {$high_wires == 0}] "no signal wire above $top_layer ($high_wires found)"

# ------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set unplaced   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check [expr {$unplaced == 0}] "every instance is placed ($unplaced not)"
set density [expr {$cell_area / ($core_area - $macro_area)}]
check [expr {$density <= $placed_density_limit}] \
  [format "cell density outside macros %.1f%% within %.0f%%" [expr {100 * $density}] [expr {100 * $placed_density_limit}]]

# The outline follows the synthesized netlist at the starting
# utilization; taps and endcaps are left out of that count.
if {[info exists core_utilization]} {
  set plan_area 0.0
  set channel [open $plan_def]
  set in_components 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS} $line]} {
      set in_components 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      if {[string match TAPCELL* $master_name]} continue
      set master [[ord::get_db] findMaster $master_name]
      set plan_area [expr {$plan_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  close $channel
  # The floorplan sizes the core inside the die's margins; rows cut
  # later along pin edges leave the row box smaller than that core.
  set plan_core [expr {($die_w - 2 * $core_margin) * ($die_h - 2 * $core_margin)}]
  set start [expr {$plan_area / $plan_core}]
  check [expr {abs($start - $core_utilization) <= 0.01}] \
    [format "starting utilization %.1f%% at the target %.0f%%" [expr {100 * $start}] [expr {100 * $core_utilization}]]
}

# ------------------------------------------------------------------
# Macros, keep-outs and channels
# ------------------------------------------------------------------

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set tolerance 0.06

# Channels between partitions are at most 10 um wide, checked to the
# database unit
set channel_limit 10.0
set channel_rounding [expr {0.5 / $dbu}]

if {[info exists bank_master]} {
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
      regexp $bank_index_pattern [$inst getName] -> index
      lappend banks [list $index $inst]
    }
  }
  set banks [lsort -integer -index 0 $banks]
  check [expr {[llength $banks] == 16}] "16 banks ([llength $banks] found)"
  set wrong_orient {}
  set wrong_row {}
  set wrong_channel {}
  set chain_from [expr {[lindex $chain_pin_share 0] * $die_w}]
  set chain_to   [expr {[lindex $chain_pin_share 1] * $die_w}]
  set off_chain {}
  foreach entry $banks {
    lassign $entry index inst
    set side [expr {($index / 2) % 2}]
    set want [expr {$side ? "R0" : "MY"}]
    if {[$inst getOrient] ne $want} {
      lappend wrong_orient [$inst getName]
    }
    lassign [box_of $inst] x1 y1 x2 y2
    set north [expr {$index % 2 == 0}]
    set edge_y [expr {$north ? [lindex $core_box 3] - $bank_edge_gap : [lindex $core_box 1] + $bank_edge_gap}]
    set bank_y [expr {$north ? $y2 : $y1}]
    if {abs($bank_y - $edge_y) > $tolerance} {
      lappend wrong_row [$inst getName]
    }
    if {$side} {
      set left [lindex $banks [expr {$index - 2}] 1]
      set gap [expr {$x1 - [lindex [box_of $left] 2]}]
      if {abs($gap - $bank_channel) > $tolerance} {
        lappend wrong_channel [$inst getName]
      }
    } elseif {$index >= 4} {
      set left [lindex $banks [expr {$index - 2}] 1]
      if {abs($x1 - [lindex [box_of $left] 2] - $bank_pair_gap) > $tolerance} {
        lappend wrong_channel [$inst getName]
      }
    }
    set center [expr {($x1 + $x2) / 2.0}]
    if {$center < $chain_from || $center > $chain_to} {
      lappend off_chain [$inst getName]
    }
  }
  check [expr {![llength $wrong_orient]}] "banks paired MY and R0 with pins facing the channel ($wrong_orient)"
  check [expr {![llength $wrong_row]}] "even banks $bank_edge_gap um from the north core edge, odd from the south ($wrong_row)"
  check [expr {![llength $off_chain]}] "banks under the chain pins ($off_chain)"
  check [expr {![llength $wrong_channel]}] "pin channels of $bank_channel um, pairs $bank_pair_gap um apart ($wrong_channel)"
}

if {[info exists lane_instances]} {
  set wrong_orient {}
  set previous ""
  set channels {}
  foreach name [concat $lane_instances $norm_instance] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      check 0 "partition $name present"
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      lappend wrong_orient $name
    }
  }
  check [expr {![llength $wrong_orient]}] "partitions placed R0 ($wrong_orient)"
  set lane_boxes {}
  foreach name $lane_instances {
    lappend lane_boxes [box_of [$block findInst $name]]
  }
  set stacked 1
  for {set k 1} {$k < [llength $lane_boxes]} {incr k} {
    lassign [lindex $lane_boxes [expr {$k - 1}]] ax1 ay1 ax2 ay2
    lassign [lindex $lane_boxes $k] bx1 by1 bx2 by2
    set gap [expr {$ay1 - $by2}]
    lappend channels [format %.2f $gap]
    if {$gap <= 0 || $gap > $channel_limit + $channel_rounding || abs($ax1 - $bx1) > $tolerance} {
      set stacked 0
    }
  }
  check $stacked "lanes stacked north to south in port order, aligned, channels $channels um"
  lassign [box_of [$block findInst $norm_instance]] nx1 ny1 nx2 ny2
  lassign [lindex $lane_boxes 0] lx1 ly1 lx2 ly2
  set gap [expr {$nx1 - $lx2}]
  check [expr {$gap > 0 && $gap <= $channel_limit + $channel_rounding}] \
    [format "normalization %.3f um east of the lanes (at most %.1f um)" $gap $channel_limit]

  # Partition origins lie on the grid that puts their pins on the top's tracks
  lassign $partition_grid grid_x grid_y
  set step_x [expr {round($grid_x * $dbu)}]
  set step_y [expr {round($grid_y * $dbu)}]
  set off_grid {}
  foreach name [concat $lane_instances $norm_instance] {
    set box [[$block findInst $name] getBBox]
    if {[$box xMin] % $step_x || [$box yMin] % $step_y} {
      lappend off_grid $name
    }
  }
  check [expr {![llength $off_grid]}] "partition origins on the $grid_x by $grid_y um grid ($off_grid)"
  set covers [expr {$ny1 - [lindex $core_box 1] <= $south_margin + 0.3 && $ny2 >= 0.62 * $die_h}]
  check $covers [format "normalization spans the southern and middle thirds (%.1f to %.1f of %.1f um)" $ny1 $ny2 $die_h]
  set ratio [expr {$die_h / $die_w}]
  check [expr {$ratio >= 1.0 && $ratio <= 1.4}] [format "outline %.1f by %.1f um, %.2f tall to 1 wide" $die_w $die_h $ratio]
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

proc pin_center {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [[$box getTechLayer] getName]]
}

proc expand {patterns} {
  global block
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $pattern -> base low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$base\[$bit\]"
      }
      continue
    }
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names} {
        lappend found $name
      }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

set checked_pins {}
foreach {edge start end patterns} $pin_groups {
  set low 0.0
  set vertical [expr {$edge in {west east}}]
  set high [expr {$vertical ? $die_h : $die_w}]
  if {[string index $start 0] eq "@"} {
    lassign [box_of [$block findInst [string range $start 1 end]]] x1 y1 x2 y2
    set low  [expr {$vertical ? $y1 : $x1}]
    set high [expr {$vertical ? $y2 : $x2}]
    set start 0.0
    set end 1.0
  }
  set from [expr {$low + $start * ($high - $low) - 0.5}]
  set to   [expr {$low + $end * ($high - $low) + 0.5}]
  set off_edge {}
  set order_faults 0
  set last -1e9
  set last_base ""
  foreach name [expand $patterns] {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend off_edge $name
      continue
    }
    lappend checked_pins $name
    lassign [pin_center $bterm] x y layer
    switch $edge {
      west  { set on_edge [expr {$x < 0.5}] }
      east  { set on_edge [expr {$x > $die_w - 0.5}] }
      south { set on_edge [expr {$y < 0.5}] }
      north { set on_edge [expr {$y > $die_h - 0.5}] }
    }
    set along [expr {$vertical ? $y : $x}]
    if {!$on_edge || $along < $from || $along > $to} {
      lappend off_edge $name
    }
    if {$along < $last - 0.01} {
      incr order_faults
    }
    set last $along
  }
  check [expr {![llength $off_edge]}] "[lindex $patterns 0] and its group on the $edge edge in their stretch ([llength $off_edge] off: [lrange $off_edge 0 3])"
  check [expr {$order_faults == 0}] "[lindex $patterns 0] and its group in bit order ($order_faults out of order)"
}
set unplanned 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $checked_pins} {
    incr unplanned
  }
}
check [expr {$unplanned == 0}] "every signal pin is in a planned group ($unplanned not)"

# Chain pins of the lane line up across the channel between lanes.
if {[info exists bank_master]} {
  set misaligned 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match cin_* $name] || [string match cin_credit $name]} continue
    set partner [$block findBTerm "cout_[string range $name 4 end]"]
    if {$partner eq "NULL" || abs([lindex [pin_center $bterm] 0] - [lindex [pin_center $partner] 0]) > 0.01} {
      incr misaligned
    }
  }
  check [expr {$misaligned == 0}] "cin_ pins over the matching cout_ pins ($misaligned misaligned)"
}

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc is_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# The next scan input on a net, through buffers and inverters that
# repairs may have put on it; also reports a scan output port.
proc next_in_chain {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  if {$depth < 64} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          set found [next_in_chain [$output getNet] [expr {$depth + 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set visited [dict create]
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set domains {}
  set last ""
  set ended ""
  while {1} {
    lassign [next_in_chain $net 0] kind object
    if {$kind eq "port"} {
      set ended $object
      break
    }
    if {$kind ne "flop" || [dict exists $visited $object]} {
      break
    }
    dict set visited $object $chain
    lappend domains [clock_root [$object findITerm CLK]]
    set last $object
    incr length
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  set domains [lsort -unique $domains]
  if {$ended ne "scan_out\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$ended'"
  }
  if {[llength $domains] != 1 || [lindex $domains 0] ni $scan_clocks} {
    lappend chain_faults "chain $chain in domains '$domains'"
  }
  if {$last ne ""} {
    foreach pattern $sync_first_stage {
      if {[string match $pattern [$last getName]]} {
        lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
      }
    }
  }
  lappend lengths $length
}
check [expr {![llength $chain_faults]}] "$scan_chains chains from scan_in to scan_out, one domain each ([lrange $chain_faults 0 2])"
check [expr {[dict size $visited] == [llength $scan_flops]}] \
  "every scan flop on a chain ([dict size $visited] of [llength $scan_flops])"
set min_length [tcl::mathfunc::min {*}$lengths]
set max_length [tcl::mathfunc::max {*}$lengths]
puts "      chain lengths $lengths"

# The enable reaches every scan flop over a tree within the fanout
set enable_faults 0
set widest 0
foreach inst $scan_flops {
  set net [[$inst findITerm SE] getNet]
  set reached 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set widest [expr {max($widest, [llength [$net getITerms]] - 1)}]
    if {[$block findBTerm scan_en] in [$net getBTerms]} {
      set reached 1
      break
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![is_repeater [$driver getInst]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {!$reached} {
    incr enable_faults
  }
}
check [expr {$enable_faults == 0}] "scan_en reaches every scan flop through buffers ($enable_faults not)"
check [expr {$widest <= $max_fanout + 1}] "scan_en tree fanout $widest within $max_fanout"

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan $design: $failures failed"
  exit 1
}
puts "check_floorplan $design: passed"
exit 0
