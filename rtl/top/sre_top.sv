// ----------------------------------------------------------------------------
// sre_top.sv           Sampling reduction engine top level
// ----------------------------------------------------------------------------

module sre_top
  import sre_pkg::*;
(
  input  logic               clk,
  input  logic               axi_clk,
  input  logic               rst_n,
  input  logic               axi_rst_n,

  // Receive port 0
  input  logic [BEAT_W-1:0]  rx0_data,
  input  logic               rx0_valid,
  input  logic               rx0_sop,
  output logic               rx0_credit,

  // Receive port 1
  input  logic [BEAT_W-1:0]  rx1_data,
  input  logic               rx1_valid,
  input  logic               rx1_sop,
  output logic               rx1_credit,

  // Receive port 2
  input  logic [BEAT_W-1:0]  rx2_data,
  input  logic               rx2_valid,
  input  logic               rx2_sop,
  output logic               rx2_credit,

  // Receive port 3
  input  logic [BEAT_W-1:0]  rx3_data,
  input  logic               rx3_valid,
  input  logic               rx3_sop,
  output logic               rx3_credit,

  // Egress
  output logic [BEAT_W-1:0]  eg_data,
  output logic               eg_valid,
  output logic               eg_last,
  output logic [TAG_W-1:0]   eg_tag,
  input  logic               eg_ready,

  // AXI4-Lite
  input  logic [11:0]        s_axi_awaddr,
  input  logic               s_axi_awvalid,
  output logic               s_axi_awready,
  input  logic [31:0]        s_axi_wdata,
  input  logic [3:0]         s_axi_wstrb,
  input  logic               s_axi_wvalid,
  output logic               s_axi_wready,
  output logic [1:0]         s_axi_bresp,
  output logic               s_axi_bvalid,
  input  logic               s_axi_bready,
  input  logic [11:0]        s_axi_araddr,
  input  logic               s_axi_arvalid,
  output logic               s_axi_arready,
  output logic [31:0]        s_axi_rdata,
  output logic [1:0]         s_axi_rresp,
  output logic               s_axi_rvalid,
  input  logic               s_axi_rready,

  // Scan
  input  logic               scan_en,
  // Bits 7:0 reach the top's own chains only after stitching
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [47:0]        scan_out
);

  localparam int LANE_SCAN = SCAN_CHAINS;
  localparam int NORM_SCAN = NUM_PORTS * SCAN_CHAINS + SCAN_CHAINS;

  // Resets
  logic                                  core_rst_n;
  logic [NUM_PORTS-1:0]                  lane_rst_n;
  logic                                  norm_rst_n;
  logic                                  regs_rst_n;
  logic                                  front_core_rst_n;
  logic                                  bus_rst_n;
  logic                                  bus_sync_n;

  // Receive ports after their registers
  logic [NUM_PORTS-1:0][BEAT_W-1:0]      rx_data;
  logic [NUM_PORTS-1:0]                  rx_valid;
  logic [NUM_PORTS-1:0]                  rx_sop;
  logic [NUM_PORTS-1:0]                  rx_credit;

  // Chain: index k is lane k's output, index 4 is normalization's input
  logic [NUM_PORTS-1:0]                  cout_valid;
  logic [NUM_PORTS-1:0][TAG_W-1:0]       cout_tag;
  logic [NUM_PORTS-1:0][CHAIN_W-1:0]     cout_data;
  logic [NUM_PORTS-1:0]                  cout_credit;
  logic [NUM_PORTS:1]                    cin_valid;
  logic [NUM_PORTS:1][TAG_W-1:0]         cin_tag;
  logic [NUM_PORTS:1][CHAIN_W-1:0]       cin_data;
  logic [NUM_PORTS:1]                    cin_credit;
  logic [NUM_PORTS-1:0]                  chain_busy;

  // Statistics
  logic [NUM_PORTS-1:0]                  lane_st_valid;
  logic [NUM_PORTS-1:0][STAT_W-1:0]      lane_st_data;
  logic [NUM_PORTS-1:0]                  lane_st_credit;
  logic [NUM_PORTS-1:0]                  norm_st_valid;
  logic [NUM_PORTS-1:0][STAT_W-1:0]      norm_st_data;
  logic [NUM_PORTS-1:0]                  norm_st_credit;
  logic [NUM_PORTS-1:0]                  stats_busy;

  // Egress from normalization
  logic [BEAT_W-1:0]                     norm_eg_data;
  logic                                  norm_eg_valid;
  logic                                  norm_eg_last;
  logic [TAG_W-1:0]                      norm_eg_tag;
  logic                                  norm_eg_ready;
  logic                                  list_sent;
  logic                                  egress_busy;

  // Lane 0 has no upstream, so its chain credit goes nowhere.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                                  lane0_cin_credit;
  /* verilator lint_on UNUSEDSIGNAL */

  // Status and configuration
  logic [NUM_PORTS-1:0][STS_LANE_W-1:0]  lane_event;
  logic [NUM_PORTS-1:0][TAG_W-1:0]       lane_next_tag;
  logic [NUM_PORTS-1:0]                  lane_busy;
  logic [STS_NORM_W-1:0]                 norm_event;
  logic                                  norm_busy;
  logic                                  links_busy;
  logic [NUM_PORTS-1:0]                  cfg_enable;
  logic [NUM_PORTS-1:0][TAG_W-1:0]       cfg_drain_tag;
  logic [PEERS_W-1:0]                    cfg_peers;
  logic [NUM_PORTS-1:0][4*TOKEN_W-1:0]   cfg_base;
  logic [PROB_W-1:0]                     cfg_top_p;

  // The top's own chains are stitched in the layout flow.
  assign scan_out[SCAN_CHAINS-1:0] = '0;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  sre_reset_sync u_reset_sync (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .core_rst_n       (core_rst_n),
    .lane_rst_n       (lane_rst_n),
    .norm_rst_n       (norm_rst_n),
    .regs_rst_n       (regs_rst_n),
    .front_core_rst_n (front_core_rst_n),
    .bus_rst_n        (bus_rst_n),
    .bus_sync_n       (bus_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Receive ports
  // ---------------------------------------------------------------------------

  sre_rx_retime u_rx0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_data   (rx0_data),
    .port_valid  (rx0_valid),
    .port_sop    (rx0_sop),
    .port_credit (rx0_credit),
    .lane_data   (rx_data[0]),
    .lane_valid  (rx_valid[0]),
    .lane_sop    (rx_sop[0]),
    .lane_credit (rx_credit[0])
  );

  sre_rx_retime u_rx1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_data   (rx1_data),
    .port_valid  (rx1_valid),
    .port_sop    (rx1_sop),
    .port_credit (rx1_credit),
    .lane_data   (rx_data[1]),
    .lane_valid  (rx_valid[1]),
    .lane_sop    (rx_sop[1]),
    .lane_credit (rx_credit[1])
  );

  sre_rx_retime u_rx2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_data   (rx2_data),
    .port_valid  (rx2_valid),
    .port_sop    (rx2_sop),
    .port_credit (rx2_credit),
    .lane_data   (rx_data[2]),
    .lane_valid  (rx_valid[2]),
    .lane_sop    (rx_sop[2]),
    .lane_credit (rx_credit[2])
  );

  sre_rx_retime u_rx3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_data   (rx3_data),
    .port_valid  (rx3_valid),
    .port_sop    (rx3_sop),
    .port_credit (rx3_credit),
    .lane_data   (rx_data[3]),
    .lane_valid  (rx_valid[3]),
    .lane_sop    (rx_sop[3]),
    .lane_credit (rx_credit[3])
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  sre_lane u_lane0 (
    .clk           (clk),
    .rst_n         (lane_rst_n[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[LANE_SCAN+0*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out      (scan_out[LANE_SCAN+0*SCAN_CHAINS +: SCAN_CHAINS]),
    .cfg_lane      (2'd0),
    .cfg_enable    (cfg_enable[0]),
    .cfg_drain_tag (cfg_drain_tag[0]),
    .cfg_peers     (cfg_peers),
    .cfg_base      (cfg_base[0]),
    .rx_data       (rx_data[0]),
    .rx_valid      (rx_valid[0]),
    .rx_sop        (rx_sop[0]),
    .rx_credit     (rx_credit[0]),
    .cin_valid     (1'b0),
    .cin_tag       ('0),
    .cin_data      ('0),
    .cin_credit    (lane0_cin_credit),
    .cout_valid    (cout_valid[0]),
    .cout_tag      (cout_tag[0]),
    .cout_data     (cout_data[0]),
    .cout_credit   (cout_credit[0]),
    .st_valid      (lane_st_valid[0]),
    .st_data       (lane_st_data[0]),
    .st_credit     (lane_st_credit[0]),
    .sts_event     (lane_event[0]),
    .sts_next_tag  (lane_next_tag[0]),
    .sts_busy      (lane_busy[0])
  );

  sre_lane u_lane1 (
    .clk           (clk),
    .rst_n         (lane_rst_n[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[LANE_SCAN+1*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out      (scan_out[LANE_SCAN+1*SCAN_CHAINS +: SCAN_CHAINS]),
    .cfg_lane      (2'd1),
    .cfg_enable    (cfg_enable[1]),
    .cfg_drain_tag (cfg_drain_tag[1]),
    .cfg_peers     (cfg_peers),
    .cfg_base      (cfg_base[1]),
    .rx_data       (rx_data[1]),
    .rx_valid      (rx_valid[1]),
    .rx_sop        (rx_sop[1]),
    .rx_credit     (rx_credit[1]),
    .cin_valid     (cin_valid[1]),
    .cin_tag       (cin_tag[1]),
    .cin_data      (cin_data[1]),
    .cin_credit    (cin_credit[1]),
    .cout_valid    (cout_valid[1]),
    .cout_tag      (cout_tag[1]),
    .cout_data     (cout_data[1]),
    .cout_credit   (cout_credit[1]),
    .st_valid      (lane_st_valid[1]),
    .st_data       (lane_st_data[1]),
    .st_credit     (lane_st_credit[1]),
    .sts_event     (lane_event[1]),
    .sts_next_tag  (lane_next_tag[1]),
    .sts_busy      (lane_busy[1])
  );

  sre_lane u_lane2 (
    .clk           (clk),
    .rst_n         (lane_rst_n[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[LANE_SCAN+2*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out      (scan_out[LANE_SCAN+2*SCAN_CHAINS +: SCAN_CHAINS]),
    .cfg_lane      (2'd2),
    .cfg_enable    (cfg_enable[2]),
    .cfg_drain_tag (cfg_drain_tag[2]),
    .cfg_peers     (cfg_peers),
    .cfg_base      (cfg_base[2]),
    .rx_data       (rx_data[2]),
    .rx_valid      (rx_valid[2]),
    .rx_sop        (rx_sop[2]),
    .rx_credit     (rx_credit[2]),
    .cin_valid     (cin_valid[2]),
    .cin_tag       (cin_tag[2]),
    .cin_data      (cin_data[2]),
    .cin_credit    (cin_credit[2]),
    .cout_valid    (cout_valid[2]),
    .cout_tag      (cout_tag[2]),
    .cout_data     (cout_data[2]),
    .cout_credit   (cout_credit[2]),
    .st_valid      (lane_st_valid[2]),
    .st_data       (lane_st_data[2]),
    .st_credit     (lane_st_credit[2]),
    .sts_event     (lane_event[2]),
    .sts_next_tag  (lane_next_tag[2]),
    .sts_busy      (lane_busy[2])
  );

  sre_lane u_lane3 (
    .clk           (clk),
    .rst_n         (lane_rst_n[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[LANE_SCAN+3*SCAN_CHAINS +: SCAN_CHAINS]),
    .scan_out      (scan_out[LANE_SCAN+3*SCAN_CHAINS +: SCAN_CHAINS]),
    .cfg_lane      (2'd3),
    .cfg_enable    (cfg_enable[3]),
    .cfg_drain_tag (cfg_drain_tag[3]),
    .cfg_peers     (cfg_peers),
    .cfg_base      (cfg_base[3]),
    .rx_data       (rx_data[3]),
    .rx_valid      (rx_valid[3]),
    .rx_sop        (rx_sop[3]),
    .rx_credit     (rx_credit[3]),
    .cin_valid     (cin_valid[3]),
    .cin_tag       (cin_tag[3]),
    .cin_data      (cin_data[3]),
    .cin_credit    (cin_credit[3]),
    .cout_valid    (cout_valid[3]),
    .cout_tag      (cout_tag[3]),
    .cout_data     (cout_data[3]),
    .cout_credit   (cout_credit[3]),
    .st_valid      (lane_st_valid[3]),
    .st_data       (lane_st_data[3]),
    .st_credit     (lane_st_credit[3]),
    .sts_event     (lane_event[3]),
    .sts_next_tag  (lane_next_tag[3]),
    .sts_busy      (lane_busy[3])
  );

  // ---------------------------------------------------------------------------
  // Chain links
  // ---------------------------------------------------------------------------

  sre_chain_link u_chain0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .up_valid    (cout_valid[0]),
    .up_tag      (cout_tag[0]),
    .up_data     (cout_data[0]),
    .up_credit   (cout_credit[0]),
    .down_valid  (cin_valid[1]),
    .down_tag    (cin_tag[1]),
    .down_data   (cin_data[1]),
    .down_credit (cin_credit[1]),
    .busy        (chain_busy[0])
  );

  sre_chain_link u_chain1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .up_valid    (cout_valid[1]),
    .up_tag      (cout_tag[1]),
    .up_data     (cout_data[1]),
    .up_credit   (cout_credit[1]),
    .down_valid  (cin_valid[2]),
    .down_tag    (cin_tag[2]),
    .down_data   (cin_data[2]),
    .down_credit (cin_credit[2]),
    .busy        (chain_busy[1])
  );

  sre_chain_link u_chain2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .up_valid    (cout_valid[2]),
    .up_tag      (cout_tag[2]),
    .up_data     (cout_data[2]),
    .up_credit   (cout_credit[2]),
    .down_valid  (cin_valid[3]),
    .down_tag    (cin_tag[3]),
    .down_data   (cin_data[3]),
    .down_credit (cin_credit[3]),
    .busy        (chain_busy[2])
  );

  sre_chain_link u_chain3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .up_valid    (cout_valid[3]),
    .up_tag      (cout_tag[3]),
    .up_data     (cout_data[3]),
    .up_credit   (cout_credit[3]),
    .down_valid  (cin_valid[4]),
    .down_tag    (cin_tag[4]),
    .down_data   (cin_data[4]),
    .down_credit (cin_credit[4]),
    .busy        (chain_busy[3])
  );

  // ---------------------------------------------------------------------------
  // Statistics links
  // ---------------------------------------------------------------------------

  sre_stats_link u_stats0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .up_valid    (lane_st_valid[0]),
    .up_data     (lane_st_data[0]),
    .up_credit   (lane_st_credit[0]),
    .down_valid  (norm_st_valid[0]),
    .down_data   (norm_st_data[0]),
    .down_credit (norm_st_credit[0]),
    .busy        (stats_busy[0])
  );

  sre_stats_link u_stats1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .up_valid    (lane_st_valid[1]),
    .up_data     (lane_st_data[1]),
    .up_credit   (lane_st_credit[1]),
    .down_valid  (norm_st_valid[1]),
    .down_data   (norm_st_data[1]),
    .down_credit (norm_st_credit[1]),
    .busy        (stats_busy[1])
  );

  sre_stats_link u_stats2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .up_valid    (lane_st_valid[2]),
    .up_data     (lane_st_data[2]),
    .up_credit   (lane_st_credit[2]),
    .down_valid  (norm_st_valid[2]),
    .down_data   (norm_st_data[2]),
    .down_credit (norm_st_credit[2]),
    .busy        (stats_busy[2])
  );

  sre_stats_link u_stats3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .up_valid    (lane_st_valid[3]),
    .up_data     (lane_st_data[3]),
    .up_credit   (lane_st_credit[3]),
    .down_valid  (norm_st_valid[3]),
    .down_data   (norm_st_data[3]),
    .down_credit (norm_st_credit[3]),
    .busy        (stats_busy[3])
  );

  // ---------------------------------------------------------------------------
  // Normalization
  // ---------------------------------------------------------------------------

  sre_norm u_norm (
    .clk        (clk),
    .rst_n      (norm_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in[NORM_SCAN +: SCAN_CHAINS]),
    .scan_out   (scan_out[NORM_SCAN +: SCAN_CHAINS]),
    .cfg_peers  (cfg_peers),
    .cfg_top_p  (cfg_top_p),
    .cin_valid  (cin_valid[NUM_PORTS]),
    .cin_tag    (cin_tag[NUM_PORTS]),
    .cin_data   (cin_data[NUM_PORTS]),
    .cin_credit (cin_credit[NUM_PORTS]),
    .st_valid   (norm_st_valid),
    .st_data    (norm_st_data),
    .st_credit  (norm_st_credit),
    .eg_data    (norm_eg_data),
    .eg_valid   (norm_eg_valid),
    .eg_last    (norm_eg_last),
    .eg_tag     (norm_eg_tag),
    .eg_ready   (norm_eg_ready),
    .sts_event  (norm_event),
    .sts_busy   (norm_busy)
  );

  // ---------------------------------------------------------------------------
  // Egress
  // ---------------------------------------------------------------------------

  sre_egress_retime u_egress (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .up_data    (norm_eg_data),
    .up_valid   (norm_eg_valid),
    .up_last    (norm_eg_last),
    .up_tag     (norm_eg_tag),
    .up_ready   (norm_eg_ready),
    .port_data  (eg_data),
    .port_valid (eg_valid),
    .port_last  (eg_last),
    .port_tag   (eg_tag),
    .port_ready (eg_ready),
    .list_sent  (list_sent),
    .busy       (egress_busy)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  assign links_busy = (|chain_busy) | (|stats_busy) | egress_busy;

  sre_axil_regs u_regs (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .regs_rst_n       (regs_rst_n),
    .front_core_rst_n (front_core_rst_n),
    .bus_rst_n        (bus_rst_n),
    .bus_sync_n       (bus_sync_n),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .lane_event       (lane_event),
    .lane_next_tag    (lane_next_tag),
    .lane_busy        (lane_busy),
    .norm_event       (norm_event),
    .norm_busy        (norm_busy),
    .links_busy       (links_busy),
    .list_sent        (list_sent),
    .cfg_enable       (cfg_enable),
    .cfg_drain_tag    (cfg_drain_tag),
    .cfg_peers        (cfg_peers),
    .cfg_base         (cfg_base),
    .cfg_top_p        (cfg_top_p)
  );

endmodule
