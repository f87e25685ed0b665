// ----------------------------------------------------------------------------
// sre_axil_regs.sv     AXI4-Lite front end and register file
// ----------------------------------------------------------------------------

module sre_axil_regs
  import sre_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 axi_clk,
  input  logic                                 regs_rst_n,
  input  logic                                 front_core_rst_n,
  input  logic                                 bus_rst_n,
  input  logic                                 bus_sync_n,

  // AXI4-Lite pins
  input  logic [11:0]                          s_axi_awaddr,
  input  logic                                 s_axi_awvalid,
  output logic                                 s_axi_awready,
  input  logic [31:0]                          s_axi_wdata,
  input  logic [3:0]                           s_axi_wstrb,
  input  logic                                 s_axi_wvalid,
  output logic                                 s_axi_wready,
  output logic [1:0]                           s_axi_bresp,
  output logic                                 s_axi_bvalid,
  input  logic                                 s_axi_bready,
  input  logic [11:0]                          s_axi_araddr,
  input  logic                                 s_axi_arvalid,
  output logic                                 s_axi_arready,
  output logic [31:0]                          s_axi_rdata,
  output logic [1:0]                           s_axi_rresp,
  output logic                                 s_axi_rvalid,
  input  logic                                 s_axi_rready,

  // Status
  input  logic [NUM_PORTS-1:0][STS_LANE_W-1:0] lane_event,
  input  logic [NUM_PORTS-1:0][TAG_W-1:0]      lane_next_tag,
  input  logic [NUM_PORTS-1:0]                 lane_busy,
  input  logic [STS_NORM_W-1:0]                norm_event,
  input  logic                                 norm_busy,
  input  logic                                 links_busy,
  input  logic                                 list_sent,

  // Configuration
  output logic [NUM_PORTS-1:0]                 cfg_enable,
  output logic [NUM_PORTS-1:0][TAG_W-1:0]      cfg_drain_tag,
  output logic [PEERS_W-1:0]                   cfg_peers,
  output logic [NUM_PORTS-1:0][4*TOKEN_W-1:0]  cfg_base,
  output logic [PROB_W-1:0]                    cfg_top_p
);

  logic        req;
  logic        op_write;
  logic [11:0] op_addr;
  logic [31:0] op_wdata;
  logic [3:0]  op_wstrb;
  logic        ack;
  logic        ack_error;
  logic [31:0] ack_rdata;

  sre_axil_front u_front (
    .axi_clk       (axi_clk),
    .bus_rst_n     (bus_rst_n),
    .bus_sync_n    (bus_sync_n),
    .core_rst_n    (front_core_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .req           (req),
    .op_write      (op_write),
    .op_addr       (op_addr),
    .op_wdata      (op_wdata),
    .op_wstrb      (op_wstrb),
    .ack           (ack),
    .ack_error     (ack_error),
    .ack_rdata     (ack_rdata)
  );

  sre_axil_regfile u_regfile (
    .clk           (clk),
    .rst_n         (regs_rst_n),
    .bus_rst_n     (bus_rst_n),
    .req           (req),
    .op_write      (op_write),
    .op_addr       (op_addr),
    .op_wdata      (op_wdata),
    .op_wstrb      (op_wstrb),
    .ack           (ack),
    .ack_error     (ack_error),
    .ack_rdata     (ack_rdata),
    .lane_event    (lane_event),
    .lane_next_tag (lane_next_tag),
    .lane_busy     (lane_busy),
    .norm_event    (norm_event),
    .norm_busy     (norm_busy),
    .links_busy    (links_busy),
    .list_sent     (list_sent),
    .cfg_enable    (cfg_enable),
    .cfg_drain_tag (cfg_drain_tag),
    .cfg_peers     (cfg_peers),
    .cfg_base      (cfg_base),
    .cfg_top_p     (cfg_top_p)
  );

endmodule
