// ----------------------------------------------------------------------------
// sre_egress_retime.sv Egress output registers and two-entry skid buffer
// ----------------------------------------------------------------------------

module sre_egress_retime
  import sre_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Normalization side
  input  logic [BEAT_W-1:0] up_data,
  input  logic              up_valid,
  input  logic              up_last,
  input  logic [TAG_W-1:0]  up_tag,
  output logic              up_ready,

  // Port pins
  output logic [BEAT_W-1:0] port_data,
  output logic              port_valid,
  output logic              port_last,
  output logic [TAG_W-1:0]  port_tag,
  input  logic              port_ready,

  output logic              list_sent,
  output logic              busy
);

  logic [BEAT_W-1:0] skid_data;
  logic              skid_last;
  logic [TAG_W-1:0]  skid_tag;
  logic              skid_valid;
  logic              up_take;
  logic              out_free;

  assign up_take  = up_valid & up_ready;

  // The port's ready selects the hold of all 522 output registers, because
  // the data must change on the edge of a transfer. It is the one top input
  // with a wide load, and its budget is set by that tree.
  assign out_free = ~port_valid | port_ready;

  // Skid entry. It loads on every accepted beat and counts as full only
  // when the output register could not take that beat, so the wide
  // register does not depend on the port's ready.
  always_ff @(posedge clk) begin
    if (up_take) begin
      skid_data <= up_data;
      skid_last <= up_last;
      skid_tag  <= up_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (out_free) begin
      skid_valid <= 1'b0;
    end else if (up_take) begin
      skid_valid <= 1'b1;
    end
  end

  // Registered ready to normalization
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_ready <= 1'b0;
    end else if (out_free) begin
      up_ready <= 1'b1;
    end else if (up_take) begin
      up_ready <= 1'b0;
    end
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid) begin
        port_data <= skid_data;
        port_last <= skid_last;
        port_tag  <= skid_tag;
      end else begin
        port_data <= up_data;
        port_last <= up_last;
        port_tag  <= up_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (out_free) begin
      port_valid <= skid_valid | up_take;
    end
  end

  // One pulse per list taken at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_sent <= 1'b0;
    end else begin
      list_sent <= port_valid & port_ready & port_last;
    end
  end

  assign busy = port_valid | skid_valid;

endmodule
