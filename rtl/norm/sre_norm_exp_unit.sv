// ----------------------------------------------------------------------------
// sre_norm_exp_unit.sv  Pipelined exponential of a fixed-point difference
// ----------------------------------------------------------------------------

module sre_norm_exp_unit (
  input  logic        clk,
  input  logic [30:0] diff,
  output logic [22:0] value,
  output logic [9:0]  power
);

  // log2(e) as U1.28, split to keep each product tree short
  localparam logic [14:0] LOG2E_HIGH = 15'd23637;
  localparam logic [13:0] LOG2E_LOW  = 14'd1893;
  localparam logic [11:0] LN2_Q12    = 12'd2839;

  // ==========================================================================
  // Base-2 argument
  // ==========================================================================

  logic signed [45:0] scaled_high;
  logic signed [44:0] scaled_low;

  always_ff @(posedge clk) begin
    scaled_high <= $signed(diff) * $signed({1'b0, LOG2E_HIGH});
    scaled_low  <= $signed(diff) * $signed({1'b0, LOG2E_LOW});
  end

  logic [31:0] scaled_round;
  logic [27:0] scaled_unused;
  logic [9:0]  t_power;
  logic [21:0] t_fraction;

  assign {scaled_round, scaled_unused} = {scaled_high, 14'd0} + 60'(scaled_low) + 60'sd134217728;

  always_ff @(posedge clk) begin
    t_power    <= scaled_round[31:22];
    t_fraction <= scaled_round[21:0];
  end

  // ==========================================================================
  // Table lookup and linear term
  // ==========================================================================

  logic [22:0] high;
  logic [22:0] mid;
  logic [11:0] slope;
  logic [9:0]  slope_unused;

  always_comb begin
    case (t_fraction[21:16])
      6'd0  : high = 23'h400000;
      6'd1  : high = 23'h40b269;
      6'd2  : high = 23'h4166c3;
      6'd3  : high = 23'h421d14;
      6'd4  : high = 23'h42d562;
      6'd5  : high = 23'h438fb1;
      6'd6  : high = 23'h444c07;
      6'd7  : high = 23'h450a6b;
      6'd8  : high = 23'h45cae1;
      6'd9  : high = 23'h468d70;
      6'd10 : high = 23'h47521d;
      6'd11 : high = 23'h4818ee;
      6'd12 : high = 23'h48e1ea;
      6'd13 : high = 23'h49ad16;
      6'd14 : high = 23'h4a7a78;
      6'd15 : high = 23'h4b4a17;
      6'd16 : high = 23'h4c1bf8;
      6'd17 : high = 23'h4cf023;
      6'd18 : high = 23'h4dc69d;
      6'd19 : high = 23'h4e9f6d;
      6'd20 : high = 23'h4f7a99;
      6'd21 : high = 23'h505829;
      6'd22 : high = 23'h513822;
      6'd23 : high = 23'h521a8b;
      6'd24 : high = 23'h52ff6b;
      6'd25 : high = 23'h53e6ca;
      6'd26 : high = 23'h54d0ad;
      6'd27 : high = 23'h55bd1d;
      6'd28 : high = 23'h56ac1f;
      6'd29 : high = 23'h579dbc;
      6'd30 : high = 23'h5891fb;
      6'd31 : high = 23'h5988e2;
      6'd32 : high = 23'h5a827a;
      6'd33 : high = 23'h5b7ec9;
      6'd34 : high = 23'h5c7dd8;
      6'd35 : high = 23'h5d7fad;
      6'd36 : high = 23'h5e8452;
      6'd37 : high = 23'h5f8bcd;
      6'd38 : high = 23'h609626;
      6'd39 : high = 23'h61a366;
      6'd40 : high = 23'h62b395;
      6'd41 : high = 23'h63c6ba;
      6'd42 : high = 23'h64dcdf;
      6'd43 : high = 23'h65f60a;
      6'd44 : high = 23'h671246;
      6'd45 : high = 23'h68319a;
      6'd46 : high = 23'h69540f;
      6'd47 : high = 23'h6a79ad;
      6'd48 : high = 23'h6ba27e;
      6'd49 : high = 23'h6cce8b;
      6'd50 : high = 23'h6dfddc;
      6'd51 : high = 23'h6f307a;
      6'd52 : high = 23'h70666f;
      6'd53 : high = 23'h719fc5;
      6'd54 : high = 23'h72dc83;
      6'd55 : high = 23'h741cb5;
      6'd56 : high = 23'h756063;
      6'd57 : high = 23'h76a798;
      6'd58 : high = 23'h77f25d;
      6'd59 : high = 23'h7940bc;
      6'd60 : high = 23'h7a92bf;
      6'd61 : high = 23'h7be870;
      6'd62 : high = 23'h7d41d9;
      6'd63 : high = 23'h7e9f06;
      default : high = 23'h400000;
    endcase
  end

  always_comb begin
    case (t_fraction[15:10])
      6'd0  : mid = 23'h400000;
      6'd1  : mid = 23'h4002c6;
      6'd2  : mid = 23'h40058c;
      6'd3  : mid = 23'h400852;
      6'd4  : mid = 23'h400b18;
      6'd5  : mid = 23'h400dde;
      6'd6  : mid = 23'h4010a5;
      6'd7  : mid = 23'h40136b;
      6'd8  : mid = 23'h401632;
      6'd9  : mid = 23'h4018f9;
      6'd10 : mid = 23'h401bc0;
      6'd11 : mid = 23'h401e87;
      6'd12 : mid = 23'h40214e;
      6'd13 : mid = 23'h402415;
      6'd14 : mid = 23'h4026dd;
      6'd15 : mid = 23'h4029a4;
      6'd16 : mid = 23'h402c6c;
      6'd17 : mid = 23'h402f34;
      6'd18 : mid = 23'h4031fc;
      6'd19 : mid = 23'h4034c4;
      6'd20 : mid = 23'h40378c;
      6'd21 : mid = 23'h403a54;
      6'd22 : mid = 23'h403d1c;
      6'd23 : mid = 23'h403fe5;
      6'd24 : mid = 23'h4042ad;
      6'd25 : mid = 23'h404576;
      6'd26 : mid = 23'h40483f;
      6'd27 : mid = 23'h404b08;
      6'd28 : mid = 23'h404dd1;
      6'd29 : mid = 23'h40509a;
      6'd30 : mid = 23'h405364;
      6'd31 : mid = 23'h40562d;
      6'd32 : mid = 23'h4058f7;
      6'd33 : mid = 23'h405bc0;
      6'd34 : mid = 23'h405e8a;
      6'd35 : mid = 23'h406154;
      6'd36 : mid = 23'h40641e;
      6'd37 : mid = 23'h4066e8;
      6'd38 : mid = 23'h4069b3;
      6'd39 : mid = 23'h406c7d;
      6'd40 : mid = 23'h406f48;
      6'd41 : mid = 23'h407212;
      6'd42 : mid = 23'h4074dd;
      6'd43 : mid = 23'h4077a8;
      6'd44 : mid = 23'h407a73;
      6'd45 : mid = 23'h407d3e;
      6'd46 : mid = 23'h408009;
      6'd47 : mid = 23'h4082d5;
      6'd48 : mid = 23'h4085a0;
      6'd49 : mid = 23'h40886c;
      6'd50 : mid = 23'h408b38;
      6'd51 : mid = 23'h408e04;
      6'd52 : mid = 23'h4090d0;
      6'd53 : mid = 23'h40939c;
      6'd54 : mid = 23'h409668;
      6'd55 : mid = 23'h409934;
      6'd56 : mid = 23'h409c01;
      6'd57 : mid = 23'h409ecd;
      6'd58 : mid = 23'h40a19a;
      6'd59 : mid = 23'h40a467;
      6'd60 : mid = 23'h40a734;
      6'd61 : mid = 23'h40aa01;
      6'd62 : mid = 23'h40acce;
      6'd63 : mid = 23'h40af9c;
      default : mid = 23'h400000;
    endcase
  end

  assign {slope, slope_unused} = t_fraction[9:0] * LN2_Q12 + 22'd512;

  logic [22:0] high_q;
  logic [22:0] mid_q;
  logic [11:0] slope_q;
  logic [9:0]  power_q3;

  always_ff @(posedge clk) begin
    high_q   <= high;
    mid_q    <= mid;
    slope_q  <= slope;
    power_q3 <= t_power;
  end

  // ==========================================================================
  // Table product
  // ==========================================================================

  logic [29:0] part_high;
  logic [30:0] part_mid;
  logic [30:0] part_low;
  logic [11:0] slope_q4;
  logic [9:0]  power_q4;

  always_ff @(posedge clk) begin
    part_high <= high_q * mid_q[22:16];
    part_mid  <= high_q * mid_q[15:8];
    part_low  <= high_q * mid_q[7:0];
    slope_q4  <= slope_q;
    power_q4  <= power_q3;
  end

  logic [22:0] product_round;
  logic [22:0] product_unused;
  logic [22:0] product;
  logic [11:0] slope_q5;
  logic [9:0]  power_q5;

  assign {product_unused[22], product_round, product_unused[21:0]} =
      {part_high, 16'd0} + {7'd0, part_mid, 8'd0} + {15'd0, part_low} + 46'd2097152;

  always_ff @(posedge clk) begin
    product  <= product_round;
    slope_q5 <= slope_q4;
    power_q5 <= power_q4;
  end

  // ==========================================================================
  // Linear correction
  // ==========================================================================

  logic [28:0] correction_high;
  logic [28:0] correction_low;
  logic [22:0] product_q6;
  logic [9:0]  power_q6;

  always_ff @(posedge clk) begin
    correction_high <= product * slope_q5[11:6];
    correction_low  <= product * slope_q5[5:0];
    product_q6      <= product;
    power_q6        <= power_q5;
  end

  // value = product + round(product * slope / 2^24), as one sum
  logic [22:0] value_round;
  logic [24:0] value_unused;

  assign {value_unused[24], value_round, value_unused[23:0]} =
      {1'b0, product_q6, 24'd0} + {13'd0, correction_high, 6'd0} + {19'd0, correction_low} + 48'd8388608;

  always_ff @(posedge clk) begin
    value <= value_round;
    power <= power_q6;
  end

endmodule
