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

proc snap_down {value step} {
  return [expr {round(floor($value / $step + 1e-6)) * $step}]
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

# Banks stand in a north and a south row of eight, under the chain
# pins, so that each bank's chain bits enter and leave straight above
# and below it. Bank b holds chain entry b, whose bits lie at b/16 of
# the stretch, so even banks go north and odd banks south, two by two
# from the west. Each pair is MY then R0, so both pin edges face the
# channel between them, and pairs abut back to back to leave no row
# too short for a tap. A few rows between each bank row and the core
# edge carry the wires that run along the edge to the chain pins.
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
  lassign $chain_pin_share chain_start chain_end
  set rows_center [expr {$core_margin + $core_w * ($chain_start + $chain_end) / 2.0}]
  set bank_x0 [snap [expr {min($rows_center - $rows_w / 2.0, $core_urx - $bank_east_margin - $rows_w)}] $site_width]
  set row_y [list [expr {$core_ury - $bank_edge_gap - $bank_h}] [expr {$core_lly + $bank_edge_gap}]]
  # The pins are 24 nm squares on M4, reached only from an M4 track
  # through them and an M5 track over them, so each bank is moved east
  # and away from the core edge onto the next place where its pins lie
  # on both grids. Pairs then cannot abut, and stand a little apart,
  # since obstructions a few nanometres apart break metal spacing.
  set tech [[ord::get_db] getTech]
  set m4_y [[$block findTrackGrid [$tech findLayer M4]] getGridY]
  set m5_x [[$block findTrackGrid [$tech findLayer M5]] getGridX]
  set track_y0 [lindex $m4_y 0]
  set track_dy [expr {[lindex $m4_y 1] - $track_y0}]
  set track_x0 [lindex $m5_x 0]
  set track_dx [expr {[lindex $m5_x 1] - $track_x0}]
  set east_edge {0.0 0.0}
  foreach entry [lsort -integer -index 0 $banks] {
    lassign $entry index inst
    set row  [expr {$index % 2}]
    set pair [expr {$index / 4}]
    set side [expr {($index / 2) % 2}]
    if {$side} {
      set x [expr {[lindex $east_edge $row] + $bank_channel}]
    } elseif {$pair} {
      set x [expr {[lindex $east_edge $row] + $bank_pair_gap}]
    } else {
      set x $bank_x0
    }
    set orient [expr {$side == 0 ? "MY" : "R0"}]
    place_fixed $inst $x [lindex $row_y $row] $orient
    set pin [[$inst findITerm rdata_out\[0\]] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set dx [expr {(($track_x0 - $pin_x) % $track_dx + $track_dx) % $track_dx}]
    set dy [expr {(($track_y0 - $pin_y) % $track_dy + $track_dy) % $track_dy}]
    if {$row == 0 && $dy > 0} {
      set dy [expr {$dy - $track_dy}]
    }
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex $location 0] + $dx}] [expr {[lindex $location 1] + $dy}]
    $inst setPlacementStatus FIRM
    lset east_edge $row [expr {[[$inst getBBox] xMax] / double($dbu)}]
  }
  puts [format "banks: rows at x %.3f to %.3f, channel %.1f um" $bank_x0 [expr {$bank_x0 + $rows_w}] $bank_channel]

  # The placer fills the pin channels, and global routing then runs
  # short at their mouths, so the channels take cells only up to a
  # density that leaves room for the wires into the pins.
  set placed [dict create]
  foreach entry $banks {
    lassign $entry index inst
    dict set placed $index [$inst getBBox]
  }
  foreach index [dict keys $placed] {
    if {($index / 2) % 2} continue
    set west [dict get $placed $index]
    set east [dict get $placed [expr {$index + 2}]]
    set blockage [odb::dbBlockage_create $block [$west xMax] [$west yMin] [$east xMin] [$west yMax]]
    $blockage setMaxDensity [expr {100.0 * $bank_channel_density}]
    $blockage setSoft
  }
  puts [format "bank pin channels: cells up to %.0f%% of the area" [expr {100.0 * $bank_channel_density}]]
}

