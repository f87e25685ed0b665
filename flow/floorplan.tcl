# ------------------------------------------------------------------
# floorplan.tcl    Outline, macros, pins and taps
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

read_libraries
read_verilog $netlist
link_design $design
setup_timing

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set row_height [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}

proc find_instance {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc master_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# The lane and normalization are sized from their area at the
# starting utilization. The top is sized from its partitions: the
# receive strip, the lane stack, a channel, the normalization column
# and the egress strip across, and the lane stack with its margins
# from north to south.
if {[info exists core_utilization]} {
  set core_area  [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_h     [snap $core_height $row_height]
  set core_w     [snap [expr {$core_area / $core_h}] $site_width]
} else {
  lassign [master_size [find_instance [lindex $lane_instances 0]]] lane_w lane_h
  lassign [master_size [find_instance $norm_instance]] norm_w norm_h
  set lanes [llength $lane_instances]
  set core_w [snap [expr {$rx_strip_width + $lane_w + $partition_channel + $norm_w \
                          + $egress_gap + $egress_strip_width + $east_margin}] $site_width]
  set core_h [snap [expr {$north_margin + $lanes * $lane_h + ($lanes - 1) * $partition_channel \
                          + $south_margin}] $row_height]
  puts [format "outline: height over width %.3f, normalization top at %.1f%% of the height" \
    [expr {$core_h / $core_w}] [expr {100.0 * ($south_margin + $norm_h) / $core_h}]]
}
set die_w [expr {$core_w + 2 * $core_margin}]
set die_h [expr {$core_h + 2 * $core_margin}]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_w $core_h $die_w $die_h]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_w}]
set core_ury [expr {$core_margin + $core_h}]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

proc place_fixed {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  set dx [expr {round($x * $dbu) - [$box xMin]}]
  set dy [expr {round($y * $dbu) - [$box yMin]}]
  $inst setLocation $dx $dy
  $inst setPlacementStatus FIRM
}

proc bank_index {inst} {
  global bank_index_pattern
  if {[regexp $bank_index_pattern [$inst getName] -> index]} {
    return $index
  }
  error "bank [$inst getName] has no index in its name"
}

# Banks stand in a north and a south row of eight. Each pair is MY
# then R0, so both pin edges face the channel between them, and
# pairs abut back to back to leave no row too short for a tap.
if {[info exists bank_master]} {
  set banks {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $bank_master} {
      lappend banks [list [bank_index $inst] $inst]
    }
  }
  set banks [lsort -integer -index 0 $banks]
  if {[llength $banks] != 16} {
    error "expected 16 banks of $bank_master, found [llength $banks]"
  }
  set bank_master_obj [[lindex $banks 0 1] getMaster]
  set bank_w [expr {[$bank_master_obj getWidth]  / double($dbu)}]
  set bank_h [expr {[$bank_master_obj getHeight] / double($dbu)}]
  set pair_w [expr {2 * $bank_w + $bank_channel}]
  set rows_w [expr {4 * $pair_w}]
  set bank_x0 [snap [expr {$core_llx + $bank_west_share * ($core_w - $rows_w)}] $site_width]
  set row_y [list [expr {$core_ury - $bank_h}] $core_lly]
  foreach entry $banks {
    lassign $entry index inst
    set row  [expr {$index / 8}]
    set pair [expr {($index % 8) / 2}]
    set side [expr {$index % 2}]
    set x [expr {$bank_x0 + $pair * $pair_w + $side * ($bank_w + $bank_channel)}]
    set orient [expr {$side == 0 ? "MY" : "R0"}]
    place_fixed $inst $x [lindex $row_y $row] $orient
  }
  puts [format "banks: rows at x %.3f to %.3f, channel %.1f um" $bank_x0 [expr {$bank_x0 + $rows_w}] $bank_channel]
}

