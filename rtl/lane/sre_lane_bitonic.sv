// ----------------------------------------------------------------------------
// sre_lane_bitonic.sv     Pipelined bitonic merge with feedback block
// ----------------------------------------------------------------------------

module sre_lane_bitonic #(
  parameter int WIDTH   = sre_pkg::MERGE_W,
  parameter int ENTRY   = sre_pkg::ENTRY_W,
  parameter int EXTRA   = 0,
  parameter int CTRL_W  = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         in_valid,
  input  logic                         in_keep,
  input  logic                         in_last,
  input  logic [WIDTH-1:0][ENTRY-1:0]  in_block,
  input  logic [CTRL_W-1:0]            in_ctrl,
  output logic                         out_valid,
  output logic [WIDTH-1:0][ENTRY-1:0]  out_upper,
  output logic [CTRL_W-1:0]            out_ctrl
);

  localparam int STAGES = $clog2(2 * WIDTH);
  localparam int DEPTH  = STAGES + EXTRA;

  logic [2*WIDTH-1:0][ENTRY-1:0] stage_q    [STAGES-1];
  logic [2*WIDTH-1:0][ENTRY-1:0] stage_next [STAGES];
  logic [2*WIDTH-1:0][ENTRY-1:0] final_in;
  logic [WIDTH-1:0][ENTRY-1:0]   feedback_q;
  logic [WIDTH-1:0][ENTRY-1:0]   upper_q;
  logic [CTRL_W-1:0]             ctrl_q     [DEPTH];
  logic [DEPTH-1:0]              valid_q;
  logic [DEPTH-1:0]              keep_q;
  logic [DEPTH-1:0]              last_q;

  // ==========================================================================
  // Compare-exchange stages
  // ==========================================================================

  // First stage: pair each block entry with the reversed feedback
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      if (in_block[i] >= feedback_q[WIDTH-1-i]) begin
        stage_next[0][i]       = in_block[i];
        stage_next[0][WIDTH+i] = feedback_q[WIDTH-1-i];
      end else begin
        stage_next[0][i]       = feedback_q[WIDTH-1-i];
        stage_next[0][WIDTH+i] = in_block[i];
      end
    end
  end

  // Half cleaners on both halves
  for (genvar s = 1; s < STAGES; s++) begin : g_cleaner
    localparam int DIST = WIDTH >> s;
    always_comb begin
      stage_next[s] = stage_q[s-1];
      for (int j = 0; j < 2 * WIDTH; j++) begin
        if ((j % (2 * DIST)) < DIST) begin
          if (stage_q[s-1][j] < stage_q[s-1][j+DIST]) begin
            stage_next[s][j]      = stage_q[s-1][j+DIST];
            stage_next[s][j+DIST] = stage_q[s-1][j];
          end
        end
      end
    end
  end

  for (genvar s = 0; s < STAGES - 1; s++) begin : g_stage
    always_ff @(posedge clk) begin
      stage_q[s] <= stage_next[s];
    end
  end

  // ==========================================================================
  // Delay stages that fill the rotation
  // ==========================================================================

  if (EXTRA == 0) begin : g_direct
    assign final_in = stage_next[STAGES-1];
  end else begin : g_delay
    logic [2*WIDTH-1:0][ENTRY-1:0] delay_q [EXTRA];
    always_ff @(posedge clk) begin
      delay_q[0] <= stage_next[STAGES-1];
      for (int d = 1; d < EXTRA; d++) begin
        delay_q[d] <= delay_q[d-1];
      end
    end
    assign final_in = delay_q[EXTRA-1];
  end

  // ==========================================================================
  // Output block and feedback
  // ==========================================================================

  // The feedback is the lower half after an output pass, the upper half after
  // a pass that only holds, and zero after the last pass or an empty slot, so
  // the next merge in this slot starts from an empty block.
  always_ff @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      upper_q[i] <= final_in[i];
      if (!valid_q[DEPTH-2] || last_q[DEPTH-2]) begin
        feedback_q[i] <= '0;
      end else if (keep_q[DEPTH-2]) begin
        feedback_q[i] <= final_in[i];
      end else begin
        feedback_q[i] <= final_in[WIDTH+i];
      end
    end
  end

  // ==========================================================================
  // Sideband
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[DEPTH-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    keep_q    <= {keep_q[DEPTH-2:0], in_keep};
    last_q    <= {last_q[DEPTH-2:0], in_last};
    ctrl_q[0] <= in_ctrl;
    for (int s = 1; s < DEPTH; s++) begin
      ctrl_q[s] <= ctrl_q[s-1];
    end
  end

  assign out_valid = valid_q[DEPTH-1];
  assign out_upper = upper_q;
  assign out_ctrl  = ctrl_q[DEPTH-1];

endmodule
