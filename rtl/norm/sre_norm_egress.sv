// ----------------------------------------------------------------------------
// sre_norm_egress.sv   List buffer, egress buffer and admission
// ----------------------------------------------------------------------------

module sre_norm_egress
  import sre_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic [PROB_W-1:0]               cfg_top_p,

  // Chain input
  input  logic                            cin_valid,
  input  logic [TAG_W-1:0]                cin_tag,
  input  logic [CHAIN_W-1:0]              cin_data,
  output logic                            cin_credit,

  // Parameters from the statistics unit
  input  logic                            stats_ready,
  input  logic [37:0]                     stats_m_fix,
  input  logic [23:0]                     stats_recip,
  input  logic [9:0]                      stats_z_exp,
  input  logic                            stats_zero_sum,
  output logic                            stats_take,

  // Parameters of the list in the pipeline
  output logic [37:0]                     m_fix,
  output logic [23:0]                     recip,
  output logic [9:0]                      z_exp,
  output logic                            zero_sum,
  output logic [PROB_W-1:0]               top_p,

  // Entries to the exponential units
  output logic                            feed_valid,
  output logic [2:0]                      feed_beat,
  output logic [BEAT_ENTRIES*ENTRY_W-1:0] feed_entries,

  // Token read for the entry format
  input  logic [2:0]                      token_beat,
  output logic [BEAT_ENTRIES*TOKEN_W-1:0] token,

  // Finished beats
  input  logic                            write_valid,
  input  logic [2:0]                      write_beat,
  input  logic [BEAT_W-1:0]               write_data,

  // Egress port
  output logic [BEAT_W-1:0]               eg_data,
  output logic                            eg_valid,
  output logic                            eg_last,
  output logic [TAG_W-1:0]                eg_tag,
  input  logic                            eg_ready,

  output logic                            busy
);

  localparam int HALF_W = BEAT_ENTRIES * ENTRY_W;

  // ==========================================================================
  // List buffer
  // ==========================================================================

  logic [CHAIN_W-1:0] list_mem [CHAIN_BEATS];
  logic [1:0]         cin_beat;
  logic               accept;

  assign accept = cin_valid && (cin_beat == 2'd0);

  for (genvar b = 0; b < CHAIN_BEATS; b++) begin : g_row
    logic               row_clk;
    logic [CHAIN_W-1:0] row_q;

    sre_clock_gate u_gate (
      .clk       (clk),
      .enable    (cin_valid && (cin_beat == 2'(b))),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= cin_data;
    end

    assign list_mem[b] = row_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cin_beat <= '0;
    end else if (cin_valid) begin
      cin_beat <= cin_beat + 2'd1;
    end
  end

  // ==========================================================================
  // List parameters, held from acceptance until the next list
  // ==========================================================================

  // Admission waits for the egress buffer to drain, so the next list is
  // accepted at least 26 cycles after this one and every stage has finished
  // with these values by then.
  logic params_clk;

  sre_clock_gate u_params_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (params_clk)
  );

  always_ff @(posedge params_clk) begin
    m_fix    <= stats_m_fix;
    recip    <= stats_recip;
    z_exp    <= stats_z_exp;
    zero_sum <= stats_zero_sum;
    top_p    <= cfg_top_p;
    eg_tag   <= cin_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stats_take <= 1'b0;
    end else begin
      stats_take <= accept;
    end
  end

  // ==========================================================================
  // Feed of eight entries per cycle
  // ==========================================================================

  logic [CHAIN_W-1:0] feed_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feed_valid <= 1'b0;
      feed_beat  <= '0;
    end else if (accept) begin
      feed_valid <= 1'b1;
      feed_beat  <= '0;
    end else if (feed_valid) begin
      feed_valid <= (feed_beat != 3'd7);
      feed_beat  <= feed_beat + 3'd1;
    end
  end

  assign feed_row     = list_mem[feed_beat[2:1]];
  assign feed_entries = feed_beat[0] ? feed_row[HALF_W +: HALF_W] : feed_row[0 +: HALF_W];

  // ==========================================================================
  // Token read
  // ==========================================================================

  for (genvar e = 0; e < BEAT_ENTRIES; e++) begin : g_token
    logic [TOKEN_W-1:0] low_half;
    logic [TOKEN_W-1:0] high_half;

    assign low_half                    = list_mem[token_beat[2:1]][e*ENTRY_W +: TOKEN_W];
    assign high_half                   = list_mem[token_beat[2:1]][(e+BEAT_ENTRIES)*ENTRY_W +: TOKEN_W];
    assign token[e*TOKEN_W +: TOKEN_W] = ~(token_beat[0] ? high_half : low_half);
  end

  // ==========================================================================
  // Egress buffer
  // ==========================================================================

  // Beat 0 always goes straight to the output register, because admission
  // starts a list only when the buffer is empty, so slot 0 is not built.
  logic [BEAT_W-1:0]   slot [1:EG_BEATS-1];
  logic [EG_BEATS-1:1] slot_full;
  logic [2:0]          read_ptr;
  logic                head_valid;
  logic                from_slot;
  logic                bypass;
  logic                load;
  logic                handshake;
  logic [BEAT_W-1:0]   head_next;
  logic                head_clk;

  // Read views over all eight pointer values, entry 0 empty
  logic [BEAT_W-1:0]   slot_read [EG_BEATS];
  logic [EG_BEATS-1:0] full_read;

  assign slot_read[0] = '0;
  assign full_read    = {slot_full, 1'b0};

  for (genvar b = 1; b < EG_BEATS; b++) begin : g_slot_read
    assign slot_read[b] = slot[b];
  end

  assign from_slot = full_read[read_ptr];
  assign bypass    = write_valid && (write_beat == read_ptr);
  assign load      = (!head_valid || eg_ready) && (from_slot || bypass);
  assign handshake = head_valid && eg_ready;
  assign head_next = from_slot ? slot_read[read_ptr] : write_data;

  for (genvar b = 1; b < EG_BEATS; b++) begin : g_slot
    logic              slot_clk;
    logic [BEAT_W-1:0] slot_q;

    sre_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid && (write_beat == 3'(b))),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= write_data;
    end

    assign slot[b] = slot_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_full[b] <= 1'b0;
      end else if (write_valid && (write_beat == 3'(b)) && !(bypass && load)) begin
        slot_full[b] <= 1'b1;
      end else if (load && from_slot && (read_ptr == 3'(b))) begin
        slot_full[b] <= 1'b0;
      end
    end
  end

  // Output register
  sre_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    eg_data <= head_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      eg_last    <= 1'b0;
      read_ptr   <= '0;
    end else begin
      if (load) begin
        head_valid <= 1'b1;
        eg_last    <= (read_ptr == 3'd7);
        read_ptr   <= read_ptr + 3'd1;
      end else if (eg_ready) begin
        head_valid <= 1'b0;
      end
    end
  end

  assign eg_valid = head_valid;

  // ==========================================================================
  // Admission
  // ==========================================================================

  // A credit reserves all eight beats, which return one by one as they leave
  logic [3:0] reserved;
  logic       grant;

  assign grant = stats_ready && (reserved == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved   <= '0;
      cin_credit <= 1'b0;
    end else begin
      cin_credit <= grant;
      if (grant) begin
        reserved <= 4'd8;
      end else if (handshake) begin
        reserved <= reserved - 4'd1;
      end
    end
  end

  assign busy = (reserved != 4'd0) || (cin_beat != 2'd0) || feed_valid;

endmodule
