// ----------------------------------------------------------------------------
// sre_norm_exp.sv      Logit recovery and eight exponential units
// ----------------------------------------------------------------------------

module sre_norm_exp
  import sre_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          in_valid,
  input  logic [2:0]                    in_beat,
  input  logic [BEAT_ENTRIES*ENTRY_W-1:0] in_entries,
  input  logic [37:0]                   m_fix,

  output logic                          out_valid,
  output logic [2:0]                    out_beat,
  output logic [BEAT_ENTRIES*23-1:0]    out_value,
  output logic [BEAT_ENTRIES*10-1:0]    out_power,
  output logic [BEAT_ENTRIES-1:0]       out_invalid
);

  localparam int DEPTH = 9;

  // ==========================================================================
  // Logit recovery
  // ==========================================================================

  logic [BEAT_ENTRIES-1:0]      invalid;
  logic [BEAT_ENTRIES*38-1:0]   fixed;
  logic [BEAT_ENTRIES*38-1:0]   fixed_q;
  logic [BEAT_ENTRIES-1:0]      invalid_q;

  for (genvar e = 0; e < BEAT_ENTRIES; e++) begin : g_recover
    logic [ENTRY_W-1:0] entry;
    logic [31:0]        order;
    logic [31:0]        logit;

    assign entry      = in_entries[e*ENTRY_W +: ENTRY_W];
    assign order      = entry[KEY_W-1:TOKEN_W];
    assign logit      = order[31] ? {1'b0, order[30:0]} : ~order;
    assign invalid[e] = !entry[KEY_W] || (order[31:23] == 9'd0);

    sre_norm_to_fixed u_to_fixed (
      .value (logit),
      .fixed (fixed[e*38 +: 38])
    );
  end

  always_ff @(posedge clk) begin
    fixed_q   <= fixed;
    invalid_q <= invalid;
  end

  // ==========================================================================
  // Difference to M, clamped to [-256, 256)
  // ==========================================================================

  logic [BEAT_ENTRIES*31-1:0] diff_q;

  for (genvar e = 0; e < BEAT_ENTRIES; e++) begin : g_diff
    logic signed [38:0] diff;
    logic               high;
    logic               low;

    assign diff = $signed({fixed_q[e*38+37], fixed_q[e*38 +: 38]}) - $signed({m_fix[37], m_fix});
    assign high = !diff[38] && (diff[37:30] != 8'h00);
    assign low  = diff[38] && (diff[37:30] != 8'hFF);

    always_ff @(posedge clk) begin
      if (high) begin
        diff_q[e*31 +: 31] <= {1'b0, {30{1'b1}}};
      end else if (low) begin
        diff_q[e*31 +: 31] <= {1'b1, 30'd0};
      end else begin
        diff_q[e*31 +: 31] <= diff[30:0];
      end
    end
  end

  // ==========================================================================
  // Exponential units
  // ==========================================================================

  for (genvar e = 0; e < BEAT_ENTRIES; e++) begin : g_unit
    sre_norm_exp_unit u_exp (
      .clk   (clk),
      .diff  (diff_q[e*31 +: 31]),
      .value (out_value[e*23 +: 23]),
      .power (out_power[e*10 +: 10])
    );
  end

  // ==========================================================================
  // Control and side data
  // ==========================================================================

  logic [DEPTH-1:0]        valid_pipe;
  logic [2:0]              beat_pipe [DEPTH];
  logic [BEAT_ENTRIES-1:0] invalid_pipe [DEPTH-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    beat_pipe[0]    <= in_beat;
    invalid_pipe[0] <= invalid_q;
    for (int s = 1; s < DEPTH; s++) begin
      beat_pipe[s] <= beat_pipe[s-1];
    end
    for (int s = 1; s < DEPTH - 1; s++) begin
      invalid_pipe[s] <= invalid_pipe[s-1];
    end
  end

  assign out_valid   = valid_pipe[DEPTH-1];
  assign out_beat    = beat_pipe[DEPTH-1];
  assign out_invalid = invalid_pipe[DEPTH-2];

endmodule
