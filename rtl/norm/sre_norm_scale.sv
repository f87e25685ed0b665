// ----------------------------------------------------------------------------
// sre_norm_scale.sv    Eight multipliers by 1/Z
// ----------------------------------------------------------------------------

module sre_norm_scale
  import sre_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          in_valid,
  input  logic [2:0]                    in_beat,
  input  logic [BEAT_ENTRIES*23-1:0]    in_value,
  input  logic [BEAT_ENTRIES*10-1:0]    in_power,
  input  logic [BEAT_ENTRIES-1:0]       in_invalid,

  input  logic [23:0]                   recip,
  input  logic [9:0]                    z_exp,
  input  logic                          zero_sum,

  output logic                          out_valid,
  output logic [2:0]                    out_beat,
  output logic [BEAT_ENTRIES*PROB_W-1:0] out_prob,
  output logic [BEAT_ENTRIES-1:0]       out_invalid
);

  localparam logic [PROB_W-1:0] PROB_ONE = PROB_W'(1) << PROB_FRAC;

  for (genvar e = 0; e < BEAT_ENTRIES; e++) begin : g_entry

    // ========================================================================
    // Partial products and shift
    // ========================================================================

    logic [23:0]        recip_local;
    logic [30:0]        part_high;
    logic [30:0]        part_mid;
    logic [30:0]        part_low;
    logic signed [10:0] shift;
    logic               force_zero;

    // A copy of 1/Z per entry keeps its fan-out off the multiplier path. It
    // lags the list parameter by one cycle, eight cycles before its first use.
    always_ff @(posedge clk) begin
      recip_local <= recip;
    end

    always_ff @(posedge clk) begin
      part_high  <= in_value[e*23 +: 23] * recip_local[23:16];
      part_mid   <= in_value[e*23 +: 23] * recip_local[15:8];
      part_low   <= in_value[e*23 +: 23] * recip_local[7:0];
      shift      <= $signed({z_exp[9], z_exp}) + 11'sd3 - $signed({in_power[e*10+9], in_power[e*10 +: 10]});
      force_zero <= in_invalid[e] || zero_sum;
    end

    // ========================================================================
    // Product and shift range
    // ========================================================================

    logic [24:0] top;
    logic [21:0] top_unused;
    logic [24:0] top_q;
    logic [4:0]  amount;
    logic        saturate;
    logic        underflow;
    logic        force_zero_q;

    assign {top, top_unused} = {part_high, 16'd0} + {8'd0, part_mid, 8'd0} + {16'd0, part_low};

    always_ff @(posedge clk) begin
      top_q        <= top;
      amount       <= 5'(shift - 11'sd1);
      saturate     <= shift <= 11'sd2;
      underflow    <= shift >= 11'sd26;
      force_zero_q <= force_zero;
    end

    // ========================================================================
    // Rounded shift and saturation
    // ========================================================================

    logic [24:0] shifted;
    logic [23:0] rounded;
    logic        rounded_unused;

    assign shifted                   = top_q >> amount;
    assign {rounded, rounded_unused} = shifted + 25'd1;

    always_ff @(posedge clk) begin
      if (force_zero_q || (underflow && !saturate)) begin
        out_prob[e*PROB_W +: PROB_W] <= '0;
      end else if (saturate || (rounded >= 24'(PROB_ONE))) begin
        out_prob[e*PROB_W +: PROB_W] <= PROB_ONE;
      end else begin
        out_prob[e*PROB_W +: PROB_W] <= rounded[PROB_W-1:0];
      end
    end
  end

  // ==========================================================================
  // Control and side data
  // ==========================================================================

  logic [2:0]              valid_pipe;
  logic [2:0]              beat_pipe [3];
  logic [BEAT_ENTRIES-1:0] invalid_pipe [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    beat_pipe[0]    <= in_beat;
    invalid_pipe[0] <= in_invalid;
    for (int s = 1; s < 3; s++) begin
      beat_pipe[s]    <= beat_pipe[s-1];
      invalid_pipe[s] <= invalid_pipe[s-1];
    end
  end

  assign out_valid   = valid_pipe[2];
  assign out_beat    = beat_pipe[2];
  assign out_invalid = invalid_pipe[2];

endmodule
