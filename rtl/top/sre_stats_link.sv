// ----------------------------------------------------------------------------
// sre_stats_link.sv    Statistics link registers with credit return
// ----------------------------------------------------------------------------

module sre_stats_link
  import sre_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Lane side
  input  logic              up_valid,
  input  logic [STAT_W-1:0] up_data,
  output logic              up_credit,

  // Normalization side
  output logic              down_valid,
  output logic [STAT_W-1:0] down_data,
  input  logic              down_credit,

  output logic              busy
);

  // Forward registers
  always_ff @(posedge clk) begin
    down_data <= up_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_valid <= 1'b0;
    end else begin
      down_valid <= up_valid;
    end
  end

  // Credit register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_credit <= 1'b0;
    end else begin
      up_credit <= down_credit;
    end
  end

  assign busy = down_valid;

endmodule
