// ----------------------------------------------------------------------------
// sre_lane.sv             Merge lane partition
// ----------------------------------------------------------------------------

module sre_lane
  import sre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]             scan_out,

  // Configuration
  input  logic [1:0]             cfg_lane,
  input  logic                   cfg_enable,
  input  logic [TAG_W-1:0]       cfg_drain_tag,
  input  logic [PEERS_W-1:0]     cfg_peers,
  input  logic [4*TOKEN_W-1:0]   cfg_base,

  // Receive port
  input  logic [BEAT_W-1:0]      rx_data,
  input  logic                   rx_valid,
  input  logic                   rx_sop,
  output logic                   rx_credit,

  // Chain in
  input  logic                   cin_valid,
  input  logic [TAG_W-1:0]       cin_tag,
  input  logic [CHAIN_W-1:0]     cin_data,
  output logic                   cin_credit,

  // Chain out
  output logic                   cout_valid,
  output logic [TAG_W-1:0]       cout_tag,
  output logic [CHAIN_W-1:0]     cout_data,
  input  logic                   cout_credit,

  // Statistics
  output logic                   st_valid,
  output logic [STAT_W-1:0]      st_data,
  input  logic                   st_credit,

  // Status
  output logic [5:0]             sts_event,
  output logic [TAG_W-1:0]       sts_next_tag,
  output logic                   sts_busy
);

  localparam int ENTRIES    = 8;
  localparam int ENTRY_ID_W = $clog2(ENTRIES);
  localparam int MERGE_ID_W = ENTRY_ID_W + 2;

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  // The peer count, lane number and bases change only while the block is
  // idle, so they are registered here and admission waits until the copies
  // are valid after reset.
  logic [1:0]           lane_q;
  logic [PEERS_W-1:0]   peers_q;
  logic [4*TOKEN_W-1:0] base_q;
  logic [2:0]           local_peers;
  logic                 has_upstream;
  logic [1:0]           settle;
  logic                 armed;

  always_ff @(posedge clk) begin
    lane_q       <= cfg_lane;
    peers_q      <= cfg_peers;
    base_q       <= cfg_base;
    local_peers  <= 3'(peers_q > {3'd0, lane_q})
                  + 3'(peers_q > ({3'd0, lane_q} + 5'd4))
                  + 3'(peers_q > ({3'd0, lane_q} + 5'd8))
                  + 3'(peers_q > ({3'd0, lane_q} + 5'd12));
    has_upstream <= (lane_q != 2'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign armed = settle[1];

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  logic                                  header_valid;
  logic [1:0]                            header_shard;
  logic                                  header_grant;
  logic [SLOT_W-1:0]                     header_slot;
  logic [TAG_W-1:0]                      header_tag;
  logic                                  shard_done;
  logic [1:0]                            shard_done_index;

  logic                                  in_valid;
  logic                                  in_half;
  logic [BANK_ADDR_W-1:0]                in_address;
  logic [BEAT_ENTRIES-1:0][ENTRY_W-1:0]  in_data;
  logic                                  in_grant;

  logic                                  cmd_valid;
  logic                                  cmd_ready;
  logic [SLOT_W-1:0]                     cmd_slot_a;
  logic [SLOT_W-1:0]                     cmd_slot_b;
  logic [SLOT_W-1:0]                     cmd_slot_out;
  logic [MERGE_ID_W-1:0]                 cmd_id;
  logic [ENTRY_W-1:0]                    cmd_lead_a;
  logic [ENTRY_W-1:0]                    cmd_lead_b;
  logic                                  done_valid;
  logic [MERGE_ID_W-1:0]                 done_id;

  logic                                  chain_read;
  logic [SLOT_W-1:0]                     chain_slot;
  logic [1:0]                            chain_row;

  logic [NUM_BANKS-1:0]                  read_enable;
  logic [NUM_BANKS-1:0][BANK_ADDR_W-1:0] read_address;
  logic [NUM_BANKS-1:0][ENTRY_W-1:0]     read_data;

  logic [NUM_BANKS-1:0]                  wb_banks;
  logic [BANK_ADDR_W-1:0]                wb_address;
  logic [NUM_BANKS-1:0][ENTRY_W-1:0]     wb_data;

  logic                                  want_valid;
  logic [SLOT_W-1:0]                     want_slot;
  logic [TAG_W-1:0]                      want_tag;
  logic [ENTRY_ID_W-1:0]                 want_id;
  logic                                  want_taken;
  logic                                  row_valid;
  logic [BANK_ADDR_W-1:0]                row_address;
  logic [NUM_BANKS-1:0][ENTRY_W-1:0]     row_data;
  logic                                  row_grant;
  logic                                  list_done;
  logic [ENTRY_ID_W-1:0]                 list_done_id;

  logic                                  ev_nan;
  logic                                  ev_inf;
  logic                                  ev_overflow;
  logic                                  ev_header;
  logic                                  ev_unsorted;
  logic                                  ev_chain_tag;

  // ==========================================================================
  // Units
  // ==========================================================================

  sre_lane_ingress u_ingress (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_lane         (lane_q),
    .local_peers      (local_peers),
    .next_tag         (sts_next_tag),
    .cfg_base         (base_q),
    .rx_data          (rx_data),
    .rx_valid         (rx_valid),
    .rx_sop           (rx_sop),
    .rx_credit        (rx_credit),
    .header_valid     (header_valid),
    .header_shard     (header_shard),
    .header_grant     (header_grant),
    .header_slot      (header_slot),
    .header_tag       (header_tag),
    .st_valid         (st_valid),
    .st_data          (st_data),
    .write_valid      (in_valid),
    .write_half       (in_half),
    .write_address    (in_address),
    .write_data       (in_data),
    .write_grant      (in_grant),
    .shard_done       (shard_done),
    .shard_done_index (shard_done_index),
    .ev_nan           (ev_nan),
    .ev_inf           (ev_inf),
    .ev_overflow      (ev_overflow),
    .ev_header        (ev_header),
    .ev_unsorted      (ev_unsorted)
  );

  sre_lane_sched #(
    .ENTRIES (ENTRIES)
  ) u_sched (
    .clk              (clk),
    .rst_n            (rst_n),
    .armed            (armed),
    .cfg_enable       (cfg_enable),
    .cfg_drain_tag    (cfg_drain_tag),
    .has_upstream     (has_upstream),
    .local_peers      (local_peers),
    .header_valid     (header_valid),
    .header_shard     (header_shard),
    .header_grant     (header_grant),
    .header_slot      (header_slot),
    .header_tag       (header_tag),
    .shard_done       (shard_done),
    .shard_done_index (shard_done_index),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_slot_a       (cmd_slot_a),
    .cmd_slot_b       (cmd_slot_b),
    .cmd_slot_out     (cmd_slot_out),
    .cmd_id           (cmd_id),
    .done_valid       (done_valid),
    .done_id          (done_id),
    .want_valid       (want_valid),
    .want_slot        (want_slot),
    .want_tag         (want_tag),
    .want_id          (want_id),
    .want_taken       (want_taken),
    .list_done        (list_done),
    .list_done_id     (list_done_id),
    .chain_read       (chain_read),
    .chain_slot       (chain_slot),
    .chain_row        (chain_row),
    .cout_valid       (cout_valid),
    .cout_tag         (cout_tag),
    .cout_credit      (cout_credit),
    .st_credit        (st_credit),
    .sts_next_tag     (sts_next_tag),
    .sts_busy         (sts_busy)
  );

  sre_lane_merge #(
    .ID_W (MERGE_ID_W)
  ) u_merge (
    .clk          (clk),
    .rst_n        (rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_slot_a   (cmd_slot_a),
    .cmd_slot_b   (cmd_slot_b),
    .cmd_slot_out (cmd_slot_out),
    .cmd_id       (cmd_id),
    .cmd_lead_a   (cmd_lead_a),
    .cmd_lead_b   (cmd_lead_b),
    .done_valid   (done_valid),
    .done_id      (done_id),
    .chain_read   (chain_read),
    .chain_slot   (chain_slot),
    .chain_row    (chain_row),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .wb_banks     (wb_banks),
    .wb_address   (wb_address),
    .wb_data      (wb_data)
  );

  sre_lane_upstream #(
    .ID_W (ENTRY_ID_W)
  ) u_upstream (
    .clk          (clk),
    .rst_n        (rst_n),
    .want_valid   (want_valid),
    .want_slot    (want_slot),
    .want_tag     (want_tag),
    .want_id      (want_id),
    .want_taken   (want_taken),
    .cin_valid    (cin_valid),
    .cin_tag      (cin_tag),
    .cin_data     (cin_data),
    .cin_credit   (cin_credit),
    .row_valid    (row_valid),
    .row_address  (row_address),
    .row_data     (row_data),
    .row_grant    (row_grant),
    .list_done    (list_done),
    .list_done_id (list_done_id),
    .ev_chain_tag (ev_chain_tag)
  );

  sre_lane_banks u_banks (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data),
    .wb_banks     (wb_banks),
    .wb_address   (wb_address),
    .wb_data      (wb_data),
    .up_valid     (row_valid),
    .up_address   (row_address),
    .up_data      (row_data),
    .up_grant     (row_grant),
    .in_valid     (in_valid),
    .in_half      (in_half),
    .in_address   (in_address),
    .in_data      (in_data),
    .in_grant     (in_grant),
    .first_slot_a (cmd_slot_a),
    .first_slot_b (cmd_slot_b),
    .first_a      (cmd_lead_a),
    .first_b      (cmd_lead_b)
  );

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign cout_data = read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_event <= '0;
    end else begin
      sts_event[EV_NAN_LOGIT]   <= ev_nan;
      sts_event[EV_INF_LOGIT]   <= ev_inf;
      sts_event[EV_ID_OVERFLOW] <= ev_overflow;
      sts_event[EV_HEADER]      <= ev_header;
      sts_event[EV_UNSORTED]    <= ev_unsorted;
      sts_event[EV_CHAIN_TAG]   <= ev_chain_tag;
    end
  end

endmodule
