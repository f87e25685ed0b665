// ----------------------------------------------------------------------------
// sre_axil_regfile.sv  Register file, drain control and status on the core clock
// ----------------------------------------------------------------------------

module sre_axil_regfile
  import sre_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                bus_rst_n,

  // Front end request and answer
  input  logic                                req,
  input  logic                                op_write,
  // Address bits 1:0 and the upper data bits of every register are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                         op_addr,
  input  logic [31:0]                         op_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                          op_wstrb,
  output logic                                ack,
  output logic                                ack_error,
  output logic [31:0]                         ack_rdata,

  // Lane and normalization status
  input  logic [NUM_PORTS-1:0][STS_LANE_W-1:0] lane_event,
  input  logic [NUM_PORTS-1:0][TAG_W-1:0]      lane_next_tag,
  input  logic [NUM_PORTS-1:0]                 lane_busy,
  input  logic [STS_NORM_W-1:0]                norm_event,
  input  logic                                 norm_busy,
  input  logic                                 links_busy,
  input  logic                                 list_sent,

  // Configuration
  output logic [NUM_PORTS-1:0]                 cfg_enable,
  output logic [TAG_W-1:0]                     cfg_drain_tag,
  output logic [PEERS_W-1:0]                   cfg_peers,
  output logic [NUM_PORTS-1:0][4*TOKEN_W-1:0]  cfg_base,
  output logic [PROB_W-1:0]                    cfg_top_p
);

  localparam logic [31:0] ID_VALUE = 32'h5352_4501;

  localparam logic [9:0] WORD_ID     = 10'h000;
  localparam logic [9:0] WORD_CTRL   = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_ERRORS = 10'h003;
  localparam logic [9:0] WORD_PEERS  = 10'h004;
  localparam logic [9:0] WORD_TOP_P  = 10'h005;
  localparam logic [9:0] WORD_LISTS  = 10'h006;

  logic                                  ctrl_enable;
  logic [7:0]                            errors;
  logic [PEERS_W-1:0]                    peers;
  logic [PROB_W-1:0]                     top_p;
  logic [31:0]                           lists;
  logic [MAX_PEERS-1:0][TOKEN_W-1:0]     base;

  logic [NUM_PORTS-1:0][STS_LANE_W-1:0]  lane_event_q;
  logic [NUM_PORTS-1:0][TAG_W-1:0]       lane_tag_q;
  logic [NUM_PORTS-1:0]                  lane_busy_q;
  logic [STS_NORM_W-1:0]                 norm_event_q;
  logic                                  norm_busy_q;
  logic                                  enable_q;
  logic                                  track_delay1;
  logic                                  track_delay2;
  logic [NUM_PORTS-1:0]                  has_peer;
  logic [TAG_W-1:0]                      furthest_tag;
  logic [NUM_PORTS-1:0]                  at_drain;
  logic                                  idle;

  logic [9:0]                            word;
  logic                                  act;
  logic                                  is_base;
  logic                                  mapped;
  logic                                  writable;
  logic                                  peers_legal;
  logic                                  write_error;
  logic                                  do_write;
  logic [31:0]                           read_value;
  logic [5:0]                            lane_event_any;

  // ---------------------------------------------------------------------------
  // Status sampling
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_event_q <= '0;
      lane_busy_q  <= '0;
      norm_event_q <= '0;
      norm_busy_q  <= 1'b0;
    end else begin
      lane_event_q <= lane_event;
      lane_busy_q  <= lane_busy;
      norm_event_q <= norm_event;
      norm_busy_q  <= norm_busy;
    end
  end

  always_ff @(posedge clk) begin
    lane_tag_q <= lane_next_tag;
  end

  // ---------------------------------------------------------------------------
  // Drain tag
  // ---------------------------------------------------------------------------

  // Lanes with a peer get the enable. Lanes without one never do, and
  // follow the drain tag instead, so they never reserve a tag that no
  // sender has started.
  always_comb begin
    for (int k = 0; k < NUM_PORTS; k++) begin
      has_peer[k] = (PEERS_W'(k) < peers);
    end
  end

  // Furthest lane with a peer, by signed distance from lane 0
  always_comb begin
    logic signed [TAG_W-1:0] distance;
    logic signed [TAG_W-1:0] lead;
    lead = '0;
    for (int k = 1; k < NUM_PORTS; k++) begin
      distance = lane_tag_q[k] - lane_tag_q[0];
      if (has_peer[k] && distance > lead) begin
        lead = distance;
      end
    end
    furthest_tag = lane_tag_q[0] + lead;
  end

  // The drain tag follows the furthest lane until two cycles after the
  // lanes see the enable fall. An admission on the last enabled edge
  // reaches the drain tag exactly then, through the status register and
  // this register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q     <= 1'b0;
      track_delay1 <= 1'b0;
      track_delay2 <= 1'b0;
      cfg_enable   <= '0;
    end else begin
      enable_q     <= ctrl_enable;
      track_delay1 <= enable_q;
      track_delay2 <= track_delay1;
      cfg_enable   <= {NUM_PORTS{ctrl_enable}} & has_peer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_drain_tag <= '0;
    end else if (track_delay2) begin
      cfg_drain_tag <= furthest_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < NUM_PORTS; k++) begin
      at_drain[k] = (lane_tag_q[k] == cfg_drain_tag);
    end
  end

  assign idle = ~ctrl_enable
              & ~enable_q
              & ~track_delay1
              & ~track_delay2
              & (&at_drain)
              & ~(|lane_busy_q)
              & ~norm_busy_q
              & ~links_busy;

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------

  // One action per request: the request is held for two or more core
  // cycles, and ack closes it after the first.
  assign act  = req & ~ack & bus_rst_n;
  assign word = op_addr[11:2];

  assign is_base = (word[9:4] == 6'h01);

  assign mapped = (word == WORD_ID)
                | (word == WORD_CTRL)
                | (word == WORD_STATUS)
                | (word == WORD_ERRORS)
                | (word == WORD_PEERS)
                | (word == WORD_TOP_P)
                | (word == WORD_LISTS)
                | is_base;

  assign writable = (word == WORD_CTRL)
                  | (word == WORD_ERRORS)
                  | (word == WORD_TOP_P)
                  | (((word == WORD_PEERS) | is_base) & idle);

  assign peers_legal = (op_wdata[4:0] != 5'd0) & (op_wdata[4:0] <= 5'd16);

  assign write_error = ~writable
                     | (op_wstrb != 4'b1111)
                     | ((word == WORD_PEERS) & ~peers_legal);

  assign do_write = act & op_write & ~write_error;

  always_comb begin
    read_value = '0;
    if (is_base) begin
      read_value[TOKEN_W-1:0] = base[word[3:0]];
    end else begin
      case (word)
        WORD_ID:     read_value = ID_VALUE;
        WORD_CTRL:   read_value[0] = ctrl_enable;
        WORD_STATUS: read_value[0] = idle;
        WORD_ERRORS: read_value[7:0] = errors;
        WORD_PEERS:  read_value[PEERS_W-1:0] = peers;
        WORD_TOP_P:  read_value[PROB_W-1:0] = top_p;
        WORD_LISTS:  read_value = lists;
        default:     read_value = '0;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  // Either reset clears ack. The answer registers hold data only.
  always_ff @(posedge clk) begin
    if (!rst_n || !bus_rst_n) begin
      ack <= 1'b0;
    end else if (act) begin
      ack <= 1'b1;
    end else if (!req) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (act) begin
      ack_error <= op_write ? write_error : ~mapped;
      ack_rdata <= op_write ? 32'h0 : read_value;
    end
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      peers       <= PEERS_W'(MAX_PEERS);
      top_p       <= PROB_W'(1 << PROB_FRAC);
    end else if (do_write) begin
      if (word == WORD_CTRL) begin
        ctrl_enable <= op_wdata[0];
      end
      if (word == WORD_PEERS) begin
        peers <= op_wdata[PEERS_W-1:0];
      end
      if (word == WORD_TOP_P) begin
        top_p <= op_wdata[PROB_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= '0;
    end else if (do_write && is_base) begin
      base[word[3:0]] <= op_wdata[TOKEN_W-1:0];
    end
  end

  // Sticky errors. An event in the cycle of a clear is kept.
  always_comb begin
    lane_event_any = '0;
    for (int k = 0; k < NUM_PORTS; k++) begin
      lane_event_any = lane_event_any | lane_event_q[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end else if (do_write && word == WORD_ERRORS) begin
      errors <= (errors & ~op_wdata[7:0]) | {norm_event_q[EV_ZERO_SUM], norm_event_q[EV_BAD_STATS], lane_event_any};
    end else begin
      errors <= errors | {norm_event_q[EV_ZERO_SUM], norm_event_q[EV_BAD_STATS], lane_event_any};
    end
  end

  // List count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lists <= '0;
    end else if (list_sent) begin
      lists <= lists + 32'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration outputs
  // ---------------------------------------------------------------------------

  assign cfg_peers = peers;
  assign cfg_top_p = top_p;

  always_comb begin
    for (int k = 0; k < NUM_PORTS; k++) begin
      for (int j = 0; j < 4; j++) begin
        cfg_base[k][j*TOKEN_W +: TOKEN_W] = base[4*j+k];
      end
    end
  end

endmodule
