// ----------------------------------------------------------------------------
// reset_x.svh         Clocks, reset and X checks of the reset testbenches
// ----------------------------------------------------------------------------

  localparam realtime CLK_PERIOD   = 740.7ps;
  localparam int      RESET_CYCLES = 8;
  localparam int      CHECK_CYCLES = 400;
  localparam int      BREAK_CYCLE  = 20;
  localparam int      REPORT_LIMIT = 20;

  // --------------------------------------------------------------------------
  // Clocks and reset
  // --------------------------------------------------------------------------

  // axi_clk toggles on every rising edge of clk, so its rising edges
  // fall on alternate ones of clk without drift from rounding.
  logic clk       = 1'b0;
  logic axi_clk   = 1'b0;
  logic rst_n     = 1'b0;
  logic axi_rst_n = 1'b0;

  initial begin
    #(CLK_PERIOD / 2);
    forever begin
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(CLK_PERIOD / 2);
      clk     = 1'b0;
      #(CLK_PERIOD / 2);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int cycle = -1;
  int errors;
  int checks;
  int high;

  task automatic report(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $error("%s", message);
  endtask

`define CHECK_KNOWN(signal) \
  begin \
    checks++; \
    if (signal !== '0) \
      high++; \
    if ($isunknown(signal)) \
      report($sformatf("%s is %b in cycle %0d after reset", `"signal`", signal, cycle)); \
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    for (cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs();
    end
    $display("reset_x: %0d cycles after reset, %0d output checks, %0d not low, %0d unknown",
             CHECK_CYCLES, checks, high, errors);
    if (errors != 0 || checks == 0)
      $fatal(1, "reset_x: failed");
    $display("reset_x: passed");
    $finish;
  end

  // The negative test forces one control output to X for one cycle
  initial begin
    if ($test$plusargs("break_output")) begin
      wait (cycle == BREAK_CYCLE);
      break_output(1'b1);
      repeat (2) @(negedge clk);
      break_output(1'b0);
    end
  end
