# ------------------------------------------------------------------
# pdn.tcl          Power grid of the level
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

load_stage floorplan

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -spacing $strap_m6_spacing \
  -pitch $strap_m6_pitch -offset [expr {$strap_m6_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The top carries its own straps from M7 to M9 over the whole die;
# M7 lands on the partitions' M6 supply pins.
if {[info exists strap_m7_pitch]} {
  add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -spacing $strap_m7_spacing \
    -pitch $strap_m7_pitch -offset [expr {$strap_m7_pitch / 2}]
  add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -spacing $strap_m8_spacing \
    -pitch $strap_m8_pitch -offset [expr {$strap_m8_pitch / 2}]
  add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -spacing $strap_m9_spacing \
    -pitch $strap_m9_pitch -offset [expr {$strap_m9_pitch / 2}]
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9
}

# ------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------

# The banks' rails run on M4 across the whole macro, so the M5 straps
# that pass over them are joined down to M4.
if {[info exists bank_masters]} {
  define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_masters \
    -halo {0.5 0.5 0.5 0.5}
  add_pdn_connect -grid banks -layers {M4 M5}
}

if {[info exists lane_instances]} {
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {sre_lane sre_norm} \
    -halo {0.5 0.5 0.5 0.5}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
}

pdngen

# ------------------------------------------------------------------
# Power sources
# ------------------------------------------------------------------

# The top is fed by bumps on a square grid, one on every M9 strap at
# each bump pitch, the VDD rows offset from the VSS rows by half a
# pitch. Each bump is modelled as points along its strap under the
# pad, because one point per bump overstates the drop of thin M9.
proc strap_centres {net_name layer_name} {
  set dbu [[ord::get_db_block] getDefUnits]
  set net [[ord::get_db_block] findNet $net_name]
  set centres {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
      if {[$wire getDY] > [$wire getDX]} {
        lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      }
    }
  }
  return [lsort -real -unique $centres]
}

if {[info exists bump_pitch]} {
  set die [[ord::get_db_block] getDieArea]
  set die_h [expr {[$die dy] / double([[ord::get_db_block] getDefUnits])}]
  set sources [open $layout_dir/power_sources.toml w]
  puts $sources "\[power.sources\]"
  foreach {net offset} [list VDD 0.0 VSS [expr {$bump_pitch / 2}]] {
    set points {}
    foreach x [strap_centres $net M9] {
      for {set y [expr {$offset + $bump_pitch / 2}]} {$y < $die_h} {set y [expr {$y + $bump_pitch}]} {
        foreach dy {-7.0 -3.5 0.0 3.5 7.0} {
          set py [expr {$y + $dy}]
          if {$py > 1.0 && $py < $die_h - 1.0} {
            lappend points [format {["M9", %.3f, %.3f]} $x $py]
          }
        }
      }
    }
    puts $sources "$net = \[[join $points {, }]\]"
    puts "power sources: $net [llength $points] points"
  }
  close $sources
}

run_hook pdn
save_stage pdn
