// ----------------------------------------------------------------------------
// sre_norm.sv          Normalization partition
// ----------------------------------------------------------------------------

module sre_norm
  import sre_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out,

  input  logic [PEERS_W-1:0]          cfg_peers,
  input  logic [PROB_W-1:0]           cfg_top_p,

  input  logic                        cin_valid,
  input  logic [TAG_W-1:0]            cin_tag,
  input  logic [CHAIN_W-1:0]          cin_data,
  output logic                        cin_credit,

  input  logic [NUM_PORTS-1:0]        st_valid,
  input  logic [NUM_PORTS*STAT_W-1:0] st_data,
  output logic [NUM_PORTS-1:0]        st_credit,

  output logic [BEAT_W-1:0]           eg_data,
  output logic                        eg_valid,
  output logic                        eg_last,
  output logic [TAG_W-1:0]            eg_tag,
  input  logic                        eg_ready,

  output logic [STS_NORM_W-1:0]       sts_event,
  output logic                        sts_busy
);

  // Cycles from a list's first chain beat to its first egress beat
  localparam int NORM_LATENCY = 17;

  // Chains are stitched in the layout flow
  assign scan_out = '0;

  // ==========================================================================
  // Statistics
  // ==========================================================================

  logic [NUM_PORTS*64-1:0] st_record;
  logic [NUM_PORTS*12-1:0] st_header_unused;

  // Records are taken in arrival order, so their tag and peer fields are not needed
  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_record
    assign st_record[k*64 +: 64]        = st_data[k*STAT_W +: 64];
    assign st_header_unused[k*12 +: 12] = st_data[k*STAT_W + 64 +: 12];
  end

  logic [SCAN_CHAINS-1:0] scan_in_unused;

  assign scan_in_unused = scan_in;

  logic        stats_ready;
  logic [37:0] stats_m_fix;
  logic [23:0] stats_recip;
  logic [9:0]  stats_z_exp;
  logic        stats_zero_sum;
  logic        stats_take;
  logic        stats_busy;

  sre_norm_stats u_stats (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cfg_peers       (cfg_peers),
    .st_valid        (st_valid),
    .st_record       (st_record),
    .st_credit       (st_credit),
    .ready           (stats_ready),
    .m_fix           (stats_m_fix),
    .recip           (stats_recip),
    .z_exp           (stats_z_exp),
    .zero_sum        (stats_zero_sum),
    .take            (stats_take),
    .event_bad_stats (sts_event[EV_BAD_STATS]),
    .event_zero_sum  (sts_event[EV_ZERO_SUM]),
    .busy            (stats_busy)
  );

  // ==========================================================================
  // List buffer, egress buffer and admission
  // ==========================================================================

  logic [37:0]                     m_fix;
  logic [23:0]                     recip;
  logic [9:0]                      z_exp;
  logic                            zero_sum;
  logic [PROB_W-1:0]               top_p;
  logic                            feed_valid;
  logic [2:0]                      feed_beat;
  logic [BEAT_ENTRIES*ENTRY_W-1:0] feed_entries;
  logic [2:0]                      token_beat;
  logic [BEAT_ENTRIES*TOKEN_W-1:0] token;
  logic                            write_valid;
  logic [2:0]                      write_beat;
  logic [BEAT_W-1:0]               write_data;
  logic                            egress_busy;

  sre_norm_egress u_egress (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cfg_top_p      (cfg_top_p),
    .cin_valid      (cin_valid),
    .cin_tag        (cin_tag),
    .cin_data       (cin_data),
    .cin_credit     (cin_credit),
    .stats_ready    (stats_ready),
    .stats_m_fix    (stats_m_fix),
    .stats_recip    (stats_recip),
    .stats_z_exp    (stats_z_exp),
    .stats_zero_sum (stats_zero_sum),
    .stats_take     (stats_take),
    .m_fix          (m_fix),
    .recip          (recip),
    .z_exp          (z_exp),
    .zero_sum       (zero_sum),
    .top_p          (top_p),
    .feed_valid     (feed_valid),
    .feed_beat      (feed_beat),
    .feed_entries   (feed_entries),
    .token_beat     (token_beat),
    .token          (token),
    .write_valid    (write_valid),
    .write_beat     (write_beat),
    .write_data     (write_data),
    .eg_data        (eg_data),
    .eg_valid       (eg_valid),
    .eg_last        (eg_last),
    .eg_tag         (eg_tag),
    .eg_ready       (eg_ready),
    .busy           (egress_busy)
  );

  // ==========================================================================
  // Exponentials, scaling and cumulative sums
  // ==========================================================================

  logic                           exp_valid;
  logic [2:0]                     exp_beat;
  logic [BEAT_ENTRIES*23-1:0]     exp_value;
  logic [BEAT_ENTRIES*10-1:0]     exp_power;
  logic [BEAT_ENTRIES-1:0]        exp_invalid;

  sre_norm_exp u_exp (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (feed_valid),
    .in_beat     (feed_beat),
    .in_entries  (feed_entries),
    .m_fix       (m_fix),
    .out_valid   (exp_valid),
    .out_beat    (exp_beat),
    .out_value   (exp_value),
    .out_power   (exp_power),
    .out_invalid (exp_invalid)
  );

  logic                           scale_valid;
  logic [2:0]                     scale_beat;
  logic [BEAT_ENTRIES*PROB_W-1:0] scale_prob;
  logic [BEAT_ENTRIES-1:0]        scale_invalid;

  sre_norm_scale u_scale (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (exp_valid),
    .in_beat     (exp_beat),
    .in_value    (exp_value),
    .in_power    (exp_power),
    .in_invalid  (exp_invalid),
    .recip       (recip),
    .z_exp       (z_exp),
    .zero_sum    (zero_sum),
    .out_valid   (scale_valid),
    .out_beat    (scale_beat),
    .out_prob    (scale_prob),
    .out_invalid (scale_invalid)
  );

  sre_norm_cumsum u_cumsum (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (scale_valid),
    .in_beat    (scale_beat),
    .in_prob    (scale_prob),
    .in_invalid (scale_invalid),
    .top_p      (top_p),
    .token_beat (token_beat),
    .token      (token),
    .out_valid  (write_valid),
    .out_beat   (write_beat),
    .out_data   (write_data)
  );

  assign sts_busy = stats_busy || egress_busy;

  // ==========================================================================
  // Latency limit
  // ==========================================================================

  if (NORM_LATENCY > 20) begin : g_latency_limit
    $error("NORM_LATENCY exceeds the 20-cycle limit");
  end

endmodule
