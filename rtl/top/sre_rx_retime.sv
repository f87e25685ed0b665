// ----------------------------------------------------------------------------
// sre_rx_retime.sv     Receive-port input registers and credit return
// ----------------------------------------------------------------------------

module sre_rx_retime
  import sre_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Port pins
  input  logic [BEAT_W-1:0] port_data,
  input  logic              port_valid,
  input  logic              port_sop,
  output logic              port_credit,

  // Lane side
  output logic [BEAT_W-1:0] lane_data,
  output logic              lane_valid,
  output logic              lane_sop,
  input  logic              lane_credit
);

  // Beat registers
  always_ff @(posedge clk) begin
    lane_data <= port_data;
    lane_sop  <= port_sop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= port_valid;
    end
  end

  // Credit register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_credit <= 1'b0;
    end else begin
      port_credit <= lane_credit;
    end
  end

endmodule
