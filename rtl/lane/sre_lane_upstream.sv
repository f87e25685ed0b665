// ----------------------------------------------------------------------------
// sre_lane_upstream.sv    Upstream list credit and four-row buffer
// ----------------------------------------------------------------------------

module sre_lane_upstream
  import sre_pkg::*;
#(
  parameter int ID_W = 3
) (
  input  logic                              clk,
  input  logic                              rst_n,

  // Request waiting for its list
  input  logic                              want_valid,
  input  logic [SLOT_W-1:0]                 want_slot,
  input  logic [TAG_W-1:0]                  want_tag,
  input  logic [ID_W-1:0]                   want_id,
  output logic                              want_taken,

  // Chain in
  input  logic                              cin_valid,
  input  logic [TAG_W-1:0]                  cin_tag,
  input  logic [CHAIN_W-1:0]                cin_data,
  output logic                              cin_credit,

  // Bank rows
  output logic                              row_valid,
  output logic [BANK_ADDR_W-1:0]            row_address,
  output logic [NUM_BANKS-1:0][ENTRY_W-1:0] row_data,
  input  logic                              row_grant,

  // List written
  output logic                              list_done,
  output logic [ID_W-1:0]                   list_done_id,
  output logic                              ev_chain_tag
);

  localparam int ROWS = CHAIN_BEATS;

  logic                    busy;
  logic [SLOT_W-1:0]       list_slot;
  logic [TAG_W-1:0]        list_tag;
  logic [ID_W-1:0]         list_id;
  logic [2:0]              received;
  logic [2:0]              drained;
  logic [CHAIN_W-1:0]      rows [ROWS];
  logic                    beat_accept;

  // ==========================================================================
  // Credit, one list at a time
  // ==========================================================================

  assign want_taken  = want_valid & ~busy;
  assign beat_accept = cin_valid & busy & (received != 3'(ROWS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      cin_credit <= 1'b0;
      received   <= '0;
      drained    <= '0;
    end else begin
      cin_credit <= want_taken;
      if (want_taken) begin
        busy     <= 1'b1;
        received <= '0;
        drained  <= '0;
      end
      if (beat_accept) begin
        received <= received + 1'b1;
      end
      if (row_valid & row_grant) begin
        drained <= drained + 1'b1;
      end
      if (list_done) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (want_taken) begin
      list_slot <= want_slot;
      list_tag  <= want_tag;
      list_id   <= want_id;
    end
  end

  // ==========================================================================
  // Buffer rows
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (beat_accept) begin
      rows[received[1:0]] <= cin_data;
    end
  end

  // Drain on free write cycles
  assign row_valid   = busy & (drained != received);
  assign row_address = {list_slot, drained[1:0]};

  always_comb begin
    for (int i = 0; i < NUM_BANKS; i++) begin
      row_data[i] = rows[drained[1:0]][i*ENTRY_W +: ENTRY_W];
    end
  end

  assign list_done    = busy & (drained == 3'(ROWS));
  assign list_done_id = list_id;

  // ==========================================================================
  // Tag check on the first beat
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_chain_tag <= 1'b0;
    end else begin
      ev_chain_tag <= beat_accept & (received == 3'd0) & (cin_tag != list_tag);
    end
  end

endmodule
