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

run_hook pdn
save_stage pdn
