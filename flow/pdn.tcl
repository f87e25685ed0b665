# ------------------------------------------------------------------
# pdn.tcl          Power grid of the level
# ------------------------------------------------------------------

source [file dirname [info script]]/setup.tcl

load_stage 1_floorplan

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

if {[llength [info procs top_grid]]} {
  top_grid
}

# ------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------

# The banks' rails run on M4 across the whole macro, so the M5 straps
# that pass over them are joined down to M4.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_masters \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid banks -layers {M4 M5}

if {[llength [info procs block_grid]]} {
  block_grid
}

pdngen

run_hook pdn
save_stage 2_pdn
