// ----------------------------------------------------------------------------
// sre_norm_to_fixed.sv  FP32 to signed fixed point
// ----------------------------------------------------------------------------

module sre_norm_to_fixed (
  input  logic [31:0] value,
  output logic [37:0] fixed
);

  logic [7:0]  field;
  logic [23:0] mantissa;
  logic [36:0] magnitude;
  logic [7:0]  right;
  logic [3:0]  left;

  assign field    = value[30:23];
  assign mantissa = {1'b1, value[22:0]};
  assign right    = 8'd128 - field;
  assign left     = field[3:0];

  // Magnitude with 22 fraction bits, truncated and saturated at 2^15
  always_comb begin
    if (field == 8'd0) begin
      magnitude = '0;
    end else if (field >= 8'd142) begin
      magnitude = '1;
    end else if (field >= 8'd128) begin
      magnitude = {13'd0, mantissa} << left;
    end else if (right >= 8'd24) begin
      magnitude = '0;
    end else begin
      magnitude = {13'd0, mantissa >> right[4:0]};
    end
  end

  // Negative values take the one's complement
  assign fixed = value[31] ? ~{1'b0, magnitude} : {1'b0, magnitude};

endmodule
