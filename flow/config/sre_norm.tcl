# ------------------------------------------------------------------
# sre_norm.tcl     Normalization layout settings by stage
# ------------------------------------------------------------------

set block_views {}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The height is two thirds of the top's lane stack, so that the
# column covers the middle and southern thirds of the die.
set core_utilization   0.68
set core_height        304.0
set core_margin        0.54
set site_name          asap7sc7p5t

set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25
set macro_halo         0.54

set signal_layers      M1-M6
set pin_hor_layers     {M4 M6}
set pin_ver_layers     {M5 M3}

# Statistics pins are grouped by lane, lane 3 southmost, each lane's
# record beside its valid and credit.
set pin_groups {
  west  0.01 0.40 {cin_valid cin_credit cin_tag* cin_data*}
  west  0.44 0.96 {st_valid[3:3] st_credit[3:3] st_data[228:303]
                   st_valid[2:2] st_credit[2:2] st_data[152:227]
                   st_valid[1:1] st_credit[1:1] st_data[76:151]
                   st_valid[0:0] st_credit[0:0] st_data[0:75]}
  east  0.25 0.75 {eg_valid eg_ready eg_last eg_tag* eg_data*}
  north 0.10 0.45 {cfg_peers* cfg_top_p* sts_*}
  north 0.48 0.58 {clk rst_n scan_en}
  north 0.62 0.95 {scan_in* scan_out*}
}

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

set rail_width         0.018
set strap_m5_width     0.120
set strap_m5_spacing   0.072
set strap_m5_pitch     4.32
set strap_m6_width     0.288
set strap_m6_spacing   0.096
set strap_m6_pitch     8.64
set supply_pin_layer   M6

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_chains        8
set scan_clocks        {clk}
set scan_flop_map      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_first_stage   {}
set scan_buffer        BUFx4_ASAP7_75t_R

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density      0.74
set max_fanout         24
set place_seed         1
set placed_density_limit 0.80
