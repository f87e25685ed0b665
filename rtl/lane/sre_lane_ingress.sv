// ----------------------------------------------------------------------------
// sre_lane_ingress.sv     Receive buffer, header checks and key formation
// ----------------------------------------------------------------------------

module sre_lane_ingress
  import sre_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Configuration
  input  logic [1:0]                           cfg_lane,
  input  logic [2:0]                           local_peers,
  input  logic [TAG_W-1:0]                     next_tag,
  input  logic [4*TOKEN_W-1:0]                 cfg_base,

  // Receive port
  input  logic [BEAT_W-1:0]                    rx_data,
  input  logic                                 rx_valid,
  input  logic                                 rx_sop,
  output logic                                 rx_credit,

  // Headers to admission
  output logic                                 header_valid,
  output logic [1:0]                           header_shard,
  input  logic                                 header_grant,
  input  logic [SLOT_W-1:0]                    header_slot,
  input  logic [TAG_W-1:0]                     header_tag,

  // Statistics records
  output logic                                 st_valid,
  output logic [STAT_W-1:0]                    st_data,

  // Bank writes
  output logic                                 write_valid,
  output logic                                 write_half,
  output logic [BANK_ADDR_W-1:0]               write_address,
  output logic [BEAT_ENTRIES-1:0][ENTRY_W-1:0] write_data,
  input  logic                                 write_grant,
  output logic                                 shard_done,
  output logic [1:0]                           shard_done_index,

  // Events
  output logic                                 ev_nan,
  output logic                                 ev_inf,
  output logic                                 ev_overflow,
  output logic                                 ev_header,
  output logic                                 ev_unsorted
);

  localparam int PAYLOAD_W = BEAT_ENTRIES * KEY_W;
  localparam int DEPTH     = RX_CREDITS;
  localparam int PTR_W     = $clog2(DEPTH);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic              beat_valid_q;
  logic              beat_sop_q;
  logic [BEAT_W-1:0] beat_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_sop_q  <= rx_sop;
    beat_data_q <= rx_data;
  end

  // ==========================================================================
  // Arrival position
  // ==========================================================================

  logic              beat_keep;
  logic [2:0]        peers_last;
  logic              peers_changed;
  logic              arrive_first;
  logic [3:0]        arrive_beat;
  logic [1:0]        arrive_shard;
  logic [TAG_W-1:0]  arrive_tag;
  logic [1:0]        position_shard;
  logic [TAG_W-1:0]  position_tag;
  logic              arrive_header;

  // A lane without a peer drops what it receives and returns the credits
  assign beat_keep = beat_valid_q & (local_peers != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peers_last <= '0;
    end else begin
      peers_last <= local_peers;
    end
  end

  assign peers_changed = (local_peers != peers_last);

  // The peer count changes only while the lane is idle, when the buffer
  // holds at most one whole shard, the first of the next request. A
  // waiting shard belongs to the request that is admitted next, so the
  // position that follows it is taken again under the new count.
  assign arrive_first = (arrive_shard == 2'd0) & (arrive_tag == next_tag);

  always_comb begin
    position_shard = arrive_shard;
    position_tag   = arrive_tag;
    if (peers_changed) begin
      if (arrive_first) begin
        position_shard = 2'd0;
        position_tag   = next_tag;
      end else if (local_peers == 3'd1) begin
        position_shard = 2'd0;
        position_tag   = next_tag + 1'b1;
      end else begin
        position_shard = 2'd1;
        position_tag   = next_tag;
      end
    end
  end

  assign arrive_header = (arrive_beat == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_beat  <= '0;
      arrive_shard <= '0;
      arrive_tag   <= '0;
    end else if (local_peers == 3'd0) begin
      // A lane without a peer sees no headers, so it follows the tags it passes on to stay in step when P grows
      arrive_beat  <= '0;
      arrive_shard <= '0;
      arrive_tag   <= next_tag;
    end else begin
      arrive_shard <= position_shard;
      arrive_tag   <= position_tag;
      if (beat_keep) begin
        if (arrive_beat == 4'(SHARD_BEATS - 1)) begin
          arrive_beat <= '0;
          if ({1'b0, position_shard} == local_peers - 1'b1) begin
            arrive_shard <= '0;
            arrive_tag   <= position_tag + 1'b1;
          end else begin
            arrive_shard <= position_shard + 1'b1;
          end
        end else begin
          arrive_beat <= arrive_beat + 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Key formation
  // ==========================================================================

  logic [TOKEN_W-1:0]                 arrive_base;
  logic [BEAT_ENTRIES-1:0][KEY_W-1:0] beat_keys;
  logic [BEAT_ENTRIES-1:0]            entry_nan;
  logic [BEAT_ENTRIES-1:0]            entry_inf;
  logic [BEAT_ENTRIES-1:0]            entry_overflow;

  // Every entry of a shard takes the base in force when its header arrives
  always_ff @(posedge clk) begin
    if (beat_keep && arrive_header) begin
      arrive_base <= cfg_base[int'(position_shard) * TOKEN_W +: TOKEN_W];
    end
  end

  always_comb begin
    for (int e = 0; e < BEAT_ENTRIES; e++) begin
      logic [31:0] logit;
      logic [31:0] index;
      logic [31:0] value;
      logic [31:0] ordered;
      logic [32:0] token_sum;
      logic        exponent_max;
      logic        mantissa_zero;
      logit             = beat_data_q[64*e +: 32];
      index             = beat_data_q[64*e+32 +: 32];
      exponent_max      = (logit[30:23] == 8'hFF);
      mantissa_zero     = (logit[22:0] == 23'd0);
      entry_nan[e]      = exponent_max & ~mantissa_zero;
      entry_inf[e]      = exponent_max & mantissa_zero;
      value             = logit;
      if (logit == 32'h8000_0000) begin
        value = 32'h0000_0000;
      end
      if (entry_inf[e]) begin
        value = {logit[31], 31'h7F7F_FFFF};
      end
      if (value[31]) begin
        ordered = ~value;
      end else begin
        ordered = value ^ 32'h8000_0000;
      end
      if (entry_nan[e]) begin
        ordered = 32'h0000_0000;
      end
      token_sum         = {1'b0, index} + {15'd0, arrive_base};
      entry_overflow[e] = |token_sum[32:TOKEN_W];
      beat_keys[e]      = {ordered, ~token_sum[TOKEN_W-1:0]};
    end
  end

  // ==========================================================================
  // Key register and sort check
  // ==========================================================================

  logic                               key_valid_q;
  logic                               key_header_q;
  logic                               key_first_q;
  logic [BEAT_ENTRIES-1:0][KEY_W-1:0] key_q;
  logic [76:0]                        key_header_fields_q;
  logic [KEY_W-1:0]                   previous_key;
  logic                               rising;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid_q <= 1'b0;
    end else begin
      key_valid_q <= beat_keep;
    end
  end

  always_ff @(posedge clk) begin
    key_header_q        <= arrive_header;
    key_first_q         <= (arrive_beat == 4'd1);
    key_q               <= beat_keys;
    key_header_fields_q <= {beat_sop_q, beat_data_q[11:0], beat_data_q[63:32], beat_data_q[95:64]};
  end

  always_comb begin
    rising = 1'b0;
    if (!key_first_q && (previous_key < key_q[0])) begin
      rising = 1'b1;
    end
    for (int e = 1; e < BEAT_ENTRIES; e++) begin
      if (key_q[e-1] < key_q[e]) begin
        rising = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (key_valid_q && !key_header_q) begin
      previous_key <= key_q[BEAT_ENTRIES-1];
    end
  end

  // ==========================================================================
  // Receive buffer
  // ==========================================================================

  logic [PAYLOAD_W-1:0] buffer [DEPTH];
  logic [PAYLOAD_W-1:0] payload;
  logic [PAYLOAD_W-1:0] head;
  logic [PTR_W-1:0]     write_ptr;
  logic [PTR_W-1:0]     read_ptr;
  logic [PTR_W:0]       fill;
  logic                 pop;

  assign payload = key_header_q ? PAYLOAD_W'(key_header_fields_q) : key_q;
  assign head    = buffer[read_ptr];

  // One register per beat, so that the buffer is built from flip-flops
  for (genvar i = 0; i < DEPTH; i++) begin : g_beat
    always_ff @(posedge clk) begin
      if (key_valid_q && (write_ptr == PTR_W'(i))) begin
        buffer[i] <= payload;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      fill      <= '0;
    end else begin
      if (key_valid_q) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      fill <= fill + (PTR_W+1)'(key_valid_q) - (PTR_W+1)'(pop);
    end
  end

  // ==========================================================================
  // Credit return
  // ==========================================================================

  // Reset loads the full credit count, so the 16 initial pulses and the
  // pulses for freed beats come from one counter.
  logic [PTR_W:0] credits_owed;
  logic           credit_now;
  logic           dropped;

  assign credit_now = (credits_owed != '0);
  assign dropped    = beat_valid_q & ~beat_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= (PTR_W+1)'(RX_CREDITS);
      rx_credit    <= 1'b0;
    end else begin
      credits_owed <= credits_owed + (PTR_W+1)'(pop) + (PTR_W+1)'(dropped) - (PTR_W+1)'(credit_now);
      rx_credit    <= credit_now;
    end
  end

  // ==========================================================================
  // Processing of the buffer head
  // ==========================================================================

  logic [3:0] process_beat;
  logic [1:0] process_shard;
  logic [SLOT_W-1:0] process_slot;
  logic       head_ready;
  logic       head_is_header;
  logic       discard;
  logic [2:0] data_beat;

  assign head_ready     = (fill != '0) & (local_peers != 3'd0);
  assign head_is_header = (process_beat == 4'd0);
  assign data_beat      = 3'(process_beat - 1'b1);

  // Shards that wait when the lane loses its peers are discarded
  assign discard        = (fill != '0) & (local_peers == 3'd0);

  assign header_valid   = head_ready & head_is_header;
  assign header_shard   = process_shard;

  assign write_valid    = head_ready & ~head_is_header;
  assign write_half     = data_beat[0];
  assign write_address  = {process_slot, data_beat[2:1]};

  always_comb begin
    for (int e = 0; e < BEAT_ENTRIES; e++) begin
      write_data[e] = {1'b1, head[e*KEY_W +: KEY_W]};
    end
  end

  assign pop = (header_valid & header_grant) | (write_valid & write_grant) | discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      process_beat  <= '0;
      process_shard <= '0;
    end else if (discard) begin
      process_beat  <= '0;
      process_shard <= '0;
    end else if (pop) begin
      if (process_beat == 4'(SHARD_BEATS - 1)) begin
        process_beat <= '0;
        if ({1'b0, process_shard} == local_peers - 1'b1) begin
          process_shard <= '0;
        end else begin
          process_shard <= process_shard + 1'b1;
        end
      end else begin
        process_beat <= process_beat + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid & header_grant) begin
      process_slot <= header_slot;
    end
  end

  // Shard done, after its last bank write is granted
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shard_done <= 1'b0;
    end else begin
      shard_done <= write_valid & write_grant & (process_beat == 4'(SHARD_BEATS - 1));
    end
  end

  always_ff @(posedge clk) begin
    shard_done_index <= process_shard;
  end

  // ==========================================================================
  // Header check
  // ==========================================================================

  // Headers are checked as they leave the buffer, against the request that
  // admits them, because a shard that waits belongs to the configuration
  // in force at its admission.
  logic [PEER_W-1:0] expected_peer;
  logic              header_bad;

  assign expected_peer = {process_shard, cfg_lane};
  assign header_bad    = (head[71:64] != header_tag) | (head[75:72] != expected_peer) | ~head[76];

  // ==========================================================================
  // Statistics record
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
    end else begin
      st_valid <= header_valid & header_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid & header_grant) begin
      st_data <= {header_tag, process_shard, cfg_lane, head[63:0]};
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_nan      <= 1'b0;
      ev_inf      <= 1'b0;
      ev_overflow <= 1'b0;
      ev_header   <= 1'b0;
      ev_unsorted <= 1'b0;
    end else begin
      ev_nan      <= beat_keep & ~arrive_header & |entry_nan;
      ev_inf      <= beat_keep & ~arrive_header & |entry_inf;
      ev_overflow <= beat_keep & ~arrive_header & |entry_overflow;
      ev_header   <= header_valid & header_grant & header_bad;
      ev_unsorted <= key_valid_q & ~key_header_q & rising;
    end
  end

endmodule
