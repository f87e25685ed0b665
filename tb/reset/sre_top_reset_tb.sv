// ----------------------------------------------------------------------------
// sre_top_reset_tb.sv     Known top-level control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sre_top_reset_tb;

  import sre_pkg::*;

  `include "reset_x.svh"

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  // Valids, ready, scan enable and bus response readies held, data held X
  logic [BEAT_W-1:0] rx0_data      = 'x;
  logic              rx0_valid     = 1'b0;
  logic              rx0_sop       = 1'b0;
  logic [BEAT_W-1:0] rx1_data      = 'x;
  logic              rx1_valid     = 1'b0;
  logic              rx1_sop       = 1'b0;
  logic [BEAT_W-1:0] rx2_data      = 'x;
  logic              rx2_valid     = 1'b0;
  logic              rx2_sop       = 1'b0;
  logic [BEAT_W-1:0] rx3_data      = 'x;
  logic              rx3_valid     = 1'b0;
  logic              rx3_sop       = 1'b0;
  logic              eg_ready      = 1'b1;
  logic [11:0]       s_axi_awaddr  = 'x;
  logic              s_axi_awvalid = 1'b0;
  logic [31:0]       s_axi_wdata   = 'x;
  logic [3:0]        s_axi_wstrb   = 'x;
  logic              s_axi_wvalid  = 1'b0;
  logic              s_axi_bready  = 1'b1;
  logic [11:0]       s_axi_araddr  = 'x;
  logic              s_axi_arvalid = 1'b0;
  logic              s_axi_rready  = 1'b1;
  logic              scan_en       = 1'b0;
  logic [47:0]       scan_in       = 'x;

  wire               rx0_credit;
  wire               rx1_credit;
  wire               rx2_credit;
  wire               rx3_credit;
  wire  [BEAT_W-1:0] eg_data;
  wire               eg_valid;
  wire               eg_last;
  wire  [TAG_W-1:0]  eg_tag;
  wire               s_axi_awready;
  wire               s_axi_wready;
  wire  [1:0]        s_axi_bresp;
  wire               s_axi_bvalid;
  wire               s_axi_arready;
  wire  [31:0]       s_axi_rdata;
  wire  [1:0]        s_axi_rresp;
  wire               s_axi_rvalid;
  wire  [47:0]       scan_out;

  sre_top dut (.*);

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  task automatic check_outputs();
    `CHECK_KNOWN(rx0_credit)
    `CHECK_KNOWN(rx1_credit)
    `CHECK_KNOWN(rx2_credit)
    `CHECK_KNOWN(rx3_credit)
    `CHECK_KNOWN(eg_valid)
    `CHECK_KNOWN(eg_last)
    `CHECK_KNOWN(s_axi_awready)
    `CHECK_KNOWN(s_axi_wready)
    `CHECK_KNOWN(s_axi_bresp)
    `CHECK_KNOWN(s_axi_bvalid)
    `CHECK_KNOWN(s_axi_arready)
    `CHECK_KNOWN(s_axi_rresp)
    `CHECK_KNOWN(s_axi_rvalid)
  endtask

  task automatic break_output(input logic broken);
    if (broken)
      force s_axi_rvalid = 1'bx;
    else
      release s_axi_rvalid;
  endtask

endmodule