# Lanes are stacked from the north in port order, all R0, so each
# lane's chain outputs face the next lane's chain inputs across one
# channel. Normalization stands east of the stack from the south.
if {[info exists lane_instances]} {
  set lane_x [snap [expr {$core_llx + $rx_strip_width}] $site_width]
  set lane_top [expr {$core_ury - $north_margin}]
  foreach name $lane_instances {
    set lane_y [snap [expr {$lane_top - $lane_h}] $row_height]
    place_fixed [find_instance $name] $lane_x $lane_y R0
    set lane_top [expr {$lane_y - $partition_channel}]
  }
  set norm_x [snap [expr {$lane_x + $lane_w + $partition_channel}] $site_width]
  set norm_y [snap [expr {$core_lly + $south_margin}] $row_height]
  place_fixed [find_instance $norm_instance] $norm_x $norm_y R0

  # Fences hold the top's own units beside their pins. The egress
  # strip is centred on the line between the middle and southern
  # thirds, and the register fence hangs from the north-east corner;
  # both are as tall as their cells need at the fence utilization.
  proc member_cells {pattern {except {}}} {
    global block dbu
    set members {}
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set name [$inst getName]
      set left_out 0
      foreach skip $except {
        if {[string match $skip $name]} {
          set left_out 1
        }
      }
      if {![$master isBlock] && !$left_out && [string match $pattern $name]} {
        lappend members $inst
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      }
    }
    return [list $members $area]
  }

  set third_line [expr {$core_lly + $core_h / 3.0}]
  set east_x     [expr {$lane_x + $lane_w + $partition_channel}]
  lassign [member_cells $egress_fence_pattern] egress_cells egress_area
  set egress_x [expr {$norm_x + $norm_w + $egress_gap}]
  set egress_h [expr {max(10.0, $egress_area / $fence_utilization / ($core_urx - $egress_x))}]
  lassign [member_cells $axil_fence_pattern $axil_fence_except] axil_cells axil_area
  set axil_h [expr {max(10.0, $axil_area / $fence_utilization / ($core_urx - $east_x))}]
  lassign [member_cells $rx_fence_pattern] rx_cells rx_area
  set fences [list \
    rx     $rx_cells     [list $core_llx $core_lly $lane_x $core_ury] \
    egress $egress_cells [list $egress_x [expr {$third_line - $egress_h / 2}] $core_urx [expr {$third_line + $egress_h / 2}]] \
    axil   $axil_cells   [list $east_x [expr {$core_ury - $axil_h}] $core_urx $core_ury]]
  foreach {name members box} $fences {
    if {![llength $members]} {
      error "fence $name has no cells"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
      $group addInst $inst
    }
    set members [llength $members]
    puts [format "fence %s: %d cells in %.1f %.1f %.1f %.1f" $name $members $x1 $y1 $x2 $y2]
  }
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

proc bit_order {a b} {
  set ia -1
  set ib -1
  regexp {\[([0-9]+)\]$} $a -> ia
  regexp {\[([0-9]+)\]$} $b -> ib
  regsub {\[[0-9]+\]$} $a {} base_a
  regsub {\[[0-9]+\]$} $b {} base_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  return [expr {$ia - $ib}]
}

proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $pattern -> base low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$base\[$bit\]"
      }
      continue
    }
    set found {}
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      if {[lsearch -exact $names $name] < 0} {
        lappend found $name
      }
    }
    if {![llength $found]} {
      error "pin pattern $pattern matches no port"
    }
    lappend names {*}[lsort -command bit_order $found]
  }
  return $names
}

# Pins are spread evenly over their stretch of the edge in the given
# order, alternating between the edge's two layers.
proc place_pin_group {edge start end patterns} {
  global die_w die_h pin_hor_layers pin_ver_layers
  global dbu
  set names [ports_in_order $patterns]
  set count [llength $names]
  set vertical [expr {$edge in {west east}}]
  set length [expr {$vertical ? $die_h : $die_w}]
  set layers [expr {$vertical ? $pin_hor_layers : $pin_ver_layers}]
  set low 0.0
  set high $length
  if {[string index $start 0] eq "@"} {
    set box [[find_instance [string range $start 1 end]] getBBox]
    if {$vertical} {
      set low  [expr {[$box yMin] / double($dbu)}]
      set high [expr {[$box yMax] / double($dbu)}]
    } else {
      set low  [expr {[$box xMin] / double($dbu)}]
      set high [expr {[$box xMax] / double($dbu)}]
    }
    set start $end
    set end [expr {1.0 - $end}]
  }
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$low + ($high - $low) * ($start + ($end - $start) * ($i + 0.5) / $count)}]
    switch $edge {
      west  { set xy [list 0.0 $along] }
      east  { set xy [list $die_w $along] }
      south { set xy [list $along 0.0] }
      north { set xy [list $along $die_h] }
    }
    place_pin -pin_name [lindex $names $i] -layer [lindex $layers [expr {$i % 2}]] \
      -location $xy -force_to_die_boundary
  }
  return $count
}

set placed_pins 0
foreach {edge start end patterns} $pin_groups {
  incr placed_pins [place_pin_group $edge $start $end $patterns]
}
set all_ports [llength [get_ports *]]
if {$placed_pins != $all_ports} {
  error "pin groups place $placed_pins of $all_ports ports"
}

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

run_hook floorplan
save_stage floorplan
