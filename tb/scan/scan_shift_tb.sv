// ----------------------------------------------------------------------------
// scan_shift_tb.sv     Shift of every scan chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_plan.svh"

  localparam int  SHIFTS       = LONGEST + 64;
  localparam int  STATE_SHIFTS = 16;
  localparam int  REPORT_LIMIT = 20;
  localparam time PERIOD       = 10ns;

  // --------------------------------------------------------------------------
  // Clocks, reset and design
  // --------------------------------------------------------------------------

  logic clk       = 1'b0;
  logic rst_n     = 1'b0;
  logic axi_rst_n = 1'b0;
  logic scan_en   = 1'b1;
  wire  axi_clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks shift together
  always #(PERIOD / 2) clk = ~clk;
  assign axi_clk = clk;

  // QN of every chain flop, by chain and position from scan_in
  wire state [CHAINS][LONGEST];

  `include "scan_dut.svh"

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  logic history [CHAINS][SHIFTS];
  int   errors;
  int   output_checks;
  int   state_checks;

  task automatic report(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $error("%s", message);
  endtask

  // The flop at position p holds the bit of p edges before, inverted p + 1 times.
  // Two flops swapped show only where their bits differ, so the states
  // are compared over several shifts.
  task automatic check_states(input int shift);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        expected = history[chain][shift - position] ^ !position[0];
        state_checks++;
        if (state[chain][position] !== expected)
          report($sformatf("chain %0d position %0d holds %b after shift %0d, %b expected",
                           chain, position, state[chain][position], shift, expected));
      end
    end
  endtask

  initial begin
    logic expected;

    // Reset with scan enabled
    repeat (4) @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Each chain inverts once per flop, so its output is the input
    // of LENGTH edges before, inverted when LENGTH is odd.
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain][shift] = 1'($urandom);
        scan_in[chain] = history[chain][shift];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= LENGTH[chain] - 1) begin
          expected = history[chain][shift - LENGTH[chain] + 1] ^ LENGTH[chain][0];
          output_checks++;
          if (scan_out[chain] !== expected)
            report($sformatf("scan_out[%0d] is %b after shift %0d, %b expected",
                             chain, scan_out[chain], shift, expected));
        end
      end
      if (shift >= SHIFTS - STATE_SHIFTS)
        check_states(shift);
    end

    // Summary
    $display("scan_shift: %s, %0d chains, %0d flops, %0d shifts, %0d output checks, %0d state checks, %0d errors",
             LEVEL, CHAINS, FLOPS, SHIFTS, output_checks, state_checks, errors);
    if (errors != 0 || state_checks != FLOPS * STATE_SHIFTS || output_checks == 0)
      $fatal(1, "scan_shift: %s failed", LEVEL);
    $display("scan_shift: %s passed", LEVEL);
    $finish;
  end

endmodule