# Lanes are stacked from the north in port order, all R0, so each
# lane's chain outputs face the next lane's chain inputs across one
# channel. Normalization stands east of the stack from the south.
if {[info exists lane_instances]} {
  lassign $partition_grid grid_x grid_y
  set lane_x [snap [expr {$core_llx + $rx_strip_width}] $grid_x]
  set lane_top [expr {$core_ury - $north_margin}]
  foreach name $lane_instances {
    set lane_y [snap [expr {$lane_top - $lane_h}] $grid_y]
    place_fixed [find_instance $name] $lane_x $lane_y R0
    set lane_top [expr {$lane_y - $partition_channel}]
  }
  # Normalization's origin is snapped down to the grid, as snapping up
  # widened the channel east of the lanes past its limit
  set norm_x [snap_down [expr {$lane_x + $lane_w + $partition_channel}] $grid_x]
  set norm_y [snap [expr {$core_lly + $south_margin}] $grid_y]
  place_fixed [find_instance $norm_instance] $norm_x $norm_y R0
  puts [format "normalization: %.3f um east of the lanes" [expr {$norm_x - $lane_x - $lane_w}]]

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
  set egress_y1 [expr {$third_line - $egress_h / 2}]
  set egress_y2 [expr {$third_line + $egress_h / 2}]
  if {[info exists egress_fence_span]} {
    lassign $egress_fence_span span_low span_high
    set egress_y1 [expr {min($egress_y1, $core_lly + $span_low * $core_h)}]
    set egress_y2 [expr {max($egress_y2, $core_lly + $span_high * $core_h)}]
  }
  lassign [member_cells $axil_fence_pattern $axil_fence_except] axil_cells axil_area
  set axil_h [expr {max(10.0, $axil_area / $fence_utilization / ($core_urx - $east_x))}]
  lassign [member_cells $rx_fence_pattern] rx_cells rx_area
  set fences [list \
    rx     $rx_cells     [list $core_llx $core_lly $lane_x $core_ury] \
    egress $egress_cells [list $egress_x $egress_y1 $core_urx $egress_y2] \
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
  join_fences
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
# order, alternating between the edge's two layers, or on the layers
# that pin_group_layers gives the group.
proc place_pin_group {edge start end patterns} {
  global die_w die_h pin_hor_layers pin_ver_layers pin_group_layers
  global dbu
  set names [ports_in_order $patterns]
  set count [llength $names]
  set vertical [expr {$edge in {west east}}]
  set length [expr {$vertical ? $die_h : $die_w}]
  set layers [expr {$vertical ? $pin_hor_layers : $pin_ver_layers}]
  if {[info exists pin_group_layers] && [dict exists $pin_group_layers [lindex $patterns 0]]} {
    set layers [dict get $pin_group_layers [lindex $patterns 0]]
  }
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
    place_pin -pin_name [lindex $names $i] -layer [lindex $layers [expr {$i % [llength $layers]}]] \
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
# Routing channels
# ------------------------------------------------------------------

# Strips along pin edges have no rows, so that wires can run along
# the edge to their pins. Each is edge, start and end as shares of
# the edge, and depth in um. Rows are cut before taps go in, so that
# no tap or end cap stands in a strip.
proc cut_rows_in {x1 y1 x2 y2} {
  global block dbu
  set bx1 [expr {round($x1 * $dbu)}]
  set by1 [expr {round($y1 * $dbu)}]
  set bx2 [expr {round($x2 * $dbu)}]
  set by2 [expr {round($y2 * $dbu)}]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $bx1 || [$box xMin] >= $bx2 || [$box yMax] <= $by1 || [$box yMin] >= $by2} continue
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set step   [$site getWidth]
    set row_x1 [$box xMin]
    set row_x2 [$box xMax]
    set row_y  [$box yMin]
    odb::dbRow_destroy $row
    incr cut
    set west_sites [expr {($bx1 - $row_x1) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x1 $row_y $orient HORIZONTAL $west_sites $step
    }
    set east_x [expr {$row_x1 + (($bx2 - $row_x1 + $step - 1) / $step) * $step}]
    set east_sites [expr {($row_x2 - $east_x) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $step
    }
  }
  return $cut
}

if {[info exists pin_channels]} {
  foreach {edge start end depth} $pin_channels {
    switch $edge {
      west  { set box [list $core_llx [expr {$core_lly + $start * $core_h}] [expr {$core_llx + $depth}] [expr {$core_lly + $end * $core_h}]] }
      east  { set box [list [expr {$core_urx - $depth}] [expr {$core_lly + $start * $core_h}] $core_urx [expr {$core_lly + $end * $core_h}]] }
      south { set box [list [expr {$core_llx + $start * $core_w}] $core_lly [expr {$core_llx + $end * $core_w}] [expr {$core_lly + $depth}]] }
      north { set box [list [expr {$core_llx + $start * $core_w}] [expr {$core_ury - $depth}] [expr {$core_llx + $end * $core_w}] $core_ury] }
    }
    set cut [cut_rows_in {*}$box]
    puts [format "pin channel on the %s edge: %.2f %.2f %.2f %.2f, %d rows cut" $edge {*}$box $cut]
  }
}

# The partitions' north and south edges hold their chain and control
# pins on M5, one every 2.7 tracks. Rows and supply straps stop short
# of these edges, so that the router reaches each pin on M4 and M5 in
# the strip between, where the top's M5 straps had walled pins in.
if {[info exists partition_pin_channel]} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / double($dbu) - $macro_halo}]
    set x2 [expr {[$box xMax] / double($dbu) + $macro_halo}]
    set south [expr {[$box yMin] / double($dbu)}]
    set north [expr {[$box yMax] / double($dbu)}]
    set cut [cut_rows_in $x1 [expr {$south - $partition_pin_channel}] $x2 $south]
    incr cut [cut_rows_in $x1 $north $x2 [expr {$north + $partition_pin_channel}]]
    puts [format "pin channels along %s: %d rows cut" [$inst getName] $cut]
  }
}

# ------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

run_hook floorplan
save_stage floorplan
