// ----------------------------------------------------------------------------
// sre_norm_cumsum.sv   Cumulative probabilities and top-p flags
// ----------------------------------------------------------------------------

module sre_norm_cumsum
  import sre_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic                           in_valid,
  input  logic [2:0]                     in_beat,
  input  logic [BEAT_ENTRIES*PROB_W-1:0] in_prob,
  input  logic [BEAT_ENTRIES-1:0]        in_invalid,
  input  logic [PROB_W-1:0]              top_p,

  // Token read from the list buffer
  output logic [2:0]                     token_beat,
  input  logic [BEAT_ENTRIES*TOKEN_W-1:0] token,

  output logic                           out_valid,
  output logic [2:0]                     out_beat,
  output logic [BEAT_W-1:0]              out_data
);

  localparam int CARRY_W = 28;
  localparam logic [CARRY_W-1:0] PROB_ONE = CARRY_W'(1) << PROB_FRAC;

  // Side data beside the sums
  logic [2:0]              valid_pipe;
  logic [2:0]              beat_q1;
  logic [PROB_W-1:0]       prob_q1    [BEAT_ENTRIES];
  logic [PROB_W-1:0]       prob_q2    [BEAT_ENTRIES];
  logic [PROB_W-1:0]       prob_q3    [BEAT_ENTRIES];
  logic [BEAT_ENTRIES-1:0] invalid_q1;
  logic [BEAT_ENTRIES-1:0] invalid_q2;
  logic [BEAT_ENTRIES-1:0] invalid_q3;

  // ==========================================================================
  // Prefix sums within each half beat
  // ==========================================================================

  logic [23:0]       half_sum [BEAT_ENTRIES];
  logic [23:0]       half_q   [BEAT_ENTRIES];
  logic [PROB_W-1:0] prob     [BEAT_ENTRIES];

  for (genvar e = 0; e < BEAT_ENTRIES; e++) begin : g_prob
    assign prob[e] = in_prob[e*PROB_W +: PROB_W];
  end

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [22:0] pair_low;
    logic [22:0] pair_high;

    assign pair_low  = 23'(prob[4*h]) + 23'(prob[4*h+1]);
    assign pair_high = 23'(prob[4*h+2]) + 23'(prob[4*h+3]);

    assign half_sum[4*h]   = 24'(prob[4*h]);
    assign half_sum[4*h+1] = 24'(pair_low);
    assign half_sum[4*h+2] = 24'(pair_low) + 24'(prob[4*h+2]);
    assign half_sum[4*h+3] = 24'(pair_low) + 24'(pair_high);
  end

  always_ff @(posedge clk) begin
    half_q <= half_sum;
  end

  // ==========================================================================
  // Prefix sums within the beat
  // ==========================================================================

  logic [24:0] prefix_q [BEAT_ENTRIES];

  always_ff @(posedge clk) begin
    for (int e = 0; e < BEAT_ENTRIES; e++) begin
      if (e < 4) begin
        prefix_q[e] <= 25'(half_q[e]);
      end else begin
        prefix_q[e] <= 25'(half_q[3]) + 25'(half_q[e]);
      end
    end
  end

  // ==========================================================================
  // Cumulative carry
  // ==========================================================================

  logic [2:0]         beat_q2;
  logic [CARRY_W-1:0] carry;
  logic [CARRY_W-1:0] base;
  logic [CARRY_W-1:0] cumulative   [BEAT_ENTRIES];
  logic [CARRY_W-1:0] cumulative_q [BEAT_ENTRIES];
  logic [CARRY_W-1:0] base_q;

  assign base = (beat_q2 == 3'd0) ? '0 : carry;

  for (genvar e = 0; e < BEAT_ENTRIES; e++) begin : g_cumulative
    assign cumulative[e] = base + CARRY_W'(prefix_q[e]);
  end

  // The carry is the one loop: a single adder behind the beat-0 clear
  always_ff @(posedge clk) begin
    carry        <= cumulative[BEAT_ENTRIES-1];
    cumulative_q <= cumulative;
    base_q       <= base;
  end

  // ==========================================================================
  // Saturation, flags and entry format
  // ==========================================================================

  // This stage has no register of its own: the egress buffer holds it

  logic [2:0] beat_q3;

  assign token_beat = beat_q3;

  for (genvar e = 0; e < BEAT_ENTRIES; e++) begin : g_pack
    logic [CARRY_W-1:0] preceding;
    logic [PROB_W-1:0]  saturated;
    logic               flag;

    if (e == 0) begin : g_first
      assign preceding = base_q;
    end else begin : g_rest
      assign preceding = cumulative_q[e-1];
    end

    assign saturated = (cumulative_q[e] >= PROB_ONE) ? PROB_W'(PROB_ONE) : cumulative_q[e][PROB_W-1:0];
    assign flag      = preceding < CARRY_W'(top_p);

    assign out_data[64*e +: 64] = {saturated, prob_q3[e], invalid_q3[e], flag, token[e*TOKEN_W +: TOKEN_W]};
  end

  // ==========================================================================
  // Control and side data
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    beat_q1    <= in_beat;
    beat_q2    <= beat_q1;
    beat_q3    <= beat_q2;
    prob_q1    <= prob;
    prob_q2    <= prob_q1;
    prob_q3    <= prob_q2;
    invalid_q1 <= in_invalid;
    invalid_q2 <= invalid_q1;
    invalid_q3 <= invalid_q2;
  end

  assign out_valid = valid_pipe[2];
  assign out_beat  = beat_q3;

endmodule
