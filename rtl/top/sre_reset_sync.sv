// ----------------------------------------------------------------------------
// sre_reset_sync.sv    Reset synchronizers for the core and bus domains
// ----------------------------------------------------------------------------

module sre_reset_sync (
  input  logic       clk,
  input  logic       axi_clk,
  input  logic       rst_n,
  input  logic       axi_rst_n,
  output logic       core_rst_n,
  output logic [3:0] lane_rst_n,
  output logic       norm_rst_n,
  output logic       regs_rst_n,
  output logic       front_core_rst_n,
  output logic       bus_rst_n,
  output logic       bus_sync_n
);

  logic core_sync_n;
  logic core_root_n;
  logic regs_delay1_n;
  logic regs_delay2_n;

  // ---------------------------------------------------------------------------
  // Core domain
  // ---------------------------------------------------------------------------

  sre_sync #(.STAGES(2)) u_core_sync (
    .clk     (clk),
    .clear_n (rst_n),
    .d       (1'b1),
    .q       (core_sync_n)
  );

  // The root register takes any metastability of the assertion, so every
  // copy below it enters and leaves reset on the same edge.
  always_ff @(posedge clk) begin
    core_root_n <= core_sync_n;
  end

  // Copies for the top and each partition
  always_ff @(posedge clk) begin
    core_rst_n <= core_root_n;
    lane_rst_n <= {4{core_root_n}};
    norm_rst_n <= core_root_n;
  end

  // Register file three cycles behind the root, so that the front end stops
  // accepting one bus cycle before the register file is cleared.
  always_ff @(posedge clk) begin
    regs_delay1_n <= core_root_n;
    regs_delay2_n <= regs_delay1_n;
    regs_rst_n    <= regs_delay2_n;
  end

  // The front end sees the core reset from the root's fall to the register
  // file's release.
  assign front_core_rst_n = core_root_n & regs_rst_n;

  // ---------------------------------------------------------------------------
  // Bus domain
  // ---------------------------------------------------------------------------

  sre_sync #(.STAGES(2)) u_bus_sync (
    .clk     (axi_clk),
    .clear_n (axi_rst_n),
    .d       (1'b1),
    .q       (bus_sync_n)
  );

  always_ff @(posedge axi_clk) begin
    bus_rst_n <= bus_sync_n;
  end

endmodule
