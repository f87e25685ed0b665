# ------------------------------------------------------------------
# sre_lane.tcl     Merge-lane layout settings by stage
# ------------------------------------------------------------------

set block_views {}

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

set core_utilization   0.56
set core_height        94.5
set core_margin        0.54
set site_name          asap7sc7p5t

set bank_master        fakeregfile_64x64
set bank_masters       {fakeregfile_64x64}
set bank_index_pattern {bank[^0-9]*([0-9]+)}
set bank_channel       10.0
set bank_west_share    0.35

set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25
set macro_halo         0.54

set signal_layers      M1-M6
set pin_hor_layers     {M4 M6}
set pin_ver_layers     {M5 M3}

# Chain pins take the eastern stretch of the north and south edges,
# at identical x on both, so stacked lanes line up bit for bit.
set chain_pin_share    {0.62 0.98}

# edge, start and end as shares of the edge, port patterns in order
set pin_groups {
  west  0.03 0.97 {rx_valid rx_sop rx_credit rx_data*}
  north 0.62 0.98 {cin_valid cin_credit cin_tag* cin_data*}
  south 0.62 0.98 {cout_valid cout_credit cout_tag* cout_data*}
  east  0.05 0.40 {st_valid st_credit st_data*}
  east  0.45 0.55 {clk rst_n scan_en}
  east  0.58 0.95 {cfg_lane* cfg_enable cfg_peers* cfg_drain_tag* cfg_base* sts_* scan_in* scan_out*}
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

set place_density      0.62
set max_fanout         24
set place_seed         1
set placed_density_limit 0.80

# ------------------------------------------------------------------
# Clock tree, routing and finish
# ------------------------------------------------------------------

set timing_corners     {SS FF}
set bank_clock_pins    {rclk wclk}
set bank_gate_master   ICGx4_ASAP7_75t_R
set cts_max_skew       30
set cts_wire_layer     M5
set cts_buffers        {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set hold_margin        6
set route_adjustments  {M1 0.5 M2 0.3 M3 0.25 M4 0.2 M5 0.15 M6 0.1}
# Fill of each threshold voltage, as rows carry the implants of their cells
set fill_masters       {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
set route_wns_share    0.05
