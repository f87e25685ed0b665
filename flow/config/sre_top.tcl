# ------------------------------------------------------------------
# sre_top.tcl      Top-level layout settings by stage
# ------------------------------------------------------------------

# Partitions come in as the abstracts of their placed layouts
set block_views {}
foreach partition {sre_lane sre_norm} {
  set dir [setting PARTITION_DIR_$partition $build_dir/$partition/layout]
  lappend block_views $partition $dir/$partition.lef $dir
}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set core_margin        0.54
set site_name          asap7sc7p5t

set lane_instances     {u_lane0 u_lane1 u_lane2 u_lane3}
set norm_instance      u_norm
set partition_channel  10.0
set rx_strip_width     12.0
set egress_strip_width 12.0
set egress_gap         4.0
set north_margin       5.0
set south_margin       5.0
set east_margin        1.0

# Fences for the top's own units, by instance name
set rx_fence_pattern     {u_rx?.*}
set egress_fence_pattern {u_egress.*}
set axil_fence_pattern   {u_regs.*}

# The register file's copies of lane and normalization control and
# status stay out of the fence, so that each can sit by its partition.
set axil_fence_except    {*lane_event_q* *lane_tag_q* *lane_busy_q* *cfg_enable* *cfg_drain_tag*
                          *norm_event_q* *norm_busy_q*}
set fence_utilization    0.50

set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25
set macro_halo         0.54

set signal_layers      M1-M7
set pin_hor_layers     {M4 M6}
set pin_ver_layers     {M5 M3}

# A group that names an instance spans that instance's side of the
# edge, less the given share at each end.
set pin_groups {
  west  @u_lane0 0.02 {rx0_valid rx0_sop rx0_credit rx0_data*}
  west  @u_lane1 0.02 {rx1_valid rx1_sop rx1_credit rx1_data*}
  west  @u_lane2 0.02 {rx2_valid rx2_sop rx2_credit rx2_data*}
  west  @u_lane3 0.02 {rx3_valid rx3_sop rx3_credit rx3_data*}
  east  0.34     0.66 {eg_valid eg_ready eg_last eg_tag* eg_data*}
  north 0.44     0.52 {clk axi_clk rst_n axi_rst_n}
  north 0.78     0.99 {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r*}
  south 0.05     0.95 {scan_en scan_in* scan_out*}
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
set strap_m7_width     0.544
set strap_m7_spacing   0.256
set strap_m7_pitch     17.28
set strap_m8_width     1.600
set strap_m8_spacing   1.600
set strap_m8_pitch     17.28
set strap_m9_width     1.600
set strap_m9_spacing   1.600
set strap_m9_pitch     34.56
set cut_pitch_m6_m7    0.078
set cut_pitch_m8_m9    0.114
set supply_pin_layer   M9

# Bumps in a checkerboard of VDD and VSS, 16 um pads
set bump_pitch         34.56
set bump_pad           16.0

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

set scan_chains        8
set scan_clocks        {clk axi_clk}
set scan_flop_map      {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_first_stage   {*_sync.stage?0?*}
set scan_buffer        BUFx4_ASAP7_75t_R

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density      0.70
set max_fanout         24
set place_seed         1
set placed_density_limit 0.80
