// ----------------------------------------------------------------------------
// sre_axil_regfile.sv  Register file, drain control and status on the core clock
// ----------------------------------------------------------------------------

module sre_axil_regfile
  import sre_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 bus_rst_n,

  // Front end request and answer
  input  logic                                 req,
  input  logic                                 op_write,
  // Address bits 1:0 and the upper data bits of every register are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                          op_addr,
  input  logic [31:0]                          op_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]                           op_wstrb,
  output logic                                 ack,
  output logic                                 ack_error,
  output logic [31:0]                          ack_rdata,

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
  output logic [NUM_PORTS-1:0][TAG_W-1:0]      cfg_drain_tag,
  output logic [PEERS_W-1:0]                   cfg_peers,
  output logic [NUM_PORTS-1:0][4*TOKEN_W-1:0]  cfg_base,
  output logic [PROB_W-1:0]                    cfg_top_p
);

  localparam logic [31:0] ID_VALUE = 32'h5352_4501;

  // Word offsets below the shard bases
  localparam int WORD_ID     = 0;
  localparam int WORD_CTRL   = 1;
  localparam int WORD_STATUS = 2;
  localparam int WORD_ERRORS = 3;
  localparam int WORD_PEERS  = 4;
  localparam int WORD_TOP_P  = 5;
  localparam int WORD_LISTS  = 6;
  localparam int WORD_COUNT  = 7;

  logic                                  ctrl_enable;
  logic [7:0]                            errors;
  logic [PEERS_W-1:0]                    peers;
  logic [PROB_W-1:0]                     top_p;
  logic [31:0]                           lists;
  logic [15:0]                           lists_low;
  logic [15:0]                           lists_high;
  logic                                  lists_low_full;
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

  logic [WORD_COUNT-1:0]                 select;
  logic                                  base_select;
  logic [3:0]                            base_index;
  logic                                  strobe_full;
  logic                                  peers_legal;
  logic                                  act;
  logic                                  mapped;
  logic                                  writable;
  logic                                  write_error;
  logic                                  do_write;
  logic [31:0]                           read_value;
  logic [STS_LANE_W-1:0]                 lane_event_any;
  logic [7:0]                            error_events;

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

  // Furthest lane with a peer. Lanes run within a few tags of each other,
  // so the sign of an 8-bit difference orders them across the wrap. All
  // pairs are compared at once to keep this off a serial chain.
  always_comb begin
    logic [TAG_W-1:0] difference;
    logic             leads;
    furthest_tag = '0;
    for (int k = 0; k < NUM_PORTS; k++) begin
      leads = has_peer[k];
      for (int j = 0; j < NUM_PORTS; j++) begin
        difference = lane_tag_q[k] - lane_tag_q[j];
        if (has_peer[j] && difference[TAG_W-1]) begin
          leads = 1'b0;
        end
      end
      if (leads) begin
        furthest_tag = furthest_tag | lane_tag_q[k];
      end
    end
  end

  // The drain tag follows the furthest lane until two cycles after the
  // lanes see the enable fall. An admission on the last enabled edge
  // reaches the drain tag exactly then, through the status register and
  // this register. A lane must not admit twice in three cycles, or it can
  // pass the drain tag in that window; a shard of nine beats prevents it.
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

  // One copy per lane, all loaded on the same edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_drain_tag <= '0;
    end else if (track_delay2) begin
      for (int k = 0; k < NUM_PORTS; k++) begin
        cfg_drain_tag[k] <= furthest_tag;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int k = 0; k < NUM_PORTS; k++) begin
      at_drain[k] = (lane_tag_q[k] == cfg_drain_tag[k]);
    end
  end

  // Registered to keep the compare off the write decode. A write that
  // sets the enable is at least four cycles ahead of the next access.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~ctrl_enable
            & ~enable_q
            & ~track_delay1
            & ~track_delay2
            & (&at_drain)
            & ~(|lane_busy_q)
            & ~norm_busy_q
            & ~links_busy;
    end
  end

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------

  // Decoded into registers on every cycle. The address and data are held
  // for a bus cycle before the request rises, so the registers are settled
  // when it arrives.
  always_ff @(posedge clk) begin
    for (int i = 0; i < WORD_COUNT; i++) begin
      select[i] <= (op_addr[11:2] == 10'(i));
    end
    base_select <= (op_addr[11:6] == 6'h01);
    base_index  <= op_addr[5:2];
    strobe_full <= (op_wstrb == 4'b1111);
    peers_legal <= (op_wdata[4:0] != 5'd0) & (op_wdata[4:0] <= 5'd16);
  end

  // One action per request: the request is held for two or more core
  // cycles, and ack closes it after the first.
  assign act = req & ~ack & bus_rst_n;

  assign mapped = (|select) | base_select;

  assign writable = select[WORD_CTRL]
                  | select[WORD_ERRORS]
                  | select[WORD_TOP_P]
                  | ((select[WORD_PEERS] | base_select) & idle);

  assign write_error = ~writable
                     | ~strobe_full
                     | (select[WORD_PEERS] & ~peers_legal);

  assign do_write = act & op_write & ~write_error;

  always_comb begin
    read_value = '0;
    if (base_select) begin
      read_value[TOKEN_W-1:0] = base[base_index];
    end
    if (select[WORD_ID]) begin
      read_value = ID_VALUE;
    end
    if (select[WORD_CTRL]) begin
      read_value[0] = ctrl_enable;
    end
    if (select[WORD_STATUS]) begin
      read_value[0] = idle;
    end
    if (select[WORD_ERRORS]) begin
      read_value[7:0] = errors;
    end
    if (select[WORD_PEERS]) begin
      read_value[PEERS_W-1:0] = peers;
    end
    if (select[WORD_TOP_P]) begin
      read_value[PROB_W-1:0] = top_p;
    end
    if (select[WORD_LISTS]) begin
      read_value = lists;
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
      if (select[WORD_CTRL]) begin
        ctrl_enable <= op_wdata[0];
      end
      if (select[WORD_PEERS]) begin
        peers <= op_wdata[PEERS_W-1:0];
      end
      if (select[WORD_TOP_P]) begin
        top_p <= op_wdata[PROB_W-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= '0;
    end else if (do_write && base_select) begin
      base[base_index] <= op_wdata[TOKEN_W-1:0];
    end
  end

  // Sticky errors. An event in the cycle of a clear is kept.
  always_comb begin
    lane_event_any = '0;
    for (int k = 0; k < NUM_PORTS; k++) begin
      lane_event_any = lane_event_any | lane_event_q[k];
    end
  end

  assign error_events = {norm_event_q[EV_ZERO_SUM], norm_event_q[EV_BAD_STATS], lane_event_any};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end else if (do_write && select[WORD_ERRORS]) begin
      errors <= (errors & ~op_wdata[7:0]) | error_events;
    end else begin
      errors <= errors | error_events;
    end
  end

  // List count, in two halves. The flag marks a full low half, so the
  // high half steps on the same edge as the low half wraps.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lists_low      <= '0;
      lists_high     <= '0;
      lists_low_full <= 1'b0;
    end else if (list_sent) begin
      lists_low      <= lists_low + 16'd1;
      lists_low_full <= (lists_low == 16'hFFFE);
      if (lists_low_full) begin
        lists_high <= lists_high + 16'd1;
      end
    end
  end

  assign lists = {lists_high, lists_low};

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
