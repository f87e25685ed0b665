// ----------------------------------------------------------------------------
// sre_sync.sv          Synchronizer flip-flops with asynchronous clear
// ----------------------------------------------------------------------------

module sre_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] stage;

  // The one asynchronous clear of the design. These flip-flops are not
  // scan flip-flops, because the library has no scan cell with a clear.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], d};
    end
  end

  assign q = stage[STAGES-1];

endmodule
