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

# Partition origins lie on a common multiple of the track pitches of
# M3 to M6 in x (0.036, 0.048) and y (0.048, 0.064), so that their pins
# lie on the top's tracks.
set partition_grid     {0.144 0.192}
set norm_instance      u_norm
set partition_channel  10.0
set rx_strip_width     20.0
set egress_strip_width 12.0
set egress_gap         4.0
set north_margin       5.0
set south_margin       20.0
set east_margin        1.0

# Fences for the top's own units, by instance name
set rx_fence_pattern     {u_rx?.*}
set egress_fence_pattern {u_egress.*}
# The egress strip spans the pins of both revisions, the middle third
# and the southern third, so that the 523 egress wires leave it straight
# east to their pins
set egress_fence_span  {0.03 0.67}
set axil_fence_pattern   {u_regs.*}

# The register file's copies of lane and normalization control and
# status stay out of the fence, so that each can sit by its partition.
set axil_fence_except    {*lane_event_q* *lane_tag_q* *lane_busy_q* *cfg_enable* *cfg_drain_tag*
                          *norm_event_q* *norm_busy_q*}
set fence_utilization    0.50

# Strips without rows along the partitions' north and south edges, for
# the router to reach their M5 pins. The straps reach 0.18 um further
# than the rows, over the first row's rail: ending with the rows, they
# left that rail unjoined to M5, fed only from the channel's ends, and
# it dropped 23.5 mV (3.4%) at sign-off.
set partition_pin_channel 1.08
set partition_grid_halo {0.5 0.9 0.5 0.9}

set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25
set macro_halo         0.54

# Signal wires start on M2, as the cells' pins are reached by vias from
# M2: a router's M1 stubs beside a pin widened the pin's M1 past its V0
# (V0.M1.AUX.3 at sign-off, normalization)
set signal_layers      M2-M7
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
set strap_m8_width     1.920
set strap_m8_spacing   1.600
set strap_m8_pitch     17.28
set strap_m9_width     1.920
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
set scan_trunk_buffer  BUFx12f_ASAP7_75t_R
set scan_trunk_fanout  8
# Stitches longer than this (um) are buffered at their driving flop
set scan_hop_length    60.0

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

set place_density      0.70
set max_fanout         24
set place_seed         1
set placed_density_limit 0.80

# ------------------------------------------------------------------
# Clock tree, routing and finish
# ------------------------------------------------------------------

# The partitions' clock pins are sinks whose insertion delay their
# timing views give, so the tree meets their registers, not their pins.
set timing_corners     {SS FF}
set bank_clock_pins    {}
set bank_gate_master   ICGx4_ASAP7_75t_R
set cts_max_skew       30
set cts_wire_layer     M5
set cts_buffers        {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set hold_margin        6
# Setup repair after routing aims 10 ps above zero (ps): rerouting the
# nets of its new and moved cells took the egress port paths from
# +1.1 ps as repaired to -0.1 ps as extracted in the final stage
set repair_setup_margin 10
# Hold buffers may reach 40% of the cells: the receive registers, far
# from the root, end late against the port budgets
set hold_buffer_percent 40
set hold_delay_cells   {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Receive inputs keep 20 ps of hold in hand (ps) as their tree stage
# hold cells come out after routing, for flat timing's 4 to 6 ps
set hold_trim_inputs   {rx*}
set hold_trim_keep     20
# What is left then steps down to smaller delay cells, and buffers that
# hold repair resized, such as the port buffers, at last to the master
# that placement gave them
set hold_trim_floor    BUFx2_ASAP7_75t_R
# Skew of the routed tree (ps), evened out on extracted wires
set routed_tree_skew   30
# Port registers of clk within this window of the latest (ps), for
# sign-off's 37 ps either side of their mean
set port_skew_clock    clk
set port_skew_window   30
set port_skew_buffer   BUFx12f_ASAP7_75t_L

# The bus clock's tree ends as late as the core clock's, by buffers at
# its root, since paths between them are timed as synchronous
set balanced_clocks    {clk axi_clk}
set balance_buffer     BUFx4f_ASAP7_75t_L
set balance_step       20.0
set balance_buffer_limit 40

set route_adjustments  {M2 0.3 M3 0.25 M4 0.2 M5 0.15 M6 0.1 M7 0.1}
set route_threads      6
# Edges over the adjusted capacity along the receive strip and the south
# edge, where real tracks are still free: south of lane 3, where its
# chain link to normalization runs, the repair's incremental routing
# left 317 edges one to five tracks over, and the router cleared them
set route_overflow_edges 350
# Fill of each threshold voltage, as rows carry the implants of their cells
set fill_masters       {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
# The quasi-static lane bases cross the die from the register file in
# one cycle and read -41 ps on global routes; the repair stage works on
# them with extracted wires (first full pass)
set route_wns_share    0.06

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# Layers without pins become one obstruction. The chip can route over
# the block between its M7 to M9 straps, so every cut up to V8 stays.
set abstract_cover_layers {M1 M2}
set abstract_whole_cuts   {V3 V4 V5 V6 V7 V8}
