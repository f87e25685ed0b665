// ----------------------------------------------------------------------------
// sre_norm_stats.sv    Reduction of M and Z, reciprocal of Z
// ----------------------------------------------------------------------------

module sre_norm_stats
  import sre_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [PEERS_W-1:0]          cfg_peers,

  input  logic [NUM_PORTS-1:0]        st_valid,
  input  logic [NUM_PORTS*64-1:0]     st_record,
  output logic [NUM_PORTS-1:0]        st_credit,

  // Parameters of the next list
  output logic                        ready,
  output logic [37:0]                 m_fix,
  output logic [23:0]                 recip,
  output logic [9:0]                  z_exp,
  output logic                        zero_sum,
  input  logic                        take,

  output logic                        event_bad_stats,
  output logic                        event_zero_sum,
  output logic                        busy
);

  localparam int DEPTH    = (MAX_PEERS / NUM_PORTS) * STAT_CREDITS;
  localparam int ACC_HALF = 35;
  localparam int EXP_LAT  = 7;

  // ==========================================================================
  // Record buffers, one per lane
  // ==========================================================================

  logic [63:0] record_mem [NUM_PORTS][DEPTH];
  logic [3:0]  write_ptr  [NUM_PORTS];
  logic [3:0]  head       [NUM_PORTS];
  logic [4:0]  count      [NUM_PORTS];
  logic [2:0]  lane_peers [NUM_PORTS];
  logic        present;
  logic        release_tag;

  // Input registers
  logic [NUM_PORTS-1:0]    record_valid;
  logic [NUM_PORTS*64-1:0] record_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
    end else begin
      record_valid <= st_valid;
    end
  end

  always_ff @(posedge clk) begin
    record_in <= st_record;
  end

  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_lane
    logic [2:0] quarter;
    logic [1:0] quarter_unused;

    assign {quarter, quarter_unused} = cfg_peers - 5'(k) - 5'd1;
    assign lane_peers[k]             = (cfg_peers > 5'(k)) ? quarter + 3'd1 : 3'd0;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic [63:0] entry_q;

      sre_clock_gate u_gate (
        .clk       (clk),
        .enable    (record_valid[k] && (write_ptr[k] == 4'(i))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= record_in[k*64 +: 64];
      end

      assign record_mem[k][i] = entry_q;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr[k] <= '0;
        head[k]      <= '0;
        count[k]     <= '0;
        st_credit[k] <= 1'b0;
      end else begin
        if (record_valid[k]) begin
          write_ptr[k] <= write_ptr[k] + 4'd1;
        end
        if (release_tag) begin
          head[k] <= head[k] + 4'(lane_peers[k]);
        end
        count[k]     <= count[k] + 5'(record_valid[k]) - (release_tag ? 5'(lane_peers[k]) : 5'd0);
        st_credit[k] <= release_tag && (lane_peers[k] != 3'd0);
      end
    end
  end

  assign present = (count[0] >= 5'(lane_peers[0])) && (count[1] >= 5'(lane_peers[1])) &&
                   (count[2] >= 5'(lane_peers[2])) && (count[3] >= 5'(lane_peers[3]));

  // ==========================================================================
  // Sequencer: scan for M, then one term per peer
  // ==========================================================================

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_SCAN,
    SEQ_TERMS,
    SEQ_DRAIN,
    SEQ_HANDOFF
  } seq_state_t;

  seq_state_t   seq_state;
  logic [3:0]   peer;
  logic         issue;
  logic         issue_terms;
  logic         last_peer;
  logic         pipe_empty;
  logic         recip_idle;

  assign last_peer   = (5'(peer) == cfg_peers - 5'd1);
  assign issue       = (seq_state == SEQ_SCAN) || (seq_state == SEQ_TERMS);
  assign issue_terms = (seq_state == SEQ_TERMS);
  assign release_tag = issue_terms && last_peer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_state <= SEQ_IDLE;
      peer      <= '0;
    end else begin
      case (seq_state)
        SEQ_IDLE: begin
          if (present) begin
            seq_state <= SEQ_SCAN;
          end
        end
        SEQ_SCAN: begin
          peer <= last_peer ? 4'd0 : peer + 4'd1;
          if (last_peer) begin
            seq_state <= SEQ_TERMS;
          end
        end
        SEQ_TERMS: begin
          peer <= last_peer ? 4'd0 : peer + 4'd1;
          if (last_peer) begin
            seq_state <= SEQ_DRAIN;
          end
        end
        SEQ_DRAIN: begin
          if (pipe_empty) begin
            seq_state <= SEQ_HANDOFF;
          end
        end
        SEQ_HANDOFF: begin
          if (recip_idle) begin
            seq_state <= SEQ_IDLE;
          end
        end
        default: begin
          seq_state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Record read
  // ==========================================================================

  logic [1:0]  read_lane;
  logic [63:0] record_q;
  logic [63:0] lane_record [NUM_PORTS];

  assign read_lane = peer[1:0];

  for (genvar k = 0; k < NUM_PORTS; k++) begin : g_read
    assign lane_record[k] = record_mem[k][head[k] + {2'd0, peer[3:2]}];
  end

  always_ff @(posedge clk) begin
    record_q <= lane_record[read_lane];
  end

  // ==========================================================================
  // Record classes and fixed-point maximum
  // ==========================================================================

  logic [31:0] max_value;
  logic [31:0] max_clamped;
  logic [31:0] sum_value;
  logic        bad;
  logic        adds;
  logic [37:0] max_fixed;

  assign max_value   = record_q[63:32];
  assign sum_value   = record_q[31:0];
  assign max_clamped = (max_value == 32'h7F80_0000) ? 32'h7F7F_FFFF : max_value;

  assign bad  = ((max_value[30:23] == 8'hFF) && (max_value[22:0] != 23'd0)) ||
                (sum_value[30:23] == 8'hFF) ||
                (sum_value[31] && (sum_value[30:0] != 31'd0));
  assign adds = !bad && (max_value != 32'hFF80_0000) && (sum_value[30:0] != 31'd0);

  sre_norm_to_fixed u_to_fixed (
    .value (max_clamped),
    .fixed (max_fixed)
  );

  logic [37:0] fixed_q;
  logic [7:0]  bias_q;
  logic [23:0] mantissa_q;
  logic        adds_q;
  logic        bad_q;

  always_ff @(posedge clk) begin
    fixed_q    <= max_fixed;
    bias_q     <= (sum_value[30:23] == 8'd0) ? 8'd1 : sum_value[30:23];
    mantissa_q <= {sum_value[30:23] != 8'd0, sum_value[22:0]};
    adds_q     <= adds;
    bad_q      <= bad;
  end

  // ==========================================================================
  // Running maximum and largest sum exponent
  // ==========================================================================

  logic [1:0]  read_valid;
  logic [1:0]  read_terms;
  logic        scan_step;
  logic        term_step;
  logic        have_adder;
  logic [37:0] m_run;
  logic [7:0]  anchor;
  logic        bad_run;

  assign scan_step = read_valid[1] && !read_terms[1];
  assign term_step = read_valid[1] && read_terms[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[0], issue};
    end
  end

  always_ff @(posedge clk) begin
    read_terms <= {read_terms[0], issue_terms};
  end

  always_ff @(posedge clk) begin
    if (seq_state == SEQ_IDLE) begin
      have_adder <= 1'b0;
      bad_run    <= 1'b0;
      m_run      <= '0;
      anchor     <= '0;
    end else if (scan_step) begin
      bad_run <= bad_run || bad_q;
      if (adds_q) begin
        have_adder <= 1'b1;
        if (!have_adder || ($signed(fixed_q) > $signed(m_run))) begin
          m_run <= fixed_q;
        end
        if (!have_adder || (bias_q > anchor)) begin
          anchor <= bias_q;
        end
      end
    end
  end

  // ==========================================================================
  // Term pipeline: exp(max - M), times the sum, aligned to the anchor
  // ==========================================================================

  logic signed [38:0] diff;
  logic [30:0]        diff_q;
  logic               diff_high;
  logic               diff_low;

  assign diff      = $signed({fixed_q[37], fixed_q}) - $signed({m_run[37], m_run});
  assign diff_high = !diff[38] && (diff[37:30] != 8'h00);
  assign diff_low  = diff[38] && (diff[37:30] != 8'hFF);

  always_ff @(posedge clk) begin
    if (diff_high) begin
      diff_q <= {1'b0, {30{1'b1}}};
    end else if (diff_low) begin
      diff_q <= {1'b1, 30'd0};
    end else begin
      diff_q <= diff[30:0];
    end
  end

  logic [22:0] exp_value;
  logic [9:0]  exp_power;

  sre_norm_exp_unit u_exp (
    .clk   (clk),
    .diff  (diff_q),
    .value (exp_value),
    .power (exp_power)
  );

  // Side data beside the exponential unit
  logic [EXP_LAT:0] term_valid;
  logic [7:0]       bias_pipe     [EXP_LAT+1];
  logic [23:0]      mantissa_pipe [EXP_LAT+1];
  logic             adds_pipe     [EXP_LAT+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= '0;
    end else begin
      term_valid <= {term_valid[EXP_LAT-1:0], term_step};
    end
  end

  always_ff @(posedge clk) begin
    bias_pipe[0]     <= bias_q;
    mantissa_pipe[0] <= mantissa_q;
    adds_pipe[0]     <= adds_q;
    for (int s = 1; s <= EXP_LAT; s++) begin
      bias_pipe[s]     <= bias_pipe[s-1];
      mantissa_pipe[s] <= mantissa_pipe[s-1];
      adds_pipe[s]     <= adds_pipe[s-1];
    end
  end

  // Product of the sum mantissa and the exponential
  logic [34:0]       scaled_upper;
  logic [35:0]       scaled_lower;
  logic [10:0]       shift_full;
  logic [6:0]        shift_q;
  logic              adds_q11;
  logic [2:0]        term_valid_tail;

  assign shift_full = 11'(anchor - bias_pipe[EXP_LAT]) - {exp_power[9], exp_power};

  always_ff @(posedge clk) begin
    scaled_upper <= mantissa_pipe[EXP_LAT] * exp_value[22:12];
    scaled_lower <= mantissa_pipe[EXP_LAT] * exp_value[11:0];
    shift_q      <= (shift_full > 11'd127) ? 7'd127 : shift_full[6:0];
    adds_q11     <= adds_pipe[EXP_LAT];
  end

  logic [24:0] scaled;
  logic [22:0] scaled_unused;
  logic [24:0] scaled_q;
  logic [6:0]  shift_q12;
  logic        adds_q12;

  assign {scaled_unused[22], scaled, scaled_unused[21:0]} = {1'b0, scaled_upper, 12'd0} + 48'(scaled_lower) + 48'd2097152;

  always_ff @(posedge clk) begin
    scaled_q  <= scaled;
    shift_q12 <= shift_q;
    adds_q12  <= adds_q11;
  end

  logic [64:0] term_q;

  always_ff @(posedge clk) begin
    term_q <= (adds_q12 && term_valid_tail[1]) ? ({scaled_q, 40'd0} >> shift_q12) : '0;
  end

  // ==========================================================================
  // Accumulator in two halves with a registered carry
  // ==========================================================================

  logic [ACC_HALF-1:0] acc_low;
  logic [ACC_HALF-1:0] acc_high;
  logic                acc_carry;
  logic [ACC_HALF:0]   low_sum;

  assign low_sum = {1'b0, acc_low} + {1'b0, term_q[ACC_HALF-1:0]};

  always_ff @(posedge clk) begin
    if (seq_state == SEQ_IDLE) begin
      acc_low   <= '0;
      acc_high  <= '0;
      acc_carry <= 1'b0;
    end else if (term_valid_tail[2] || acc_carry) begin
      acc_low   <= low_sum[ACC_HALF-1:0];
      acc_carry <= low_sum[ACC_HALF];
      acc_high  <= acc_high + ACC_HALF'(term_q[64:ACC_HALF]) + ACC_HALF'(acc_carry);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid_tail <= '0;
    end else begin
      term_valid_tail <= {term_valid_tail[1:0], term_valid[EXP_LAT]};
    end
  end

  assign pipe_empty = (read_valid == '0) && (term_valid == '0) && (term_valid_tail == '0) && !acc_carry;

  // ==========================================================================
  // Normalization of Z and reciprocal by long division
  // ==========================================================================

  typedef enum logic [2:0] {
    REC_IDLE,
    REC_COUNT,
    REC_ALIGN,
    REC_DIVIDE,
    REC_READY
  } rec_state_t;

  rec_state_t  rec_state;
  logic [69:0] z_acc;
  logic [7:0]  z_anchor;
  logic [6:0]  z_position;
  logic        z_zero;
  logic [23:0] z_mantissa;
  logic [23:0] remainder;
  logic [4:0]  step;
  logic [6:0]  leading;
  logic [24:0] trial;
  logic [23:0] z_aligned;
  logic [45:0] z_aligned_unused;

  assign recip_idle = (rec_state == REC_IDLE);

  always_comb begin
    leading = '0;
    for (int b = 0; b < 70; b++) begin
      if (z_acc[b]) begin
        leading = 7'(b);
      end
    end
  end

  assign {z_aligned, z_aligned_unused} = z_acc << (7'd69 - z_position);
  assign trial     = {remainder, 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_state       <= REC_IDLE;
      event_zero_sum  <= 1'b0;
      event_bad_stats <= 1'b0;
    end else begin
      event_zero_sum  <= 1'b0;
      event_bad_stats <= 1'b0;
      case (rec_state)
        REC_IDLE: begin
          if (seq_state == SEQ_HANDOFF) begin
            rec_state       <= REC_COUNT;
            event_bad_stats <= bad_run;
          end
        end
        REC_COUNT: begin
          rec_state <= REC_ALIGN;
        end
        REC_ALIGN: begin
          if (z_zero) begin
            rec_state      <= REC_READY;
            event_zero_sum <= 1'b1;
          end else begin
            rec_state <= REC_DIVIDE;
          end
        end
        REC_DIVIDE: begin
          if (step == 5'd23) begin
            rec_state <= REC_READY;
          end
        end
        REC_READY: begin
          if (take) begin
            rec_state <= REC_IDLE;
          end
        end
        default: begin
          rec_state <= REC_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (rec_state)
      REC_IDLE: begin
        z_acc    <= {acc_high, acc_low};
        z_anchor <= anchor;
        m_fix    <= m_run;
      end
      REC_COUNT: begin
        z_position <= leading;
        z_zero     <= (z_acc == '0);
      end
      REC_ALIGN: begin
        z_mantissa <= z_aligned;
        z_exp      <= 10'(z_position) + 10'(z_anchor) - 10'd190;
        zero_sum   <= z_zero;
        remainder  <= 24'h7F_FFFF;
        recip      <= '0;
        step       <= '0;
      end
      REC_DIVIDE: begin
        step <= step + 5'd1;
        if (trial >= {1'b0, z_mantissa}) begin
          remainder <= 24'(trial - {1'b0, z_mantissa});
          recip     <= {recip[22:0], 1'b1};
        end else begin
          remainder <= trial[23:0];
          recip     <= {recip[22:0], 1'b0};
        end
      end
      default: begin
      end
    endcase
  end

  assign ready = (rec_state == REC_READY);
  assign busy  = (seq_state != SEQ_IDLE) || (rec_state != REC_IDLE) ||
                 (count[0] != 5'd0) || (count[1] != 5'd0) || (count[2] != 5'd0) || (count[3] != 5'd0);

endmodule
