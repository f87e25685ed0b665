// ----------------------------------------------------------------------------
// sre_norm_reset_tb.sv    Known normalization control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sre_norm_reset_tb;

  import sre_pkg::*;

  `include "reset_x.svh"

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  // Valids, ready, scan enable and peer count held, data held X
  logic                        scan_en   = 1'b0;
  logic [SCAN_CHAINS-1:0]      scan_in   = 'x;
  logic [PEERS_W-1:0]          cfg_peers = PEERS_W'(MAX_PEERS);
  logic [PROB_W-1:0]           cfg_top_p = 'x;
  logic                        cin_valid = 1'b0;
  logic [TAG_W-1:0]            cin_tag   = 'x;
  logic [CHAIN_W-1:0]          cin_data  = 'x;
  logic [NUM_PORTS-1:0]        st_valid  = '0;
  logic [NUM_PORTS*STAT_W-1:0] st_data   = 'x;
  logic                        eg_ready  = 1'b1;

  wire  [SCAN_CHAINS-1:0]      scan_out;
  wire                         cin_credit;
  wire  [NUM_PORTS-1:0]        st_credit;
  wire  [BEAT_W-1:0]           eg_data;
  wire                         eg_valid;
  wire                         eg_last;
  wire  [TAG_W-1:0]            eg_tag;
  wire  [STS_NORM_W-1:0]       sts_event;
  wire                         sts_busy;

  sre_norm dut (.*);

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  task automatic check_outputs();
    `CHECK_KNOWN(cin_credit)
    `CHECK_KNOWN(st_credit)
    `CHECK_KNOWN(eg_valid)
    `CHECK_KNOWN(eg_last)
    `CHECK_KNOWN(sts_event)
    `CHECK_KNOWN(sts_busy)
  endtask

  task automatic break_output(input logic broken);
    if (broken)
      force eg_valid = 1'bx;
    else
      release eg_valid;
  endtask

endmodule
