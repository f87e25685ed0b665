// ----------------------------------------------------------------------------
// sre_lane_reset_tb.sv    Known lane control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sre_lane_reset_tb;

  import sre_pkg::*;

  `include "reset_x.svh"

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  // Valids, credits, scan enable and configuration held, data held X
  logic                   scan_en       = 1'b0;
  logic [7:0]             scan_in       = 'x;
  logic [1:0]             cfg_lane      = 2'd0;
  logic                   cfg_enable    = 1'b1;
  logic [TAG_W-1:0]       cfg_drain_tag = '0;
  logic [PEERS_W-1:0]     cfg_peers     = PEERS_W'(MAX_PEERS);
  logic [4*TOKEN_W-1:0]   cfg_base      = 'x;
  logic [BEAT_W-1:0]      rx_data       = 'x;
  logic                   rx_valid      = 1'b0;
  logic                   rx_sop        = 1'b0;
  logic                   cin_valid     = 1'b0;
  logic [TAG_W-1:0]       cin_tag       = 'x;
  logic [CHAIN_W-1:0]     cin_data      = 'x;
  logic                   cout_credit   = 1'b0;
  logic                   st_credit     = 1'b0;

  wire  [7:0]             scan_out;
  wire                    rx_credit;
  wire                    cin_credit;
  wire                    cout_valid;
  wire  [TAG_W-1:0]       cout_tag;
  wire  [CHAIN_W-1:0]     cout_data;
  wire                    st_valid;
  wire  [STAT_W-1:0]      st_data;
  wire  [5:0]             sts_event;
  wire  [TAG_W-1:0]       sts_next_tag;
  wire                    sts_busy;

  sre_lane dut (.*);

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  task automatic check_outputs();
    `CHECK_KNOWN(rx_credit)
    `CHECK_KNOWN(cin_credit)
    `CHECK_KNOWN(cout_valid)
    `CHECK_KNOWN(st_valid)
    `CHECK_KNOWN(sts_event)
    `CHECK_KNOWN(sts_next_tag)
    `CHECK_KNOWN(sts_busy)
  endtask

  task automatic break_output(input logic broken);
    if (broken)
      force rx_credit = 1'bx;
    else
      release rx_credit;
  endtask

endmodule
