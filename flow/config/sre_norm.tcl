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

# Signal wires start on M2, as the cells' pins are reached by vias from
# M2: a router's M1 stubs beside a pin widened the pin's M1 past its V0
# (V0.M1.AUX.3 at sign-off, normalization)
set signal_layers      M2-M6
set pin_hor_layers     {M4 M6}
set pin_ver_layers     {M5 M3}

# Statistics pins are grouped by lane, lane 3 southmost, each lane's
# record beside its valid and credit.
# Strips along the west and south edges carry the statistics and chain
# wires along the edge to their pins, so they hold no cells.
set pin_channels {
  west  0.0 1.0 0.81
  south 0.0 1.0 0.81
}

# The chain from lane 3 enters from the south, under the lane stack, since
# the channel between the lanes and normalization has too few tracks for it.
set pin_groups {
  south 0.03  0.97 {cin_valid cin_credit cin_tag* cin_data*}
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
set scan_trunk_buffer  BUFx12f_ASAP7_75t_R
set scan_trunk_fanout  8
# Tree buffers follow their flops after global placement
set scan_tree_follow   1

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density      0.74
set max_fanout         24
set place_seed         1
set placed_density_limit 0.80

# ------------------------------------------------------------------
# Clock tree, routing and finish
# ------------------------------------------------------------------

set timing_corners     {SS FF}
set bank_clock_pins    {}
set bank_gate_master   ICGx4_ASAP7_75t_R
set cts_max_skew       30
set cts_wire_layer     M5
set cts_buffers        {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set hold_margin        6
set hold_buffer_percent 20
# M3 gives up less than in the lane: the west pins' wires run along the edge on it
set route_adjustments  {M2 0.3 M3 0.1 M4 0.2 M5 0.1 M6 0.1}
set route_threads      6
set route_overflow_edges 0
# Fill of each threshold voltage, as rows carry the implants of their cells
set fill_masters       {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
set route_wns_share    0.05
