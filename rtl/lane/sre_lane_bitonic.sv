// ----------------------------------------------------------------------------
// sre_lane_bitonic.sv     Pipelined bitonic merge of two sorted blocks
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
  input  logic [WIDTH-1:0][ENTRY-1:0]  in_block,
  input  logic [WIDTH-1:0][ENTRY-1:0]  in_feedback,
  input  logic [CTRL_W-1:0]            in_ctrl,
  output logic [WIDTH-1:0][ENTRY-1:0]  out_upper,
  output logic [WIDTH-1:0][ENTRY-1:0]  out_lower,
  output logic                         out_valid,
  output logic [CTRL_W-1:0]            out_ctrl
);

  localparam int STAGES = $clog2(2 * WIDTH);
  localparam int DEPTH  = STAGES + EXTRA;

  logic [2*WIDTH-1:0][ENTRY-1:0] stage_q    [DEPTH];
  logic [2*WIDTH-1:0][ENTRY-1:0] stage_next [STAGES];
  logic [CTRL_W-1:0]             ctrl_q     [DEPTH];
  logic [DEPTH-1:0]              valid_q;

  // First stage: pair each block entry with the reversed feedback
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      if (in_block[i] >= in_feedback[WIDTH-1-i]) begin
        stage_next[0][i]       = in_block[i];
        stage_next[0][WIDTH+i] = in_feedback[WIDTH-1-i];
      end else begin
        stage_next[0][i]       = in_feedback[WIDTH-1-i];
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

  // Stage registers
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    always_ff @(posedge clk) begin
      stage_q[s] <= stage_next[s];
    end
  end

  for (genvar s = STAGES; s < DEPTH; s++) begin : g_extra
    always_ff @(posedge clk) begin
      stage_q[s] <= stage_q[s-1];
    end
  end

  // Sideband
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[DEPTH-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    ctrl_q[0] <= in_ctrl;
    for (int s = 1; s < DEPTH; s++) begin
      ctrl_q[s] <= ctrl_q[s-1];
    end
  end

  // Outputs
  for (genvar i = 0; i < WIDTH; i++) begin : g_out
    assign out_upper[i] = stage_q[DEPTH-1][i];
    assign out_lower[i] = stage_q[DEPTH-1][WIDTH+i];
  end

  assign out_valid = valid_q[DEPTH-1];
  assign out_ctrl  = ctrl_q[DEPTH-1];

endmodule
